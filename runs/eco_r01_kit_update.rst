..  ----------------------------------------------------------------------------
..  eco_r01_kit_update.rst
..  Kit-update preview, room and ECO runs
..  ----------------------------------------------------------------------------

=====================================
Kit-update preview and ECO (eco-r01)
=====================================

1 Banned instances
==================

The updated kit bans the seven cells of the ECHIDNA-CE Block Specification,
Section 11. The frozen layouts of commit 2a567e8 (lane DEF sha256 2c1f447b, top DEF
6336db57) hold the instances listed below, counted by
``tests/check_banned.py`` in the routed netlists (the top's own cells, the
lanes excluded).

========================  ======  =====  ==========================================
Cell                      Lane    Top    Replacement
========================  ======  =====  ==========================================
``sg13g2_a21oi_1``        48      112    ``sg13g2_a21oi_2``
``sg13g2_a221oi_1``       364     90     ``sg13g2_a21oi_2`` and ``sg13g2_a21o_1``
``sg13g2_a22oi_1``        4,817   1,683  ``sg13g2_a21oi_2`` and ``sg13g2_and2_1``
``sg13g2_o21ai_1``        73      687    ``sg13g2_nand2_1`` and ``sg13g2_or2_1``
``sg13g2_dlygate4sd1_1``  221     126    ``sg13g2_buf_1``
``sg13g2_dlygate4sd2_1``  251     224    ``sg13g2_buf_1``
``sg13g2_dlygate4sd3_1``  482     150    ``sg13g2_buf_1``
Total                     6,256   3,072
========================  ======  =====  ==========================================

The two-cell replacements add 5,254 cells and 59,000 um2 to each lane and
2,474 cells and 20,600 um2 to the top, before any hold buffer. The delay
cells go to ``sg13g2_buf_1``, and hold is then padded with buffers.

2 Preview
=========

``make kit-preview`` timed the frozen layouts in the flow's own timing with
the installed extraction rules and with the updated ones (Metal1 to Metal5
capacitance raised 12%), on the installed kit's cells, one corner a
session. The lane's layout is that of lane-r17 and lane-r18 (the same DEF),
the top's that of ce-r14. The figures are listed below.

========================================  =========  =========
Figure                                    Installed  Updated
========================================  =========  =========
Lane setup, slow (ns)                     +0.163     -0.504
Lane hold, fast (ns)                      +0.031     +0.026
Lane mean clock arrival, slow (ns)        2.907      3.050
Lane largest arrival offset, slow (ns)    0.187      0.211
Lane slew, load or fanout violators       0          9
Top setup, slow (ns)                      +1.229     +0.756
Top hold, fast (ns)                       +0.037     +0.074
Top largest arrival offset, slow (ns)     0.165      0.184
Top paths over 1 mm under 2 ns of slack   103        286
Flat setup, func, slow (ns)               +0.149     -0.518
Flat hold, func, fast (ns)                +0.031     +0.026
========================================  =========  =========

The capacitance hits the lane first, not the top's buses around the notch.
The lane's failing paths run from ``turn_slot`` in the port band to
``out_data`` (-0.504 ns) and from ``block_share0`` into the S-box stages of
the duplicate half, through weak buffers and XOR gates on nets of 0.1 to
0.2 pF. The top's worst paths after the update are in the egress
(``drain_word`` to ``sram_wdata``, +0.756 ns), and the long paths are the
core reset's recovery paths. Port skew and hold barely move: the lane's
balanced clock tree keeps its largest offset at 0.21 ns.

3 Room in the frozen layouts
============================

A first ECO legalized the 11,500 new and resized cells of the lane with
every other cell locked. It moved 5,161 cells over 12 rows, up to 1,391 um,
and global routing then overflowed (GRT-0232). Two causes were found:

* The new cells had not joined the datapath regions' placement groups, so
  the legalizer kept them out of the regions. With the group joined, the
  same legalization moved no cell more than 31 um.
* The replacements are up to seven sites wider than the cells they
  replace. Letting the cells within 2 um of a changed cell shift aside, as
  the ECO now does, keeps the moves local.

Free sites beside each banned cell in the frozen layout were tried as well
(lane-r15: ``set_placement_padding`` of 3 to 7 sites on the banned masters).
The global placer does not see that padding, so the legalizer displaced
cells by 15 um on average, global routing overflowed and the routed lane
missed setup by 6.6 ns. The padding was taken out, because the ECO fits
without it once the groups are kept.

4 ECO runs of the lane
======================

Each run starts from the frozen lane, replaces the banned instances and
legalizes the changed cells, and then repairs, routes, fills and extracts
with the updated kit. The table lists the runs and their setup and hold
after the ECO, from the flow's extracted timing at the slow and fast
corners. Runs A to C started from the lane-r14 layout, the others from
lane-r18.

