..  ----------------------------------------------------------------------------
..  eco_r02_path_repair.rst
..  Path repair that closes the lane's kit-update ECO
..  ----------------------------------------------------------------------------

====================================
Lane ECO path repair (eco-r02)
====================================

1 Starting point
================

After the four repair rounds of the kit-update ECO (run L of eco-r01), the
lane missed setup by 0.335 ns at sign-off, on 131 endpoints, with +0.050 ns
of hold. The worst paths of that run's sign-off report are listed below.

=============================================  ================================================  =======
Start                                          End                                               Slack
=============================================  ================================================  =======
``block_share0[44]``                           ``u_datapath1.g_sbox[1].u_sbox.stage1_d[7]``      -0.335
``turn_slot[3]``                               ``out_data[28]``                                  -0.308
``turn_slot[3]``                               ``out_data[85]``                                  -0.296
=============================================  ================================================  =======

The first path spends 3.4 ns in two ``sg13g2_buf_1`` repeaters and an
``sg13g2_inv_1`` that drive 0.21, 0.17 and 0.09 pF, a 533 um run from the
port band into the duplicate half. The second runs from ``turn_slot``
through the comparison of the two halves (``sg13g2_xnor2_1`` driving
0.07 to 0.15 pF, no larger size) and the zeroing tree to ``out_data``. The
capture registers of both are clocked early: the S-box stage registers of
the second half at 2.64 ns and ``out_data`` at 2.65 ns, against a mean of
2.91 ns. Their launch paths and hold have room: ``out_data`` launches only
to its ports (+1.31 ns) and its functional inputs meet hold by 0.39 ns.

2 Method
========

The timer keeps the extracted wires annotated while a cell is resized, so
each change can be judged on the routed lane before it is kept. The new
stage ``eco/path_repair.tcl`` runs after the rounds, in up to two passes,
each followed by an incremental route of the nets of changed and moved
cells:

1. A clock-gate branch whose registers miss as capture gets buffers after
   its gate, within the setup of the paths that its registers launch, the
   hold of their functional and reset inputs (50 ps over the constraints'
   uncertainty) and 0.4 ns of offset from the mean arrival.
2. Cells on the worst remaining path are tried at each larger size. The
   size that gains its endpoint most is kept if the worst slack gets no
   worse and hold holds, and the cell is moved into a free gap of its new
   width within 16 um.
3. A register or clock gate that still misses gets buffers in front of its
   own clock pin, within the same limits (20 ps of hold margin).
4. The scan inputs that the shifts bring under 50 ps of hold are padded.

On the lane of the clean ``make signoff`` run, this predicted +0.061 ns
of setup and +0.051 ns of hold before any route.

3 Runs
======

Each run below is ``make lane-eco`` on the same frozen lane, with the same
rounds, followed by the path repair as listed. Setup and hold are the
flow's extracted figures after the ECO, and the sign-off figures where a
``--only slack,electrical,clocks`` run was made.

===  ===========================================================  =========  ========  ==================
Run  Path repair                                                  Setup      Hold      Sign-off
===  ===========================================================  =========  ========  ==================
N    branch skew and sizing, no test of room                      -1.695     -0.007    not run
O    N, sizing where the row has the free width within 16 um      -0.013     +0.010    not run
P    O within the cell's region or channel, and register skew     -0.094     +0.012    not run
Q    P, sizing only into a free gap of the new width              +0.058     -0.001    +0.058, hold -0.001,
                                                                                       clock slew 151.8 ps
R    Q with the clock tree's cells held in the legalization       +0.087     +0.008    +0.087, hold +0.044
===  ===========================================================  =========  ========  ==================

N moved an inverter sized in the full rows between the datapath halves by
723 um, and the routed lane lost 1.3 ns to it. The legalizer places a cell
into a gap of its own width and never gathers scattered free sites, and
cells outside the datapath regions may not enter them, so counting free
width in the row (O, P) still let it move cells by 129 to 656 um. Q finds
the gap itself and moves the sized cell there, and its first pass ended at
+0.084 ns. Its legalization had shifted a leaf buffer of the clock tree by
4 um, whose rerouted leaf went to 151.8 ps of slew at the typical corner
(the limit is 150), and sign-off found one scan path 1 ps short of hold
after its second pass. R holds the clock tree's cells in place, needed
only one pass, and is the ECO that ``make lane-eco`` runs.

