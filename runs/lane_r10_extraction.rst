..  ----------------------------------------------------------------------------
..  lane_r10_extraction.rst
..  Routed lane timed on the sign-off extraction
..  ----------------------------------------------------------------------------

======================================================
Lane on the sign-off extraction (lane-r10 to lane-r13)
======================================================

1 Cause
=======

The lane's flow read its worst path 1.0 ns better than sign-off (lane-r08:
+0.933 ns in the final stage's report against -0.093 ns at sign-off). A
comparison of the two on one layout found two causes:

* The router's own extraction reads 13% less capacitance than OpenRCX with
  the kit's rules and the kit's cut resistances, which sign-off uses (one
  comparison net: 0.0748 against 0.0842 pF).
* Sign-off scales the extracted capacitance by 1.12 at the slow corner and
  by 0.88 at the fast corner (``*C_UNIT`` of its SPEF files), while the flow
  read one nominal SPEF for both.

The flow now writes each routed stage's DEF, extracts it with OpenRCX as
sign-off does (``flow/common/extract.tcl``), and reads a copy of the SPEF per
corner with that corner's capacitance unit (``flow/common/parasitics.tcl``).
The lane views and flat timing read the same copies. On lane-r12 the flow's
final report and sign-off agree on setup to 2 ps and on hold exactly
(+0.113 and +0.115 ns, +0.057 ns).

Two other fixes went into lane-r10: a Metal1 blockage 0.6 um around each
key SRAM, because the SRAM's Metal1 reaches 0.225 um past its LEF outline
(rule M1.e), and a skew bound of 0.3 ns for the lane's clock tree.

2 Repair after the first route
==============================

With the true wires in view, the repair after the first detailed route was
tried in the forms below. Every variant starts from the same global route,
whose first detailed route reads -0.062 ns setup and +0.057 ns hold. The
figures are the flow's final report, which reads as sign-off does from
lane-r11 on.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair after the first route
     - Setup (ns)
     - Hold (ns)
     - Note
   * - lane-r10
     - two rounds: upsizing over 0.8 ns of slew, buffers over 1.0 ns,
       setup margin 0.4 and 0.3 ns, hold margin 0.05 and 0.02 ns
     - -0.812 (sign-off)
     - passes (sign-off)
     - nominal SPEF in the flow, which read -0.126
   * - lane-r11a
     - as lane-r10, on corner-scaled SPEF
     - -1.382
     - -0.001
     - 504 cells moved up to 383 um in legalization
   * - lane-r11b
     - upsizing over 1.5 ns, buffers over 2.0 ns, two rounds of setup and
       hold repair
     - -0.330
     - -0.000
     - 2,199 hold buffers, second setup repair taken back
   * - lane-r11c
     - one round, hold margin just under zero (no padding)
     - -0.348
     - +0.024
     - 130 drivers upsized, 45 cells moved up to 216 um
   * - lane-r11d
     - buffer after each driver over 2.3 ns only
     - -0.068
     - +0.045
     - no slew miss
   * - lane-r12
     - as lane-r11d, then setup repair by sizing alone
     - +0.113
     - +0.057
     - 2 cells resized, no slew miss

The router's repairs themselves see the true wires, but every cell they add
or enlarge has to be legalized in a dense routed layout, and cells that
move far take their routes with them. The route stage therefore keeps its
changes to a few buffers and resized cells.

3 Sign-off of lane-r12
======================

The whole run on lane-r12 (run from commit 13ec31c, recorded in
``runs/signoff.csv``) ends SIGNOFF OPEN with 27 checks passed and one open.
Setup is +0.115 ns at the slow corner and hold +0.057 ns at the fast one,
power on the workload is 60.9 mW and the static IR drop 0.09%.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  clocks       9 of 10 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.50234 ns (at most 0.5),
         u_datapath1.g_sbox[2].u_sbox.stage4_out[8]$_DFF_PN0_/CLK at 2.799, mean 2.297; 11 of 6186 port registers over

Every register is a port register through the reset. The spread of the
routed tree (1.8 to 2.8 ns) leaves the late gated S-box registers 2 ps
over the limit. A skew bound of 0.2 ns instead of 0.3 ns widened the
spread to 0.70 ns about the mean in the flow's own measure (0.53 ns at
0.3 ns), and upsizing the 44 leaf buffers of the late registers widened it
too (0.54 ns), so neither was kept. Upsizing the five clock buffers that
drove clock gates from buf_1 or buf_2 to buf_4 narrowed the spread to
0.46 ns, but that layout ended at -0.030 ns setup with two drivers at
0.31 pF against 0.30, and resizing the drivers over their load limit then
moved their neighbours and cost 1.2 ns, so that was not kept either. The
miss stands in ``signoff/pending``.

The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-r08
     - lane-r10
     - lane-r12
   * - Setup, slow corner (ns)
     - -0.093
     - -0.812
     - +0.115
   * - Hold, fast corner (ns)
     - -0.065
     - passes
     - +0.057
   * - Port skew (ns)
     - 0.565
     - 0.535
     - 0.502
   * - Slew misses
     - 3
     - 2
     - 0
   * - M1.e markers
     - 2
     - 0
     - 0

4 Port skew closed (lane-r13)
=============================

The gate-driver upsizing above was kept after all, together with two
changes to the route stage that removed the misses it had brought. The
flow's design-wide load margin, which also held the largest drivers (an
inv_16 at 0.41 pF read as a miss against 0.27), is no longer loaded in the
route stage, so only drivers over their own library limit are upsized.
Setup repair there may buffer as well as size. The run lane-r13 (commit
3be8fc5) ends as below.

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF PASS echidna_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Port skew is 0.479 ns, setup +0.213 ns, hold +0.054 ns, power 61.9 mW and
the static IR drop 0.10%. The pending rows of the lane are removed.

