============================
ECHIDNA-CE Integration Notes
============================

1 Design
========

ECHIDNA-CE is the masked SM4-XTS encryption engine of the secure flash
controller. It is delivered as one hard block (``echidna_ce``) that contains
four placed instances of the hardened lane (``echidna_lane``) and 19 SRAM
macros. The block's behaviour at its ports is specified in the ECHIDNA-CE
Interface Specification, and its architecture in the ECHIDNA-CE Block
Specification. The tools that run each step of the flow are listed in
``tools/README.rst``.

2 Clocks and resets
===================

The block takes two clocks, listed below. No clock is generated or divided
inside it, and all registers are clock-gated through an integrated
clock-gating cell.

============  ============  ==========  ==================================
Clock         Function      Scan shift  Relation
============  ============  ==========  ==================================
``clk``       100 MHz       25 MHz      core clock
``ring_clk``  20 MHz        25 MHz      asynchronous to ``clk``
============  ============  ==========  ==================================

Each clock reaches the block's registers through the block's own tree. The
mean clock arrival at the registers, from which the port budgets count
(Section 8), is listed below with the port skew, the largest distance from
that mean of a register that drives or samples a port. The figures are
those of the sign-off run of the top of release 1.3 (rate-top-r01) and are
the same in both modes. In functional mode the sign-off limit of the port
skew is 0.5 ns on ``clk`` and 1.5 ns on ``ring_clk``.

============  =============================  ==========  ==========  ==========
Clock         Figure                         Slow        Typical     Fast
============  =============================  ==========  ==========  ==========
``clk``       mean arrival                   4.491 ns    2.792 ns    1.834 ns
``clk``       port skew, 1,144 registers     0.167 ns    0.107 ns    0.073 ns
``ring_clk``  mean arrival                   1.072 ns    0.666 ns    0.434 ns
``ring_clk``  port skew, 49 registers        0.020 ns    0.011 ns    0.009 ns
============  =============================  ==========  ==========  ==========

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each must be
held low for at least 100 ns, and they may be asserted and released in any
order. The block synchronizes both resets into both clock domains itself.
Under ``test_mode`` the synchronizers are bypassed, so the raw pins drive
the domains and the chip's test controller must hold them high during
shift.

After a core reset the TRNG must deliver 20 seed words before any key can be
loaded, and both keys of a context must be loaded again before its units are
processed. ``CTX_ENABLE`` survives a core reset, and software must clear a
context's bit before its keys are loaded again. A ring reset disables all
contexts until software enables them again.

3 Outline and pins
==================

The outline is an L in a bounding box of 5,214.40 x 2,842.32 um. Its
upper-right notch of 1,983.84 x 2,241.30 um is left for the chip's key
manager and TRNG, and it contains no cell, wire or power strap of this
design. Measured from the block's lower-left corner, the notch spans
x = 3,230.56 to 5,214.40 um and y = 601.02 to 2,842.32 um, so its inner
corner is at (3,230.56, 601.02) um. The lower arm is thus 601.02 um high
over the whole width, and the left arm 3,230.56 um wide over the whole
height. The box is 14.82 mm2, of which the L is 10.37 mm2.

The outline and the pins were fixed at RTL freeze, and every later layout
keeps them. The figures of this section are measured on the top of release
1.3 (rate-top-r01, whose layout is that of egress-r04), and the frozen top
of the clean run of release 1.3 has the same outline and pins. Inside the
left arm the four lanes, each 775.68 x 2,211.30 um, stand with their lower
edges at y = 601.02 um and their left edges at x = 0, 804.96, 1,609.92 and
2,414.88 um. The top's seven SRAMs stand in a row along the bottom edge
(ECHIDNA-CE Block Specification, Section 7).

The pins are listed below with their edge and the span of their centres
along it. The key, seed and alarm pins sit on the two notch edges, facing
the key manager and the TRNG.

=====================  ====  ===================  ============================
Interface              Pins  Edge                 Span of pin centres
=====================  ====  ===================  ============================
Host input             72    bottom               x = 2,497.92 to 2,600.16 um
``clk``, ``rst_n``     2     bottom, middle       x = 2,605.92 to 2,608.80 um
Host output            73    bottom               x = 2,613.12 to 2,716.80 um
Key port               40    notch bottom edge    x = 4,272.00 to 4,337.76 um
Seed port, alarm       35    notch left edge      y = 609.00 to 666.12 um
Ring                   36    left                 y = 439.74 to 586.74 um
Test                   60    left                 y = 10.08 to 257.88 um
=====================  ====  ===================  ============================