===  ==================================================================  =========  ========
Run  Repair and routing                                                  Setup      Hold
===  ==================================================================  =========  ========
A    design repair and clock rebalance, incremental route of the 18,000   -1.986     n/a
     touched nets
B    slew and load only, then setup sizing and buffering, incremental    -0.622     +0.014
C    B and buffers on the failing paths sized up                          -1.709     n/a
D    B with every net over 1 ns of slew on a failing path buffered        -1.951     n/a
E    D with slow drivers sized up to four times instead of buffers       -2.334     -0.041
F    all signal wires removed, repair at global route with 1 ns of       -0.327     +0.024
     margin, route, then one round of sizing and buffering
G    F, with slow drivers sized up in the second round                   -3.553     +0.029
H    F with 1.6 ns of margin and no setup repair in the second round     -0.678     +0.021
I    F, with the failing clock branches delayed within their hold        -0.277     -0.198
J    F with four rounds after the route                                  -0.159     +0.027
K    J with the nets over 1 ns of slew on failing paths buffered          -1.089     n/a
L    J with the scan enable's slow drivers sized up in each round         -0.335     +0.027
M    J with the scan enable's slow drivers sized up before the route      -0.299     +0.036
===  ==================================================================  =========  ========

Incremental routing of half the lane's nets among the untouched wires made
detours that no repair recovered. Removing every signal wire and routing
again with the frozen flow's settings (F) came closer, and rounds of the
frozen route stage's own sizing and buffering on the extracted wires took
it to -0.159 ns (J): -0.375, -0.327, -0.160 and -0.161 ns after the routes
of its four rounds. Sign-off then found seven scan-enable pins over the
library's slew limit (2.547 against 2.507 ns), which the flow's functional
timing does not see, because the scan enable is constant there. L sizes
their drivers up with the enable free, and is the ECO that
``make lane-eco`` runs. The two extra cells changed the later routes enough
to end at -0.335 ns, and M, which sizes them before the route, at
-0.299 ns: the lane's result moves by 0.2 ns with any small change, and no
run closed it. Larger changes to the routed lane cost more than they
gained, because each rerouted net can detour in the crowded datapath. The
remaining misses are the paths of Section 2, from ``turn_slot`` to
``out_data`` and from the port band into the S-box stages of the duplicate
half, through ``sg13g2_xnor2_1`` gates that drive 0.1 pF nets and have no
larger size. They stand in ``signoff/pending``.

5 ECO of the top
================

The top's ECO keeps its wires and reroutes only the nets of changed cells
(8,770 nets), on the post-ECO lane views. It replaced 3,072 instances and
padded hold with 205 buffers, 163 before the route and 42 in the round
after it, and ended at +1.033 ns of setup and +0.049 ns of hold in the
flow's timing.

6 Before and after
==================

The figures below come from the whole sign-off runs of the ``make signoff``
run from a fresh checkout of commit 43aecf2, with the installed kit before
the ECO and the updated kit after it. The counts of changed cells and nets are those of
sign-off's frozen check against the frozen DEF.

==============================  ============  ============  ============  ============
Figure                          Lane frozen   Lane ECO      Top frozen    Top ECO
==============================  ============  ============  ============  ============
Verdict                         PASS          OPEN (slack)  OPEN          OPEN
Setup, slow (ns)                +0.165        -0.335        +1.091        +0.866
Failing setup endpoints         0             131           0             0
Hold, worst corner (ns)         +0.030        +0.050        +0.060        +0.0005
Port skew, slow (ns)            0.178         0.188         0.157         0.174
Cell area (um2)                 715,242       777,372       527,041       552,742
Power, typical (mW)             62.1          66.3          270.0         287.2
Static IR drop                  0.10%         0.11%         0.48%         0.51%
Banned instances                6,256         0             3,072         0
Cells added                                   5,704                       2,665
Cells resized or replaced                     6,268                       3,072
Cells moved                                   3,090                       852
Nets rerouted                                 37,945                      12,030
DRC, LVS, antennas              clean         clean         clean         clean
==============================  ============  ============  ============  ============

The top's ECO sign-off is open on its levels check and on the lane view's
minimum period, both from the lane's miss, and on mutants, as the frozen
top is. Flat timing of the post-ECO levels reads -0.335 ns of setup at the
slow corner in functional mode, inside a lane, and +0.051 ns of hold.

7 Not run or not met
====================

* The lane's ECO misses setup by 0.335 ns at sign-off, so the post-ECO
  lane, the top's levels check and the flat timing of the post-ECO levels
  fail with it. The path repair of eco-r02 (``eco_r02_path_repair.rst``)
  later closed these items.
* The frozen layouts keep no free sites for the replacements (Section 3);
  the ECO makes room by letting neighbouring cells shift.
* The top's hold after the ECO meets with 0.5 ps to spare.
