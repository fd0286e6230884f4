..  ----------------------------------------------------------------------------
..  README.rst
..  Table of implementation runs
..  ----------------------------------------------------------------------------

====
Runs
====

1 Lane partition
================

The runs of the lane below have the scan flops swapped and stitched. Up to
lane-r06, slack is at the slow corner (1.08 V, 125 C) with 5% derates and
0.3 ns setup uncertainty, from wires estimated by the flow at the stage
named, and area is the standard-cell area without the three SRAMs
(239,160 um2). Through lane-r03 the clocks are ideal and hold is read
before any hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane-r01
     - first
     - placement
     - -0.124
     - -0.124
     - -0.536
     - 0.098
     - not routed
     - not kept
     - ``lane_r01_placement.rst``
   * - lane-r02
     - first
     - placement
     - +1.042
     - 0.000
     - -0.536
     - 0.098
     - not routed
     - not kept
     - ``lane_r01_placement.rst``
   * - lane-r03
     - second
     - placement, CI gate
     - +1.203
     - 0.000
     - -0.389
     - 0.098
     - not routed
     - 651,186
     - ``lane_r03_ci_gate.rst``
   * - lane-r04
     - second
     - clock tree
     - +0.942
     - 0.000
     - +0.096
     - 0.098
     - not routed
     - 715,361
     - ``lane_r04_clock_tree.rst``
   * - lane-r05
     - second
     - global route
     - +0.862
     - 0.000
     - +0.095
     - 13,338 tracks
     - not routed
     - 696,176
     - ``lane_r05_port_band.rst``
   * - lane-r06
     - second
     - placement, port fence
     - -2.683
     - -327.104
     - +0.278
     - 157,383 tracks
     - not routed
     - not kept
     - ``lane_r05_port_band.rst``
   * - lane-r07
     - second
     - GDS, sign-off
     - -0.536
     - -18.460
     - +0.028
     - 7,364 tracks
     - 0
     - 692,780
     - ``lane_r07_signoff.rst``
   * - lane-r08
     - second
     - GDS, sign-off
     - -0.093
     - -0.093
     - -0.065
     - 16,603 tracks
     - 2
     - 718,120
     - ``lane_r07_signoff.rst``
   * - lane-r09
     - second
     - GDS, sign-off
     - -0.233
     - -0.608
     - +0.034
     - not kept
     - 0
     - 720,690
     - ``lane_r07_signoff.rst``
   * - lane-r10
     - second
     - GDS, sign-off
     - -0.812
     - -66.26
     - passes
     - not kept
     - 0
     - 721,070
     - ``lane_r10_extraction.rst``
   * - lane-r11a-d
     - second
     - GDS, flow only
     - -1.382 to -0.068
     - see record
     - -0.001 to +0.045
     - not kept
     - 0
     - not kept
     - ``lane_r10_extraction.rst``
   * - lane-r12
     - second
     - GDS, sign-off
     - +0.115
     - 0.000
     - +0.057
     - not kept
     - 0
     - 708,170
     - ``lane_r10_extraction.rst``
   * - lane-r13
     - second
     - GDS, sign-off PASS
     - +0.213
     - 0.000
     - +0.054
     - not kept
     - 0
     - 713,050
     - ``lane_r10_extraction.rst``
   * - lane-r14
     - second
     - clocks and slack of sign-off
     - +0.211
     - 0.000
     - -0.0001
     - not kept
     - not run
     - not kept
     - ``lane_r14_clock_tree.rst``
   * - lane-r15
     - second
     - GDS, flow's timing
     - -6.632
     - -1444.3
     - +0.022
     - not kept
     - not run
     - not kept
     - ``eco_r01_kit_update.rst``
   * - lane-r17
     - second
     - GDS, sign-off PASS
     - +0.165
     - 0.000
     - +0.030
     - not kept
     - 0
     - 715,242
     - ``lane_r14_clock_tree.rst``
   * - lane-r18
     - second
     - GDS, clean ``make signoff``, PASS
     - +0.165
     - 0.000
     - +0.030
     - not kept
     - 0
     - 715,242
     - ``lane_r14_clock_tree.rst``
   * - lane-eco
     - second, updated kit
     - ECO, clean ``make signoff``
     - -0.335
     - -19.79
     - +0.050
     - not kept
     - 0
     - 777,372
     - ``eco_r01_kit_update.rst``
   * - lane-eco-r02
     - second, updated kit
     - ECO with path repair, clean ``make signoff``
     - +0.087
     - 0.000
     - +0.044
     - not kept
     - 0
     - 778,100
     - ``eco_r02_path_repair.rst``
   * - rate-lane-r01
     - rate patch, updated kit
     - rate ECO, flow's timing
     - +0.014 (flow)
     - 0.000
     - not read
     - not kept
     - 0
     - not read
     - ``eco_r04_rate.rst``
   * - rate-lane-r02
     - rate patch, updated kit
     - rate ECO, clean ``make signoff``
     - +0.062
     - 0.000
     - +0.012
     - not kept
     - 0
     - 783,010
     - ``eco_r04_rate.rst``
   * - sbox-lane-r01
     - all three patches, updated kit
     - release 2.0 lane through its stages and the kit-update ECO, working build
     - +0.557
     - 0.000
     - +0.026
     - not kept
     - 0
     - 780,658
     - ``sbox_r01_release_2_0.rst``
   * - sbox-lane-t01
     - all four patches, installed kit
     - release 2.0 lane with the fixes through its stages, flow's timing at its final stage; its kit-update ECO stopped at -2.647 ns on global routes
     - -2.845
     - -390.551
     - -0.925
     - not kept
     - not read
     - not read
     - ``fixes_r01_release_2_0.rst``
   * - sbox-lane-r02
     - all four patches, updated kit
     - sbox-lane-r01 rebuilt, then the kept-slot ECO with the write enable taken at the SRAM pin, sign-off failed on that pin's slew
     - +0.476
     - 0.000
     - +0.025
     - not kept
     - 0
     - 781,003
     - ``fixes_r01_release_2_0.rst``
   * - sbox-lane-r03
     - all four patches, updated kit
     - the kept-slot ECO with the write enable taken ahead of the pin's buffers, working build
     - +0.557
     - 0.000
     - +0.026
     - not kept
     - 0
     - 781,003
     - ``fixes_r01_release_2_0.rst``

