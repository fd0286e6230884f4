..  ----------------------------------------------------------------------------
..  ce_r07_frozen.rst
..  Top level on the frozen RTL and the lane of lane-r12
..  ----------------------------------------------------------------------------

==============================================
Top level on the frozen RTL (ce-r07 to ce-r12)
==============================================

1 Runs
======

The dispatcher change for review finding R14 (commit 8df5012, the frozen
RTL) and the lane's new views called for new top layouts. The table below
lists them. Slack is the flow's report on the sign-off extraction with each
corner's capacitance scale, except where sign-off is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Result
   * - ce-r07
     - frozen RTL, lane-r10 views, nominal SPEF
     - +1.660
     - +0.026
     - flat timing -0.144 ns inside the lanes (the lane-r10 miss)
   * - ce-r08
     - lane-r12 views
     - +1.113 (sign-off)
     - +0.036 (sign-off)
     - whole sign-off, section 2
   * - ce-r09
     - lane pin gates on every layer for the router
     - +1.112
     - +0.024
     - sign-off antenna check passes
   * - ce-r10
     - band flops ahead of one chain per lane
     - +1.737
     - +0.004
     - routed checks pass, sign-off's equiv and rtl fail on the lanes'
       scan inputs
   * - ce-r12
     - lane-r13 views
     - +1.339 (sign-off)
     - +0.090 (sign-off)
     - whole sign-off, section 6
   * - ce-r11
     - band flops behind that chain instead
     - +0.651
     - +0.045
     - routed checks, scan shift, flat timing and sign-off's equiv, rtl,
       slack, electrical, clocks, antenna, crossing and constraint checks
       pass

2 Whole sign-off of ce-r08
==========================

The whole run on ce-r08 (commit 13ec31c) ended as follows.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail static/u_lane*.scan_out: u_lane*.scan_out, scan_out: matches no crossing
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net4895 on Metal3 at u_lane2/mask_data[52] (ratio 369.01, at most 200.00)
   OPEN  mutants      1 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   OPEN  levels       0 of 1 items passed
         fail echidna_lane: build/signoff/echidna_lane/report.json says OPEN
   SIGNOFF FAIL echidna_ce (not signed off): 23 passed; failed: crossings, antenna, drc, lvs, constrained, record; open: mutants, levels

The failures of drc, lvs, constrained and record were pending rows under
which nothing failed any more: the lanes' M1.e markers are gone, the lane's
GDS passed its own DRC and LVS, the lanes' scan outputs have a timing arc
in the new views, and the run was recorded. Sign-off 1.6d no longer reports
the off-grid pin markers of the kit SRAMs inside the lanes, so that tool
row was removed too. Setup is +1.113 ns and hold +0.036 ns, port skew
0.193 ns, the engine's power on the workload 265.9 mW with the lanes' views
(four lanes at about 61 mW each and the top's own logic), and the static IR
drop 0.05%.

3 Causes and fixes
==================

The static crossing entry for the lanes' scan outputs was written when
those outputs had no timing arc, and matched nothing once they had one. It
was removed, and the crossings check passes.

The lane's abstract gives each pin's gate area on Metal4 (ANTENNAGATEAREA
0.1092 LAYER Metal4), the layer through which the lane joins its gate. The
router's own antenna check therefore took a 193 um Metal3 run into
u_lane2/mask_data[52] as harmless, while sign-off counted the gate on
Metal3 and read a ratio of 369. The top's flow now reads a copy of the
lane LEF without that qualifier. The router then saw 213 nets at global
route and mended them with jumpers and diodes, and sign-off's antenna check
passes on ce-r09.

The lane-order record that the R14 change added to the egress brought the
top to 4,827 clk flops, and its four clk chains held 1,206 to 1,207 flops
against the limit of 1,200. In ce-r10 the 17 clk flops of the band nearest
each lane's shortest chain (982 flops) went ahead of it. Sign-off's
equivalence checks then failed on the lanes' scan_in[5] pins, which no
longer matched the RTL, and a macro pin can't be listed as inserted. In
ce-r11 the 17 flops follow the lane's chain instead, so only the top's
scan_out ports 5, 11, 17 and 23 are rewired, and those are listed as
inserted. The top's own chains hold 1,189 to 1,190 flops and the four
extended lane chains 999. The floorplan check reads the lane's chain
lengths from its routed DEF and counts them with the top flops behind.

4 Flat timing
=============

Flat timing reads the top's and each lane's routed netlist and SPEF (the
lane's under its instance path) at the slow and fast corners in both modes
and judges paths between registers and macros. On ce-r11 it gives:

.. code-block:: text

   flat timing: func slow setup 0.093 ns, hold 0.080 ns over 4 lanes
   flat timing: func fast setup 6.032 ns, hold 0.057 ns over 4 lanes
   flat timing: shift slow setup 4.578 ns, hold 0.080 ns over 4 lanes
   flat timing: shift fast setup 7.839 ns, hold 0.057 ns over 4 lanes

The worst setup path lies inside a lane (its comparison path), 0.02 ns
worse than in the lane's own run because the lane's clock arrives through
the top's tree. On ce-r07, with the views of lane-r10, the same script
failed at -0.144 ns. Run with a lane SPEF from which every fiftieth net was
removed, it failed on 3,000 drivers without parasitics.

5 Whole sign-off of ce-r11
==========================

The whole run on ce-r11 (commit 2a69309, recorded in ``runs/signoff.csv``)
ended as follows.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   OPEN  levels       0 of 1 items passed
         fail echidna_lane: build/signoff/echidna_lane/report.json says OPEN
   SIGNOFF OPEN echidna_ce (not signed off): 28 passed; open: mutants, levels

Setup is +0.655 ns and hold +0.014 ns, port skew 0.383 ns, power 265.9 mW
and the static IR drop 0.05%. The order run added to the sign-off bench
catches one more mutant than ce-r08's draw, and the other seven survivors
are listed in ``signoff/pending``. ce-r09 and ce-r10 had no whole run;
their figures are the flow's and those of the sign-off checks run alone.

6 Whole sign-off of ce-r12
==========================

ce-r12 is ce-r11 built again on the views of lane-r13, whose own run passes.
The whole run (commit eb73d6f, recorded in ``runs/signoff.csv``) ends as
below, with the levels check now passing.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN echidna_ce (not signed off): 29 passed; open: mutants

Setup is +1.339 ns and hold +0.090 ns, port skew 0.150 ns, power 269.9 mW
and the static IR drop 0.05%. Flat timing on ce-r12 reads +0.198 ns setup
and +0.054 ns hold, both inside a lane. 105 paths with over 1 mm of wire
keep less than 2 ns of setup slack.

