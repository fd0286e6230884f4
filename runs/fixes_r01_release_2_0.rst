..  ----------------------------------------------------------------------------
..  fixes_r01_release_2_0.rst
..  Fixes of release 1.3.1 laid out in release 2.0
..  ----------------------------------------------------------------------------

===================================================================
Runs sbox-lane-r03 and sbox-top-r03: release 2.0 with both fixes
===================================================================

Release 1.3.1 has two defects, which release 2.0 fixes (ECHIDNA-CE Design
Review, R33 and R34). A lane released its kept slot between two writes of
a K1 load, so under full-rate traffic a load could take up to about 450
cycles against the 400 of the ECHIDNA-CE Interface Specification, Section
4.4. Each reset's synchronizer into the other domain cleared asynchronously,
so registers of the other reset sampled registers that it cleared between
their clock edges. Both fixes are ``eco/fixes/rtl.patch``, stacked on the
egress and admission patches and under the S-box patch, and this record
covers their tests, the layouts of release 2.0 that carry them, and their
sign-off runs, all in the working build at commit 5709525. It is not a
release run.

1 Fixes and tests
=================

The kept slot now stays kept until the write of round 31 (Interface
Specification, Section 11.5). The reset pins reach the other domain through
two-flop synchronizers used as synchronous clears, every flip-flop is reset
by its own domain only, a handshake's source holds its request low and keeps
loading its data while the target's domain is in reset, takes the
acknowledge as high after its own reset, and the target uses a capture
register three edges after the capture only if the other domain's
synchronized reset stayed high (ECHIDNA-CE Block Specification, Section
6.2). The first version of the reset fix left the source's request standing
through the target's reset. A review of both fixes by a reviewer given only
the requirements and the changed specifications showed that a ring reset of
a few microseconds then gave a first snapshot from before the reset, and
found five smaller faults (R35 to R40), which the second version and the
specifications mend.

Each fix has a test that fails on release 1.3.1 (tests' documentation,
Section 11.3). The figures are listed below.

==================================  ==========================  ==========================
Test                                Release 1.3.1               Release 2.0
==================================  ==========================  ==========================
K1 load time, 800 loads at random   31 over 400, longest 450,   none over 400, longest 320,
points of full-rate traffic         median 354                  median 311
Lane testbench, kept-slot rule      8 of 9 runs fail            9 of 9 pass
Reset-domain check, final top       105 violations (84 behind   0, with 8 synchronizer
                                    the ring reset, 21 behind   first stages and 136
                                    the core reset)             capture registers exempted
Handshake under random resets       first version of the fix:   every run passes
                                    stale commits and requests
                                    on a high acknowledge
==================================  ==========================  ==========================

The rate after K1 loads, the lane latency and the recovery bound stand. The
sweeps of K1 load times on release 1.3.1 with the fixes, whose lanes are
release 2.0's, ran 1,668 single loads, 1,525 pairs and 496 triples in 32
minutes with no failure: no unit slower than 2,052 cycles, as on release
1.3, and 15,994 to 16,005 bits per 1,000 cycles, against 15,996 to 16,005.
Units that overlap a load are slower, because the kept slot now lasts the
whole load: in the K1 load-time test the stream ran at 15,229 to 15,299 bits
per 1,000 cycles with a load every 2,100 cycles or so, against 15,505 to
15,526 on release 1.3.1, and one unit took 2,241 cycles. The specification
holds no unit that overlaps a load to the limit of 2,068.

The held-result margin stays at least 4, but no test reaches 4 on release
2.0 any more. The directed run's load at 1,875 cycles gives 24, a scan of
the directed bench over load times 0 to 3,569 on release 1.3.1 with the
fixes gave 24 at every one, the sweeps gave at least 22, and the survey of
the top-level runs gives 19 in the top testbench's order run. The bad
copies of the egress therefore run on release 1.3 only. The extra_last
egress case needs lane 3 a turn late, which a scan of its load time on a
copy of release 2.0 found at 1,845 to 1,848 and 1,973 to 1,976 cycles, and
it runs at 1,846 there.

2 Lane
======

A run of the lane through its stages from the fixed copy (sbox-lane-t01)
came out 2.845 ns short. Its global route's repair was taken back ("timed
in full, it ended worse than it began") and left -0.647 ns, the hold repair
there padded 3,271 endpoints with 3,837 buffers, and the route stage, after
balancing the branches, padded 3,851 more (2,196 data pins, 1,454 scan
inputs and 197 reset pins for removal), against 588 hold misses at global
route and 3 pads in the route stage of the frozen lane. The final stage read:

.. code-block:: text

   wns_ns      -2.845
   hold_wns_ns -0.925
   cell_area_um2 986282
   worst path: turn_slot[0] to out_data[102], a remapped nand4_1 with 2.37 ns of slew

Its kit-update ECO read -2.647 ns on global routes and padded 5,698 hold
misses, and was stopped. The fix adds one flop and 28 cells, so the lane
is built instead from the S-box copy without the fix patch, through its
own stages (+1.053 / +0.038 ns at the installed kit) and the kit-update ECO
(+0.556 / +0.026 ns, as sbox-lane-r01), and ``eco/fixes_lane_eco.tcl`` adds
the fix on that database: the open-load flop ahead of ``reserve_valid`` in
chain 0, the next state from the key SRAMs' write enable and
``kw_addr_q[4:0]``, the kept slot's turn decoded from ``tick`` and
``reserve_slot``, and the terms into ``in_ready`` and ``reserve_valid``. The
first version took the write enable from the net at ``u_key_sram0``'s
``A_WEN`` pin, and sign-off then failed on that pin's slew (sbox-lane-r02):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_key_sram0.u_macro/A_WEN 0.859 ns (at most 0.5952)