From lane-r07 on, the lane is routed. WNS, TNS and hold are then sign-off's
on extracted wires, setup at the slow corner at maximum RC and hold at the
worst corner. Overflow is the global router's count of tracks over the
adjusted capacity, DRC is the count of markers of the kit's DRC deck, and
area is sign-off's cell area without fill and SRAMs. A picture of the
routed lane is in ``pictures/lane_routed.png``.

Runs lane-r14 and lane-r15 were trials, and lane-r15's figures are the
flow's on the sign-off extraction. lane-r18 is lane-r17 rebuilt from later
commits, with the same DEF. lane-eco is the kit-update ECO of lane-r18,
signed off with the updated kit, and lane-eco-r02 the same ECO followed by
the path repair on the extracted wires. rate-lane-r01 and rate-lane-r02
are the functional ECO of release 1.3 on lane-eco-r02, with the patched
RTL.

The synthesis counts of both RTL revisions are in ``lane_synthesis.rst``,
and the checks of the gate that were made to fail are in
``lane_gate_faults.rst``.

2 Engine top level
==================

The runs of the top below reached placement with the scan chains stitched,
on the conditions of the lane's table. Area is the standard-cell area of the
placed top without the lanes and the seven SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ce-r01
     - stand-in
     - floorplan and grid
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - not kept
     - ``ce_r01_outline.rst``
   * - ce-r02a
     - earlier
     - placement, stand-in lane
     - +1.72
     - 0.00
     - -0.51
     - not kept
     - not routed
     - not kept
     - ``ce_r02_placement.rst``
   * - ce-r02b
     - present
     - placement
     - +0.67
     - 0.00
     - -0.49
     - 0.099
     - not routed
     - not kept
     - ``ce_r02_placement.rst``
   * - ce-r02c
     - present
     - placement
     - +1.22
     - 0.00
     - -0.41
     - 0.099
     - not routed
     - 469,592
     - ``ce_r02_placement.rst``

   * - ce-r04a
     - present
     - GDS, lane's first routed view
     - +0.113
     - 0.000
     - +0.036
     - 225 tracks
     - 0
     - 523,861
     - ``ce_r04_route.rst``
   * - ce-r04b
     - present
     - GDS, lane's first routed view
     - +1.064
     - 0.000
     - +0.038
     - 181 tracks
     - 0
     - not kept
     - ``ce_r04_route.rst``
   * - ce-r05a
     - present
     - GDS, lane's later view
     - +0.990
     - 0.000
     - +0.111
     - not kept
     - 0
     - 515,400
     - ``ce_r05_closing.rst``
   * - ce-r05f
     - present
     - GDS, lane's later view
     - +0.992
     - 0.000
     - +0.119
     - not kept
     - 0
     - 513,036
     - ``ce_r05_closing.rst``
   * - ce-r05g
     - present
     - GDS, lane's latest view
     - +1.002
     - 0.000
     - +0.027
     - 3,482 tracks
     - 0
     - 519,601
     - ``ce_r05_closing.rst``
   * - ce-r06
     - present
     - whole sign-off of ce-r05g
     - +0.810
     - 0.000
     - +0.027
     - as ce-r05g
     - 6,152 markers
     - 519,600
     - ``ce_r06_signoff.rst``
   * - ce-r07
     - frozen
     - GDS, flat timing
     - +1.660
     - 0.000
     - +0.026
     - not kept
     - 0
     - not kept
     - ``ce_r07_frozen.rst``
   * - ce-r08
     - frozen
     - whole sign-off
     - +1.113
     - 0.000
     - +0.036
     - not kept
     - 0
     - 534,268
     - ``ce_r07_frozen.rst``
   * - ce-r09
     - frozen
     - GDS, antenna check
     - +1.112
     - 0.000
     - +0.024
     - not kept
     - 0
     - not kept
     - ``ce_r07_frozen.rst``
   * - ce-r10
     - frozen
     - GDS, routed checks
     - +1.737
     - 0.000
     - +0.004
     - not kept
     - 0
     - not kept
     - ``ce_r07_frozen.rst``
   * - ce-r11
     - frozen
     - whole sign-off
     - +0.655
     - 0.000
     - +0.014
     - not kept
     - 0
     - 529,700
     - ``ce_r07_frozen.rst``
   * - ce-r12
     - frozen
     - whole sign-off
     - +1.339
     - 0.000
     - +0.090
     - not kept
     - 0
     - 535,570
     - ``ce_r07_frozen.rst``
   * - ce-r13
     - frozen
     - GDS, flow's timing
     - +1.159
     - 0.000
     - +0.054
     - not kept
     - not run
     - not kept
     - ``eco_r01_kit_update.rst``
   * - ce-r14
     - frozen
     - GDS, clean ``make signoff``
     - +1.091
     - 0.000
     - +0.060
     - not kept
     - 0
     - 527,041
     - ``eco_r01_kit_update.rst``
   * - ce-eco
     - frozen, updated kit
     - ECO, clean ``make signoff``
     - +0.866
     - 0.000
     - +0.0005
     - not kept
     - 0
     - 552,742
     - ``eco_r01_kit_update.rst``
   * - ce-eco-r02
     - frozen, updated kit
     - ECO on lane-eco-r02, clean ``make signoff``
     - +0.851
     - 0.000
     - +0.098
     - not kept
     - 0
     - 558,331
     - ``eco_r02_path_repair.rst``
   * - egress-r01
     - patched, updated kit
     - egress ECO, the flow's timing
     - +1.010
     - 0.000
     - +0.046
     - not kept
     - 0
     - not read
     - ``eco_r03_egress.rst``
   * - egress-r02
     - patched, updated kit
     - egress ECO, sign-off stopped
     - +1.041 (flow)
     - 0.000
     - +0.063 (flow)
     - not kept
     - 0
     - not read
     - ``eco_r03_egress.rst``
   * - egress-r03
     - patched, updated kit
     - egress ECO, whole sign-off
     - +0.850
     - 0.000
     - +0.101
     - not kept
     - 0
     - 570,290
     - ``eco_r03_egress.rst``
   * - egress-r04
     - patched, updated kit
     - egress ECO, clean ``make signoff``
     - +0.850
     - 0.000
     - +0.100
     - not kept
     - 0
     - 570,304
     - ``eco_r03_egress.rst``
   * - rate-top-r01
     - both patches, updated kit
     - egress-r04 timed on rate-lane-r02, clean ``make signoff``
     - +0.850
     - 0.000
     - +0.091
     - not kept
     - 0
     - 570,304
     - ``eco_r04_rate.rst``
   * - sbox-top-r01
     - all three patches, updated kit
     - release 2.0 top through its stages on sbox-lane-r01 and the kit-update ECO, working build
     - +0.894
     - 0.000
     - +0.150
     - not kept
     - 0
     - 575,471
     - ``sbox_r01_release_2_0.rst``
   * - sbox-top-r02
     - all four patches (first reset fix), updated kit
     - top through its stages, kit-update ECO on sbox-lane-r02, the ECO's timing
     - +0.946 (flow)
     - 0.000
     - +0.150 (flow)
     - not kept
     - 0
     - not read
     - ``fixes_r01_release_2_0.rst``
   * - sbox-top-r03
     - all four patches, updated kit
     - top through its stages, kit-update ECO on sbox-lane-r03, working build
     - +0.615
     - 0.000
     - +0.150
     - not kept
     - 0
     - 596,745
     - ``fixes_r01_release_2_0.rst``
   * - sbox-top-r04
     - all four patches with the fix of R41 (release 2.0.1), updated kit
     - top through its stages, kit-update ECO on sbox-lane-r03, working build
     - +0.958
     - 0.000
     - +0.150
     - not kept
     - 0
     - 591,240
     - ``fixes_r02_release_2_0_1.rst``

