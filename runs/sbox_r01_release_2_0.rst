..  ----------------------------------------------------------------------------
..  sbox_r01_release_2_0.rst
..  Release 2.0 built through both levels' stages
..  ----------------------------------------------------------------------------

===============================================================
Runs sbox-lane-r01 and sbox-top-r01: both levels of release 2.0
===============================================================

Release 2.0 replaces the sharing of the masked S-box by one that is uniform
in every stage (ECHIDNA-CE Block Specification, Section 3.2.2), whose exact
leakage is recorded in run sbox-leakage-2. The RTL change is
``eco/sbox/rtl.patch``, stacked on the egress and admission patches, and it
touches ``echidna_sbox_ti`` alone: every port, register name and width
stays. This record covers the layouts of both levels, built at commit
a87893b in a working build folder (``make sbox-top``), and their sign-off
runs. It is not the release run, which comes from a clean ``make signoff``.

1 Choice
========

Both levels are built through their own stages from the patched copy, as
the frozen levels were, and taken to the updated kit by the kit-update ECO
(``eco/sbox.mk``). The other way, an ECO on release 1.3's routed lane that
keeps every flip-flop and replaces the S-boxes' combinational cells, was
tried on a scratch copy. Only the flip-flops and clock gates carry the
S-box's name, so the cells had to be found by tracing cones, and stage 1's
cones reach through the slot multiplexers and the round XOR, which the
datapath shares with the unmasking. With all eight S-boxes replaced by the
stand-alone netlist, unsized, setup read -5.07 ns after the route and -0.75
ns after three rounds of the router's repair, with new misses on reset
recovery and the output link, and global routing overflowed where two
S-boxes stand side by side. The new S-box has about the area of release
1.3's (1,127 against 1,191 cells and 18,799 against 18,997 um2 synthesized
alone on the updated kit's cells), so a build from the floorplan stays in
the start-utilization band, and its flow and ECO are scripted and proven.

The lane's die is sized from the frozen lane's counts (``LANE_PLAN_COUNTS``),
so that pins, outline and macro places come out as release 1.3's, and the
floorplan check measures the new netlist against the band. The top's frame
comes from its settings. The synthesized netlists are listed below against
release 1.3's, whose lane is the frozen lane with the rate ECO and whose top
netlist is the synthesis of its patched copy.

===================================  ===============  ===============
Synthesis (installed kit)            Release 1.3      Release 2.0
===================================  ===============  ===============
Lane cells                           27,852           27,945
Lane flip-flops                      6,221            6,213
Lane cell area after scan (um2)      624,389          627,275
Lane start utilization               52.0% (frozen)   52.4%
Top cells (lanes as blocks)          15,867           15,882
===================================  ===============  ===============

The lane has 8 fewer flip-flops because the mask pin register drops the
eight ``mask_data`` bits that no S-box reads (ECHIDNA-CE Design Review,
R30).

2 Lane
======

The lane flow ran as the frozen lane's, in 4.5 minutes, and ended at +1.053
ns setup and +0.038 ns hold on its own extraction. The kit-update ECO
replaced 6,088 banned instances (6,256 in the frozen lane). Two faults came
up on the updated kit that the frozen lane did not have.

The output registers of the link were clocked 0.21 ns ahead of the lane's
mean arrival, and 20 outputs (``out_data``) missed hold at the fast corner
by up to 35 ps against the port budget. The ECO's hold padding skipped
ports. With ``HOLD_PAD_PINS`` set it pads an output port in front of the
buffer that drives it (108 pads).

The sign-off run then failed its clock check: 22 register clock pins read
up to 158.17 ps at the typical corner against 150 ps, all on leaf buffers
of S-box registers. The tree builder leaves its leaf buffers outside the
datapath regions, up to 250 um from their registers, and the kit update's
capacitance did the rest. A first fix gave the 23 leaf buffers over 0.20
ns at the slow corner four times their size, which clocked their registers
so much earlier that reset recovery missed by 0.84 ns. Twice the size found
no room where the buffers stood, and one was legalized 700 um away, which
put 19 clock pins at 0.41 ns. The fix that holds moves each such leaf to the
middle of its registers inside their placement group (``CLOCK_PIN_SLEW``),
ahead of the ECO's repair rounds, which then padded 68 more hold misses.
The worst clock pin now reads 119.5 ps at the typical corner.

3 Top
=====

The top flow ran as the frozen top's on the new lane's views and ended at
+1.240 ns setup and +0.094 ns hold. Its kit-update ECO replaced 3,247
banned instances (3,072 in the frozen top). A first sign-off run read the
ingress SRAM's data pin ``A_DIN[20]`` at 0.6535 ns of slew at the slow
corner, over the macro's 0.5952 ns: the ECO had padded a hold miss of that
pin with a buffer placed at the SRAM's origin, far from the pin. With
``HOLD_PAD_PINS`` the pad of a macro pin is placed at the pin. Flat timing
across both levels (``make sbox-flat``) is listed below.

.. code-block:: text

   flat timing: func slow setup 0.519 ns, hold 0.219 ns over 4 lanes
   flat timing: func fast setup 6.158 ns, hold 0.026 ns over 4 lanes
   flat timing: shift slow setup 3.774 ns, hold 0.219 ns over 4 lanes
   flat timing: shift fast setup 7.543 ns, hold 0.026 ns over 4 lanes