Pins on the bottom edge and on the notch's bottom edge are Metal2 shapes of
0.20 x 0.72 um, and pins on the left edge and on the notch's left edge are
Metal3 shapes of 0.72 x 0.20 um. Pins on the outer edges touch the edge.
Pins on the notch edges stop 0.24 um short of the edge, at y = 600.78 um
for the key port and at x = 3,230.32 um for the seed port and the alarm.

The port budgets assume that each input is driven by ``sg13g2_buf_4`` and
that each output sees 20 fF. The budgets themselves are given in the
ECHIDNA-CE Interface Specification, Section 2.

4 Power
=======

The block has one supply net (``VDD``) and one ground net (``VSS``), the
names of the kit's cells. The SRAMs' array supply is joined to ``VDD``
inside the block. The block's supply pins are its horizontal TopMetal2
straps, which run over the whole L and not over the notch. There are 47
``VDD`` and 48 ``VSS`` straps, each 10 um wide, which alternate at a pitch
of 30 um (60 um for each net) from a ``VSS`` strap centred at y = 14.80 um
to a ``VSS`` strap centred at y = 2,834.80 um. Each lane's supply pins are
13 ``VDD`` and 13 ``VSS`` vertical TopMetal1 straps, 5 um wide, that the
top's TopMetal2 straps reach by vias. They are internal to the block and
need no connection from the chip.

The chip cannot strap over the block, because TopMetal2 is the kit's top
layer. It must join every TopMetal2 strap of the block at both of its ends,
where the strap meets the block's edge: the left edge for all 95 straps, the
right edge for the 20 straps of the lower arm, and the notch's vertical edge
for the 75 straps above it. Sign-off feeds the drop analysis at exactly these
190 points and at no other, each a 10 x 10 um square at the strap's end. The
ends are listed below with the centre lines of the straps that end there.

======================  ==============  ======  ========================  ========================
Edge                    Strap end       Straps  ``VDD`` centres           ``VSS`` centres
======================  ==============  ======  ========================  ========================
left                    x = 0.96        95      y = 44.80 to 2,804.80     y = 14.80 to 2,834.80
right, lower arm        x = 5,213.28    20      y = 44.80 to 584.80       y = 14.80 to 554.80
notch, vertical edge    x = 3,228.56    75      y = 644.80 to 2,804.80    y = 614.80 to 2,834.80
======================  ==============  ======  ========================  ========================

All figures are in um. The straps thus end 0.96 um inside the left edge,
1.12 um inside the right edge and 2.00 um inside the notch's edge. They are
measured on the top of release 1.3 (rate-top-r01), whose straps are those
of the frozen top, and the feed points of its sign-off run are those of the
table.

The block's static IR-drop budget is 3% per rail, measured from these feed
points, with 1.5% inside a lane and 1.5% at the top. In the sign-off runs
of release 1.3 the worst drop at the top is 0.51% on ``VDD`` (6.08 mV of
1.20 V, in lane 2) and 0.45% on ``VSS`` (rate-top-r01), and inside a lane
0.11% on ``VDD`` and 0.08% on ``VSS`` (rate-lane-r02). The block's drop is
the sum of the two levels', 0.62% on ``VDD`` and 0.53% on ``VSS``. The drop
of the chip's own grid up to the feed points comes on top of this. The
block draws 288.2 mW at the typical corner on the sign-off workload
(rate-top-r01), without glitch power, because the activity comes from a
simulation without cell delays.