ce-r13 is the top on the views of the trial lane-r14, on which the first
preview of the kit update was read, with the flow's figures. ce-r14 is the
frozen top on lane-r18, and ce-eco its kit-update ECO on the post-ECO lane,
signed off with the updated kit. ce-eco-r02 is the top's ECO on the views of
lane-eco-r02, with hold padded to the frozen top's margin. egress-r01 to
egress-r04 are the functional ECO of release 1.2 on ce-eco-r02, with the
patched RTL. egress-r01 and egress-r02 were read with the flow's own timing
of both corners, and their area was not read. rate-top-r01 is the top of
release 1.3, egress-r04's layout unchanged and timed with the views of
rate-lane-r02. sbox-top-r01 is the top of release 2.0, built anew from the
patched RTL. sbox-top-r04 is the top of release 2.0.1, which adds the fix of
the ring's handshakes at a short core reset to release 2.0, on release
2.0's lane. sbox-top-mutants-2 is a later run of the sign-off command's
lock, design, bench and mutant checks alone on release 2.0.1's RTL, with no
layout, recorded in ``fixes_r02_release_2_0_1.rst``, Section 5, and
sweeps-2.0.1 the sweeps of K1 load times on release 2.0.1's copy, recorded
there in Section 7.

The early sign-off of the top's constraints is recorded in
``ce_r03_early.rst``. The release runs of the sign-off command on both levels,
before and after the ECO, are recorded in ``release_1_0.rst``, and those of
the post-ECO levels of release 1.1 in ``release_1_1.rst``, and that of the
top after the egress ECO in ``release_1_2.rst``, and those of the lane and
top of release 1.3 in ``release_1_3.rst``, those of release 1.3.1 in
``release_1_3_1.rst``, those of release 2.0 in ``release_2_0.rst`` and
those of release 2.0.1 in ``release_2_0_1.rst``.
The held-result margin of
the egress and the slower slot pattern after a K1 load, both measured on the
RTL in simulation, are recorded in ``egress_margin.rst``.

From ce-r04 on, the top has a clock tree and is routed. WNS and TNS are then
sign-off's setup slack at the slow corner on extracted wires at maximum RC,
and hold is sign-off's at the fast corner. Overflow is the global router's
count of tracks over the adjusted capacity, and DRC is the count of the
router's own checker.