4 Checks
========

``make sbox-checks`` passed. The lane has release 1.3's die, 3 macros and
457 pins, and a copy with one SRAM moved fails. The top has the frozen top's
die, 11 macros and 320 pins. Both meet their floorplan and scan targets
(lane chains of 1,082, 1,082, 1,080, 990, 990 and 989 flip-flops), TopMetal2
spacing holds on 95 shapes, the 190 feed points agree with the layout, the
fast lane view is faster than the slow one on all 278 clock-to-output arcs,
scan shift passes through all 6 lane chains and all 29 top chains, no
control output is unknown after reset, and no banned instance is left. The
share cones of every S-box (8 in the lane, one at the top) meet release
2.0's sharing with 0 violations and no missing source. A copy with one
stage 1 cone joined to a third share fails, and release 1.3's lane fails
against release 2.0's sharing with 208 violations. Release 1.3's rate,
margin, mask-byte, egress-fault and forced-fault targets passed on release
2.0's copy (``make sbox-tests``), as did the duplicate-datapath checks on
its lane netlist.

5 Sign-off
==========

The lane's run, with ``--record``, is listed below.

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 212 s
   PASS  ir           2 of 2 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 508 s
   SIGNOFF PASS echidna_lane_sbox: 30 passed; not applicable: rebuilt, levels, faults, record

Its mutants, drawn on release 2.0's RTL, caught 27 of 30 (bar 26) and 19 of
20 in the control draw. The four survivors are those of release 1.3's lane:
two never-reset slot words, bit 3 of the next tick held at 0, which the
tick's range 0 to 4 never shows, and the spares loaded into the low split
bytes in every cycle, which ``tests/mask_bytes`` fails. No mutant of this
draw fell in the S-box. A mutant that changes only the masking there would
show at no port, and ``make sbox-bench`` compares the S-box's registers with
the model.

The top's run, with ``--record``, is listed below. It took 829 s on 8
threads.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 82 s
   PASS  ir           2 of 2 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS echidna_ce_sbox: 31 passed; not applicable: rebuilt, faults, record

Its mutants caught 26 of 30 (bar 26) and 20 of 20 in the control draw. The
survivors are of the kinds that release 1.3's top showed: a seed word's
mask position (12, which ``tests/maskgen`` catches), two that change only
SRAM read pins whose data nothing uses (13, 16), and a key-state share that
every load overwrites before use (18). The lane's run took 512 s on 6
threads.

6 Before and after
==================

The figures of release 1.3 are those of its sign-off runs in the working
build of release 1.3.1, and those of release 2.0 are the runs above. Power
is the sign-off command's, in the workload run of each level's bench.

==============================  ==================  ==================
Figure                          Release 1.3         Release 2.0
==============================  ==================  ==================
Fresh bits per S-box per cycle  14 used             12 used of 14
Lane cells (synthesis)          27,852              27,945
Lane flip-flops                 6,221               6,213
Lane cell area (um2)            783,010             780,658
Lane power (mW)                 66.25               64.69
Lane setup, hold (ns)           +0.062, +0.012      +0.557, +0.026
Lane port skew (ns)             0.403               0.227
Lane clock pin slew (ps)        139.7               119.5
Lane IR drop                    0.109%              0.096%
Top cells (synthesis)           15,856              15,871
Top cell area (um2)             570,304             575,471
Top power (mW)                  288.24              283.04
Top setup, hold (ns)            +0.850, +0.091      +0.894, +0.150
Top port skew (ns)              0.167               0.154
Top IR drop                     0.506%              0.495%
Flat setup, hold (ns)           +0.048, +0.012      +0.519, +0.026
Rate (bits per 1,000 cycles)    16,000              16,000
==============================  ==================  ==================

The release runs of both configurations (``--release``) in the same
working build, after the recording runs, are listed below. They are not the
release's own, which come from the clean checkout that declares it.

.. code-block:: text

   SIGNOFF PASS echidna_lane_sbox: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS echidna_ce_sbox: 32 passed; not applicable: rebuilt, faults

They took 424 s and 833 s on 8 threads, and every recorded figure came out
equal. ``make handoff-sbox`` wrote the hand-off views of both levels in
27 s.

7 Not done
==========

One clean ``make signoff`` from a fresh checkout, which declares the
release, and the release runs in that checkout were not run.

The change touched scripts that the earlier layouts are built with
(``flow/lane/lane.mk``, ``flow/common/hold_pad.tcl``,
``flow/common/electrical.tcl`` and ``eco/lane_eco.tcl``). Their new steps
are switched on only by the build of release 2.0. In the working build,
``make lane lane-eco ce ce-eco egress-eco rate-lane-eco rate-top-eco`` at
commit e4c24e9 then reran the frozen lane's stages and every ECO in 16.5
minutes (no input of the frozen top's own stages had changed), and the
final DEF of the frozen lane, the frozen top, both
kit-update ECOs, the egress ECO and both levels of release 1.3, the final
netlists of the frozen lane and of release 1.3, and the frozen lane's fast
view came out byte for byte as before.
