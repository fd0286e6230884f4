..  ----------------------------------------------------------------------------
..  eco_r03_egress.rst
..  Functional ECO of the egress fault handling
..  ----------------------------------------------------------------------------

===========================================================
Runs egress-r01 to egress-r04: functional ECO of the egress
===========================================================

Release 1.2 closes three gaps in the egress's fault handling (ECHIDNA-CE
Design Review, R15 to R17): an extra lane result taken as the real one, key
loads after an egress fault while the lanes still hold blocks, and an egress
fault that raised no alarm. The rules are in the ECHIDNA-CE Interface
Specification (Sections 3.5, 4.3, 6, 7.3 and 12), the RTL change is
``eco/egress/rtl.patch``, and the ECO is ``eco/egress_eco.tcl`` on the
released top after its kit-update ECO, with the lanes' post-ECO views
unchanged (ECHIDNA-CE Block Specification, Section 11.5).

1 Cases first
=============

The three forced-fault cases of ``tests/egress_fault`` were run on the
frozen RTL before the change, and each failed as listed below. They pass on
the patched copy, and ``make egress-checks`` runs them on both in every
``make signoff``.

====================  =========================================================================
Case                  Release 1.1 (frozen RTL)
====================  =========================================================================
``extra_last``        ``ERROR unit 0 (ctx 3 dir 0) beat 510 data c287..., expected 5dfe...``,
                      the same for beat 511, and ``ERROR unit 0 left with its error bit clear
                      and block 255 not computed for it``
``key_after_fault``   ``ERROR 12 key words accepted while the lanes held blocks of their
                      context, the first for context 3 at cycle 4182, when lane 0 holds 3
                      blocks``
``fault_alarm``       ``ERROR STATUS 0007 does not show the egress fault 1.5 us after it`` and
                      ``ERROR 0 alarm pulses, expected 1``
====================  =========================================================================

The sign-off testbench passes all 12 runs on the patched RTL unchanged. The
frozen fault bench's order, drop and extra cases expected no alarm pulse,
the rule of release 1.1, and ``eco/egress/tests.patch`` changes only that
expectation for release 1.2.

2 Runs
======

egress-r01 placed each of the 164 shift-register flops in the free gap
nearest the one before it. The band beside the egress check is full, so
the run went along one row and spread the flops from x = 1,238 to 3,019 um.
The register's clock tree then carried 0.2 to 0.4 pF per buffer and
clocked the flops 1.7 ns after the mean arrival, and hold missed by
1.085 ns before padding. The flop places came from a map of the free row
length in 100 um squares: the square at x = 1,300 to 1,400 um, y = 500 to
600 um, 300 um from the check, is almost empty.