The second takes it ahead of the inverter that drives the pins, with an
inverter of its own, and signs off (sbox-lane-r03). Chain 0 holds 1,083
flops.

3 Top
=====

The top is synthesized from the copy with both fixes and built through its
own stages on the lane before the fix, and its kit-update ECO takes the
fixed lane's views and GDS (``CE_ECO_LANE``). The first version of the
reset fix gave +0.946 / +0.150 ns (sbox-top-r02), and the second, on which
the sign-off run was made, +0.601 / +0.150 ns in the ECO's own timing
(sbox-top-r03). The top has 142 more flip-flops, 21 and 3 in the enable
crossing's capture and commit registers and 115 and 3 in the status
crossing's, so the ``ring_clk`` chain holds 315 flops and each lane's last
chain 1,054 with the top's flops behind it. The routed top is in
``pictures/ce_release_2_0.png``, written by ``flow/ce/picture.tcl`` in
``make sbox-top``.

4 Sign-off and checks
=====================

Both configurations were run whole with ``--record``, one after the other,
and ended as below. The first run of the lane, on sbox-lane-r02, failed
only its electrical check on the ``A_WEN`` slew.

.. code-block:: text

   SIGNOFF PASS echidna_lane_sbox: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS echidna_ce_sbox: 31 passed; not applicable: rebuilt, faults, record
   crossings 6 of 6 items passed (top)
   mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)

Every project step of release 2.0 passed in the same build: the fix checks
(``make fixes-checks``), the frame, floorplan, banned-cell, TopMetal2,
feed-point and view checks, scan shift through all 6 and 29 chains,
four-state reset outputs, the share cones (``make sbox-checks``), flat
timing (``make sbox-flat``: +0.519 ns setup at the slow corner, +0.026 ns
hold at the fast one), and release 1.3's rate, margin, mask-byte,
egress-fault, forced-fault and duplicate-datapath tests on release 2.0's
copy (``make sbox-tests`` and its parts), as did the slot model and
release 1.3's margin checks with their bad copies.

5 Clean run
===========

One ``make signoff`` from a fresh clone of commit 821d91a, whose code is
that of 5709525, with an empty build folder, begun and ended at that commit
and run without ``--record``, took 10,651 s and rebuilt every final DEF, netlist and GDS of
release 2.0 byte for byte as the working build has them, and ended as
below. The release runs of release 2.0 above were made on those same
layouts in the working build.

.. code-block:: text

   SIGNOFF PASS echidna_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN echidna_ce (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS echidna_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN echidna_ce_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
   SIGNOFF PASS echidna_lane_sbox: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS echidna_ce_sbox: 32 passed; not applicable: rebuilt, faults
   make signoff: failed: sbox-leakage

Every project step passed but ``sbox-leakage``. Release 2.0's leakage report
gave 2^16 in the seeds column of the stage 2 word probes, against 2^8 in its
expectation: a class reports its first probe of largest distance, and
probes of equal size came in the order of their hashes, which Python draws
anew in every process. Distances and uniformity were as expected. Commit
81a58d5 sorts them by their bits; release 2.0's report was then the same
under two hash seeds and matched the corrected expectation, and release
1.3's still matched its own and failed release 2.0's. Because a step
failed, the run does not declare release 2.0.

6 Before and after
==================

The figures of release 2.0 before the fixes (sbox-lane-r01 and sbox-top-r01,
at commit a87893b) and with them are listed below, all sign-off's.

===============================  ====================  ====================
Figure                           Release 2.0 before    Release 2.0 with
                                 the fixes             the fixes
===============================  ====================  ====================
Lane cells, flip-flops (synth)   27,945, 6,213         28,061, 6,214
Lane setup, hold                 +0.557, +0.026 ns     +0.557, +0.026 ns
Lane port skew, clock slew       0.227 ns, 119.5 ps    0.227 ns, 119.5 ps
Lane cell area, power            780,658 um2, 64.7 mW  781,003 um2, 64.7 mW
Lane mutants                     27 of 30              28 of 30
Top cells, flip-flops (synth)    15,871, 5,190         16,244, 5,332
Top setup, hold                  +0.894, +0.150 ns     +0.615, +0.150 ns
Top port skew (clk)              0.154 ns              0.232 ns
Top cell area, power             575,471 um2, 283.0    596,745 um2, 282.9
                                 mW                    mW
Top drop, VDD and VSS            0.49%, 0.44%          0.49%, 0.44%
Flat setup, hold                 +0.519, +0.026 ns     +0.519, +0.026 ns
ring_clk chain                   197 flops             315 flops
Top mutants                      26 of 30              26 of 30
===============================  ====================  ====================

7 Not done
==========

* The clean ``make signoff`` of commit 821d91a failed its leakage step, so
  release 2.0 is not declared, and no clean run was made after the fix of
  commit 81a58d5. Release 1.3.1 keeps both defects.
* Release 2.0's own copy was not swept over K1 load times. The sweeps ran on
  release 1.3.1 with the fixes.
* The discarded count clear at a core reset (R36), the edges at which the
  other domain takes a reset (R38) and the age of a snapshot (R39) rest on
  the reviewer's runs and on reasoning, and no test of the project holds
  them.
* A copy of the lane that keeps the open-load state over a reset passes
  the lane testbench. By reasoning it behaves as the lane does: the state
  acts only while a slot is kept, no slot is kept after a reset, and the
  write that follows the first kept slot sets the state in both. This was
  not proved.
* The mask-byte test never closes a load while blocks stream, so its
  check of the release of the kept slot is loose.
* Metastability of the capture registers was reasoned, not simulated.