Chip TopMetal2 lines wider than 5 um that run beside the block's straps for
more than 50 um must keep 5 um of spacing (the kit's TM2.bR).

5 Key manager and TRNG
======================

The key manager loads a key as 12 words of 32 bits, three shares of four
words each, with ``key_ctx`` and ``key_tweak`` held for the whole load.
``key_ready`` stays low for a context that is enabled or still has units in
flight, and loads are taken one at a time in order. To change the keys of a
context, software clears its bit in ``CTX_ENABLE``, the key manager offers
the load, and the engine takes it once the context has drained. Software
then reads ``K1_VALID`` and ``K2_VALID`` over the ring before it enables the
context again. The word order and the load rules are given in the ECHIDNA-CE
Interface Specification, Section 4.

The TRNG delivers 32-bit words whenever ``seed_ready`` is high, which is
whenever the core is out of reset. The first 20 words after a core reset
seed the mask generators, and later words reseed them with no gap in the
masks. The engine does not enforce a reseed rate. The chip's security
policy should set one, because the masks are only as unpredictable as the
seed. The seed port is specified in the ECHIDNA-CE Interface Specification,
Section 5.

6 Ring and alarm
================

The block is node 0x15 of the register ring. A ring transaction passes
through it with one ``ring_clk`` cycle of delay, and the registers and their
timing to the core are given in the ECHIDNA-CE Interface Specification,
Section 7.

``alarm`` pulses for one cycle for each block that a lane drops after it
detects a fault. The unit that held the block leaves with its error bit
set, and ``ALARM_COUNT0`` to ``ALARM_COUNT3`` count the alarms per lane.

7 Scan
======

The block has 29 scan chains on ``scan_in[28:0]`` and ``scan_out[28:0]``,
with 30,074 flip-flops in all, 6,221 in each lane and 5,190 in the top. The
chains of release 1.3 are listed below with their lengths, traced through
the routed netlists of rate-lane-r02 and rate-top-r01, and the scan shift
of the clean run of release 1.3 delays each chain's pattern by that many
cycles. The longest chain has 1,190 flip-flops against the limit of 1,200,
so a load takes 1,190 shift cycles, 47.6 us at 25 MHz.

===========  ==================================================  ===========
Bits         Chains                                              Flip-flops
===========  ==================================================  ===========
6i, 6i+1     lane i (i = 0 to 3), chains 0 and 1                 1,079 each
6i+2         lane i, chain 2                                     1,078
6i+3         lane i, chain 3                                     1,006
6i+4         lane i, chain 4                                     997
6i+5         lane i for i = 0, 2 and 3, chain 5 (982), then 17   999
             of the top's flip-flops
11           lane 1, chain 5 (982), then 182 of the top's        1,164
             flip-flops
[27:24]      the top's four ``clk`` chains                       1,190 each
[28]         the top's ``ring_clk`` chain                        197
===========  ==================================================  ===========

``scan_en`` is the shift enable and ``test_mode`` is 1 in the scan modes.
Both must be 0 in functional mode. No chain mixes the two clocks. Under
``test_mode`` all SRAMs are disabled, so scan does not read or write an
array. The SRAMs' BIST inputs are tied inactive inside the block, and the
chip has no memory BIST access to them.

8 Hand-off views
================

The block is handed off with the views listed below, and the lane with the
same views, because the top level uses them. Each level's views are written
into a folder of their own, named after the level (``echidna_ce`` or
``echidna_lane``), whose ``MANIFEST.txt`` lists every file with its size,
SHA-256 sum, kit and the file that it was copied or written from.

========  ============================  =========================================
View      File                          Use
========  ============================  =========================================
GDS       ``LEVEL.gds``                 layout for the chip's merge, the block's
                                        with the lanes and SRAMs merged
LEF       ``LEVEL.lef``                 abstract with pins, blockages and supply
                                        pins, for placement and routing
Liberty   ``LEVEL_CORNER.lib``          timing model at one corner
Netlist   ``LEVEL.v``                   routed Verilog netlist
SPEF      ``LEVEL_CORNER.spef``         extracted parasitics at one corner
Database  ``LEVEL.odb``, ``LEVEL.def``  routed database, for ECOs
SDC       ``LEVEL.MODE.sdc``            constraints of the ``func`` and
                                        ``shift`` modes
========  ============================  =========================================

The corners are slow (``slow_1p08V_125C``, 1.08 V, 125 C), typical
(``typ_1p20V_25C``, 1.20 V, 25 C) and fast (``fast_1p32V_m40C``, 1.32 V,
-40 C). The kit's SRAM models have no fast corner at -40 C. The fast views
combine the cells at -40 C with the SRAMs at -55 C, the nearest that the kit
provides.

The views are built from the routed databases as they stand, and the targets
never rebuild a layout. Four states are handed off, as listed below with
their kits.

==========  =======================  ===================================  ==============================
State       Target                   Layouts from                         Kit
==========  =======================  ===================================  ==============================
frozen      ``make handoff``         ``build/echidna_lane``,              installed kit
                                     ``build/echidna_ce``
post-ECO    ``make handoff-eco``     ``build/eco``                        updated kit, cell Liberty from
                                                                          ``build/kit/lib``
egress ECO  ``make handoff-egress``  ``build/eco/echidna_ce_egress``,     updated kit, as post-ECO
                                     the lane's views from ``build/eco``
rate ECO    ``make handoff-rate``    ``build/eco/echidna_lane_rate``,     updated kit, as post-ECO
                                     ``build/eco/echidna_ce_rate``
==========  =======================  ===================================  ==============================

The views go to ``build/handoff/frozen``, ``build/handoff/eco``,
``build/handoff/egress`` and ``build/handoff/rate``. Release 1.3 is the rate
ECO state of both levels. Its top has the cells, DEF and netlist of release
1.2's top after the egress ECO, and its GDS, Liberty and SPEF hold the new
lane. Release 1.2 was the egress ECO state of the top with the post-ECO
state of the lane. The
updated kit is derived from the installed one by ``flow/kit/kit_update.py``,
and the cells that it bans are committed in ``flow/kit/banned_cells.txt``.
The post-ECO views read the updated kit's cell Liberty and the post-ECO
lane's views, and keep the installed kit's SRAM models and technology LEF.
They can be built only once the ECO has written its layouts.

The lane's abstract is the one that the top level was built with. The
block's abstract is written from its routed database, and its blockages are
then cut back to the L, because the writer blocks the whole bounding box.
Its OVERLAP layer gives the L, so that the notch stays free for the key
manager and the TRNG.

Each Liberty view is written from the routed level and its parasitics, with
only its own corner loaded, in functional mode. The scan enable is left
free, so that the scan ports keep their arcs for shift, and the port drivers
are left out, so that the chip's own drivers are timed. The block's views
time the lanes through the lane's views of the same corner. The model leaves
out the exceptions that name an end point (the crossings between ``clk`` and
``ring_clk``), so it can be tighter than the block.

After the kit-update ECO the lane's output registers are clocked later than
the lane's mean clock arrival, so that the zeroing paths meet setup on the
updated kit. In the lane of release 1.3 the latest of them (``out_data[40]``)
is clocked 0.403 ns after the mean at the slow corner, against the sign-off
limit of 0.5 ns (rate-lane-r02). The post-ECO lane views carry the later
clock-to-output of ``out_data``, and the top is timed with them. This offset
lies inside the block. The registers at the block's own ports stay within
the port skew of Section 2.

The SPEF files are the flow's extraction, with the capacitance scaled by
1.12 at slow and 0.88 at fast, as sign-off times them. The typical file is
the extraction unscaled.

The SDC files stand alone. The project's constraints count the port budgets
from the mean clock arrival at the registers, which the sign-off command's
SDC procedures measure on the layout. In the hand-off files the budgets
count from the clock pin of the register nearest that mean at the slow
corner, which they name, and the clocks are propagated. Each mode is timed
at the slow corner on the routed layout with both files, and the target
fails unless every path group and clock has the same number of timed
endpoints and a worst setup and hold slack within 1 ps, or if a hand-off
file sources a file or names a tool.

9 Changes in release 1.2
========================

Release 1.2 changes only the top's egress fault handling, by a functional
ECO of the released layout. Ports, pin shapes, pin order, outline, macro
placement and register addresses are those of release 1.1, and normal
operation is unchanged. Three rules change, as the ECHIDNA-CE Interface
Specification states in Sections 3.5, 4.3, 6, 7.3 and 12:

* a lane result is taken only in its due cycle, so an extra or missing
  result is an egress fault in that cycle,
* after an egress fault ``key_ready`` stays low until a core reset, so the
  key manager's load waits for that reset,
* the first egress fault gives one ``alarm`` pulse, which no
  ``ALARM_COUNT`` register counts, and sets ``STATUS[3]``.

The chip's security controller should therefore treat an ``alarm`` pulse
with ``STATUS[3]`` set as a failed engine and reset the core, after which
software clears the bit of each context in ``CTX_ENABLE`` before its keys
are loaded again after 20 new seed words.

The ECO added 167 flip-flops to the top's scan chains. Chain 11 grew from
999 to 1,164 flip-flops, chain 24 from 1,189 to 1,190 and chain 28 from 196
to 197 (Section 7), as traced through the routed netlists of ce-eco-r02 and
egress-r04.

10 Changes in release 1.3
=========================

Release 1.3 changes only the lane's admission, by a functional ECO of the
released lane. The block's ports are unchanged. Their pin shapes and pin
order, the outline, the macro placement, the register addresses and every
rule of the host, key, seed and ring ports are those of release 1.2, and
the top's layout is unchanged. Two rules change at each lane's link, which
is inside the block, as the ECHIDNA-CE Interface Specification states in
Sections 11.2, 11.3 and 13:

* a lane keeps up to four spare mask bytes while its split register is
  full, so a block that waits for its slot's turn loses no mask time,
* two handshakes of a lane can come 28 cycles apart, so the receiver of the
  lane's results must take each within 28 cycles, which the egress does in
  the result's own cycle.

Every lane is then back at five blocks in 160 cycles within 160 cycles of a
K1 load, an input gap or a reset. A host that streams data while it changes
a context's data key therefore keeps the full rate after the load, and the
chip needs no change for it.

The ECO added 35 flip-flops to each lane. Chain 3 of every lane grew from
984 to 1,006 flip-flops and chain 4 from 984 to 997, so scan bits 6i+3 and
6i+4 carry the lengths of Section 7, as traced through the routed netlists
of lane-eco-r02 and rate-lane-r02. The block's GDS, Liberty and SPEF views
hold the new lane (Section 8).

11 Changes in release 2.0
=========================

Release 2.0 replaces the sharing of the masked S-box in every lane and in
the shared round unit, so that each S-box is first-order secure in the
share model (ECHIDNA-CE Block Specification, Sections 3.2.2 and 12), and
fixes two defects of release 1.3.1: K1 loads under full-rate traffic that
took up to about 450 cycles against the 400 of the ECHIDNA-CE Interface
Specification, Section 4.4, and resets whose assertion reached registers of
the other reset between their clock edges. The lane is built anew from the
patched RTL without the fixes, taken to the updated kit and given the
kept-slot fix by a functional ECO, and the top is built anew from the
patched RTL with both fixes and taken to the updated kit. The block's
ports, pin shapes, pin order, outline, lane places and macro placement are
those of the frozen top, the lane keeps the frozen lane's frame, and the
register addresses are unchanged (ECHIDNA-CE Interface Specification,
Section 14). The following change for the chip:

* the key manager must send shares 1 and 2 of every key load uniform,
  independent of the key and new for every load, because every masked
  datapath rests on them (ECHIDNA-CE Interface Specification, Section 4.2),
* each lane leaves two of every S-box's 14 mask bits unread, which is
  inside the block,
* a reset takes effect in the other clock domain at its third or fourth
  clock edge after the pin falls, so a unit whose first header beat is
  accepted in the first cycles of a ring reset still sees its context's
  enable, and either reset discards a clear of a count that the core has
  not yet received (ECHIDNA-CE Interface Specification, Sections 7.4 and
  9).

The figures of the layouts that change are listed below. They are those of
the sign-off runs of the clean ``make signoff`` of commit 30b5600, which
declares release 2.0 and rebuilt the layouts of sbox-lane-r03 and
sbox-top-r03 byte for byte.

===============================================  ==================  ==================
Figure                                           Release 1.3         Release 2.0
===============================================  ==================  ==================
Mean ``clk`` arrival, slow, typical, fast (ns)   4.491, 2.792,       4.474, 2.852,
                                                 1.834               1.935
Port skew of ``clk``, slow (ns)                  0.167               0.232
Mean ``ring_clk`` arrival, slow (ns)             1.072               1.036
Worst drop at the top, ``VDD`` and ``VSS``       0.51%, 0.45%        0.49%, 0.44%
Worst drop inside a lane                         0.11%               0.10%
Lane port skew, slow (ns)                        0.403               0.227
Power in the workload (mW)                       288.24              282.91
===============================================  ==================  ==================

Each lane has 6,214 flip-flops, 7 fewer than in release 1.3, and 5,332
are in the top. The chains of release 2.0, traced through the routed
netlists of sbox-lane-r03 and sbox-top-r03, are listed below. The longest
has 1,190 flip-flops, as before.

===========  ==================================================  ===========
Bits         Chains                                              Flip-flops
===========  ==================================================  ===========
6i           lane i (i = 0 to 3), chain 0                        1,083
6i+1         lane i, chain 1                                     1,082
6i+2         lane i, chain 2                                     1,080
6i+3, 6i+4   lane i, chains 3 and 4                              990 each
6i+5         lane i, chain 5 (989), then 65 of the top's         1,054
             flip-flops
[26:24]      three of the top's ``clk`` chains                   1,189 each
27           the top's fourth ``clk`` chain                      1,190
[28]         the top's ``ring_clk`` chain                        315
===========  ==================================================  ===========

``make handoff-sbox`` writes the hand-off views of both levels of release
2.0 (Section 8), at commit 30b5600.

12 Changes in release 2.0.1
===========================

Release 2.0.1 changes only the top's ring slice and its handshakes, so that
a clear of a count that the core has not received when a core reset acts is
discarded even when the reset is as short as 100 ns (ECHIDNA-CE Interface
Specification, Section 15). The lane is release 2.0's, and the top is built
again through its own stages and the kit-update ECO. Ports, pin shapes, pin
order, outline, lane places, macro placement, register addresses and the
scan chains' lengths are those of release 2.0. The figures that change are
those of the top's sign-off run in the clean ``make signoff`` of commit
ca7e422, which rebuilt the layout of sbox-top-r04 byte for byte. Release
2.0.1 is the release, and its top is not signed off (Section 13).

===============================================  ==================  ==================
Figure                                           Release 2.0         Release 2.0.1
===============================================  ==================  ==================
Mean ``clk`` arrival, slow, typical, fast (ns)   4.474, 2.852,       4.387, 2.787,
                                                 1.935               1.873
Port skew of ``clk``, slow (ns)                  0.232               0.220
Mean ``ring_clk`` arrival, slow (ns)             1.036               0.983
Worst drop at the top, ``VDD`` and ``VSS``       0.49%, 0.44%        0.49%, 0.44%
Power in the workload (mW)                       282.91              283.12
===============================================  ==================  ==================

From commit ca7e422 on, ``make handoff-sbox`` writes the views of both
levels of release 2.0.1, whose lane views are release 2.0's.

13 Open items
=============

Release 2.0.1 is the release. Its lane passes sign-off, and its top passes
every check of the sign-off command but the mutant check (below), so it is
not signed off. Both levels of release 2.0 pass sign-off. The frozen check
of each top holds the top's ports, pin shapes, pin order and outline to the
frozen top of RTL freeze. The following items are open:

* In the sign-off runs of the frozen top and of the kit-update top, whose
  RTL is frozen, the testbench catches 25 of 30 drawn mutants against a bar
  of 26. The five survivors change nothing that can be seen at the block's
  ports. On the patched RTL of release 1.2 it catches 26 of 30, because the
  draw no longer holds one of those survivors.
* The stated limits of the ECHIDNA-CE Block Specification, Section 12, stand.
  In particular a fault in a lane's key SRAM read or in the parts that both
  datapaths share is not detected, release 1.3's masked S-box is not
  first-order secure under its mask budget, and the mask generators are
  linear.
* Release 2.0 has one defect that release 2.0.1 fixes (Section 12): a core
  reset of 100 to about 122 ns can end while the ring still holds a request
  raised before it, and a count clear written before the reset is then
  applied after it and zeroes counts made since.
* Release 2.0.1's top passes every check of the sign-off command but its
  mutant check, whose testbench catches 25 of 30 drawn mutants against a
  bar of 26; the survivors change nothing that can be seen at the block's
  ports.
* Release 1.3.1 has two defects that release 2.0 fixes (Section 11): under
  full-rate traffic a K1 load can take up to about 450 cycles against the
  400 of the ECHIDNA-CE Interface Specification, Section 4.4, and either
  reset's assertion reaches registers of the other reset between their
  clock edges, so a count can be left half cleared or a unit counted as
  refused while it is processed, if the reset falls within about 100 ps of
  such a register's clock edge. Neither loses data under legal input.
* The first-order security of release 2.0 rests on the key manager's
  shares (Section 11).
* Whether a chip router reaches the key, seed and alarm pins, which stop
  0.24 um inside the notch edges under the abstract's blockages (Section
  3), was not checked.
* The recovery bound of 160 cycles after a disturbance rests on a model of
  the lane's slot control over every reachable state and on top-level
  sweeps of K1 load times, not on a proof on the RTL (ECHIDNA-CE Block
  Specification, Section 12).

An egress fault under legal traffic cannot occur. A lane's result arrives
at least 4 cycles after the previous result of that lane has been freed,
whatever the host, key port and ring do (ECHIDNA-CE Block Specification,
Section 4.2.1).