egress-r02 packed the flops around the centre of the freest square within
300 um of the check and ordered them along a serpentine, so that each stage
sits beside the one before. Its netlist gave a cell and a net the same
name, which the sign-off command's netlist reader refuses
(``Cannot add cell `\eco_ring_status_read' because a signal with the same
name was already created``), so the frozen check and every check after it
failed. The cell was renamed. Trials of the same placement in a scratch
copy, with the register's gate on the check's own clock net and one buffer
ahead of it, had left the register 0.70 and 0.63 ns behind the mean
arrival, so egress-r02 took the clock two buffers ahead.

egress-r03 took the register's clock two buffers ahead of the check's own
gate and passed a whole sign-off run but for the missing record of the new
configuration. The register was still 0.32 ns behind the mean arrival
and the earliest register 0.42 ns ahead of it (the flow's arrival report),
and the sign-off clock skew rose from 0.30 to 0.70 ns. The pulse register's
gate took that same net, two buffers early, with nothing behind it.

egress-r04 takes the register's clock three buffers ahead and the pulse
register's from the check's own net. The largest offset from the mean
arrival is 0.18 ns, as in release 1.1. It is the run of the clean
``make signoff`` below.

3 Before and after
==================

The figures below are those of the sign-off runs of ``echidna_ce_eco``
(release 1.1) and ``echidna_ce_egress_eco`` (release 1.2) in one
``make signoff SIGNOFF_ARGS=--record`` from a fresh checkout of commit
2cc2b65 with an empty build folder, which took 93 minutes and in which
every project step passed. egress-r04 in the working build gave the same
DEF, byte for byte, and the same figures. Release 1.1's ECO figures count
its changes against the frozen top, release 1.2's against release 1.1.

============================  =====================  =====================
Figure                        Release 1.1            Release 1.2
============================  =====================  =====================
Setup slack, every check      +0.851 ns              +0.850 ns
Hold slack, every corner      +0.098 ns              +0.100 ns
Port skew, ``clk``            0.174 ns               0.167 ns
Clock skew                    0.304 ns               0.304 ns
Clock slew                    66.1 ps                66.4 ps
Flat setup, slow corner       +0.076 ns              +0.076 ns
Flat hold, fast corner        +0.044 ns              +0.044 ns
Registers                     5,023                  5,190
Placed cells                  29,123                 29,408
Cell area                     558,331 um2            570,304 um2
Cells added by the ECO        3,431                  285
Cells removed, resized        0, 3,072               0, 0
Cells moved                   852                    0
Nets rerouted                 13,069                 390
Power, workload (typical)     287.3 mW               288.4 mW
Static IR drop, top           0.51%                  0.51%
Top mutants                   25 of 30               26 of 30
============================  =====================  =====================

The 285 added cells are the 264 of the patch's logic and its trees and 21
hold buffers, 18 of them on the shift register's own stages and three on
the scan inputs of nearby ingress and egress flops, which the rerouted
nets brought under the 0.15 ns margin of the flow. No cell of release 1.1
moved or changed size. The run's report gives the ECO's figures in its frozen
check, as excerpted below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  frozen       4 of 4 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 903 s
   SIGNOFF PASS echidna_ce_egress_eco: 31 passed; not applicable: rebuilt, faults, record
   frozen: cells_added 285, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 390
   mutants all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)

The project's checks of the same run on the new layout are excerpted
below.

.. code-block:: text

   build/eco/echidna_ce_egress/final/final.v: no banned instance among 158011
   check_floorplan.py: echidna_ce in build/eco/echidna_ce_egress/final/final.def meets its floorplan and scan targets
   flat timing: func slow setup 0.076 ns, hold 0.093 ns over 4 lanes
   flat timing: func fast setup 5.775 ns, hold 0.044 ns over 4 lanes
   flat timing: shift slow setup 3.890 ns, hold 0.093 ns over 4 lanes
   flat timing: shift fast setup 7.571 ns, hold 0.044 ns over 4 lanes
   SCAN SHIFT PASS: 29 chains of ce
   XCHECK PASS

Chain 11, lane 1's chain 5 with the band flops behind it, holds 1,164
flops, and chain 24 grew from 1,189 to 1,190. The pictures
``runs/pictures/ce_egress.png`` and ``runs/pictures/ce_egress_detail.png``
(written by ``make egress-picture`` from egress-r04) show the top and the
band between x = 1,000 and 1,550 um and y = 200 and 640 um. In the detail
the 285 cells that the ECO added are drawn in green, with the packed shift
register at the upper right and the buffer trees beside it, and the
registers of the frozen order check in yellow at the lower left. The list
of added cells is written by ``eco/added_cells.py`` from the DEFs before
and after the ECO, leaving out fill.

4 Mutants
=========

The mutant check of release 1.2 runs on the patched RTL and caught 26 of 30
against a bar of 26, and 20 of 20 in the control draw. The draw differs from
release 1.1's in one mutant. Release 1.1's survivor 19 inverted the lane
alarms in the ``alarm`` register's enable, whose expression the patch
changed, and it is no longer drawn. A mutant in the tweak doubling, which
the bench catches, stands in its place. The other four survivors, 12, 13,
16 and 18, are those of release 1.1, so the pass comes from the draw and not
from better tests. The control draw holds one mutant of the new logic
(``due[163]`` stuck at 0 in the due-cycle check), which the bench caught.

5 Failed or not checked
=======================

* The ECO's logic is written as kit cells in the script, not synthesized
  unit by unit and copied, because it is 25 gates beside 167 registers. The
  equivalence check against the synthesized patch proves it, and it failed
  once in development, when the netlist could not be read (egress-r02).
* The fault cases run on the patched RTL, not on the ECO's netlist. The
  netlist is proven equal to the synthesized patch and to the patched RTL
  by the sign-off command's equivalence and RTL checks.
* A lane fault that moves a result into the same lane's earlier due cycle,
  and the margin of the held result, are stated limits with no fix
  (ECHIDNA-CE Design Review, R18 and R19).
* The new flops' hold was padded to the frozen top's margin of 0.15 ns on
  the flow's timing, as at the kit-update ECO.