The sign-off figures of R (``signoff run --only slack,electrical,clocks``
on the post-ECO lane of the clean checkout) are listed below.

==========================  ==========================================
Figure                      R
==========================  ==========================================
Setup, slow (ns)            +0.087
Hold, fast (ns)             +0.044
Port skew, slow (ns)        0.426 (``out_data[40]``, limit 0.5)
Clock-pin slew, typical     139.6 ps (limit 150)
Electrical                  19 of 19 items pass
==========================  ==========================================

R added 7 buffers after clock gates, 59 in front of single clock pins
and 9 hold buffers on scan inputs, and resized 19 cells.

4 Hold at the top
=================

The top's ECO on the new lane views read +0.050 ns of hold in the flow's
timing, and sign-off read -0.013 ns on 34 host-stream inputs
(``s_axis_tdata[39]`` to ``u_dispatch.u_ingress.dun_low[31]``), which the
earlier ECO had met by 0.5 ps. The flow times both corners in one session
and sign-off one corner a session, and the input budgets count from the
mean clock arrival of each. The top's ECO now pads hold to the frozen top's
own hold margin of 0.15 ns, with 971 buffers in place of 205, and sign-off
then read +0.098 ns of hold and +0.851 ns of setup on the top.

5 Before and after
==================

The figures below come from the whole sign-off runs of the ``make signoff``
run from a fresh checkout of commit 0378182 (release 1.1), against those of
the run from commit 43aecf2 (release 1.0, eco-r01). The counts of changed
cells and nets are those of sign-off's frozen check against the frozen DEF.

==============================  ============  ============  ============  ============
Figure                          Lane, 1.0     Lane, 1.1     Top, 1.0      Top, 1.1
==============================  ============  ============  ============  ============
Verdict                         OPEN (slack)  PASS          OPEN          OPEN
                                              (30 checks)   (slack,       (mutants)
                                                            levels,
                                                            mutants)
Setup, slow (ns)                -0.335        +0.087        +0.866        +0.851
Failing setup endpoints         131           0             0             0
Hold, worst corner (ns)         +0.050        +0.044        +0.0005       +0.098
Port skew, slow (ns)            0.188         0.426         0.174         0.174
Clock-pin slew, typical (ps)    131.7         139.6         66.2          66.1
Cell area (um2)                 777,372       778,100       552,742       558,331
Power, typical (mW)             66.3          66.3          287.2         287.3
Static IR drop                  0.11%         0.11%         0.51%         0.51%
Cells added                     5,704         5,779         2,665         3,431
Cells resized or replaced       6,268         6,286         3,072         3,072
Cells moved                     3,090         3,417         852           852
Nets rerouted                   37,945        38,055        12,030        13,069
DRC, LVS, antennas              clean         clean         clean         clean
==============================  ============  ============  ============  ============

The verdict lines of the post-ECO runs in that ``make signoff`` read:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 101 s
   PASS  frozen       4 of 4 items passed, 202 s
   PASS  clocks       10 of 10 items passed, 206 s
   PASS  drc          3 of 3 items passed, 474 s
   PASS  lvs          10 of 10 items passed, 566 s
   SIGNOFF PASS echidna_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN echidna_ce_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Flat timing of the post-ECO levels at the updated kit now reads +0.076 ns
of setup at the slow corner in functional mode and +0.044 ns of hold at the
fast corner, and every project step of the run passed.

6 Not run or not met
====================

* Port skew now has 74 ps of margin, since ``out_data`` is clocked 0.43 ns
  after the mean to take the zeroing path's miss. The top reads the later
  ``out_data`` through the post-ECO lane views.
* The passes judge hold with the scan enable free at both corners in one
  session; sign-off reads each corner alone and found 36 ps more hold than
  the flow on R.
