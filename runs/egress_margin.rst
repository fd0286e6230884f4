..  ----------------------------------------------------------------------------
..  egress_margin.rst
..  Held-result margin of the egress and the slower slot pattern
..  ----------------------------------------------------------------------------

======================================
Egress held-result margin, release 1.2
======================================

The egress of release 1.2 holds one result per lane, and a result that
arrives while the previous one of its lane is held is an egress fault,
which stops service until a core reset. The margin before such an overrun
was stated as a few cycles and not derived (ECHIDNA-CE Design Review, R19).
It is now derived from the RTL as at least 4 cycles under any input
(ECHIDNA-CE Block Specification, Section 4.2.1), and legal traffic reaches
exactly 4. No RTL or layout change follows, and release 1.2 stays the
release. The runs below were made on the patched RTL of release 1.2 in one
checkout of commit d4aa39c with the new tests added. The derivation rests
on reading the RTL, and no formal proof of it was run.

1 Search for the worst arrangement
==================================

The derivation puts the least margin where one lane takes its block after
the lanes of the next blocks have taken theirs, and the next lane takes its
following block in the cycle that the block enters its link. A K1 load
under full-rate input moves the lanes' slot patterns, so the directed bench
``tests/egress_margin/echidna_ce_margin_tb.sv`` was run with one load at
2,001 start times from 0 to 6,000 cycles after the first block, 3 cycles
apart, with the monitor bound into the egress. The least margins were 4
(46 start times), 13 (4), 18 (503), 23 (658) and 28 (790). No start time
gave less than 4. The bench keeps the start time 1,857, which lies in the
first run of start times that give 4, and seeds 1 to 10 gave 4 there too.
The frozen RTL of release 1.1 gave the same least margin at the same block.

In that run lane 3 falls one turn behind the other lanes after the load.
The takes around the least margin are listed below.

.. code-block:: text

   TAKE lane 0 block 200 cycle 6365
   TAKE lane 2 block 202 cycle 6373
   TAKE lane 1 block 201 cycle 6374
   TAKE lane 3 block 199 cycle 6385
   TAKE lane 0 block 204 cycle 6397
   MARGIN least 4 lane 0 block 204 cycle 6561 pairs 1020 overruns 0
   MARGIN counts of margins 1 to 8: 0 0 0 240 0 86 80 0

Block 199 arrives in cycle 6549 and is drained in cycles 6550 to 6553, and
block 200 in cycles 6554 to 6557. Block 204 arrives in cycle 6561, 4 cycles
after block 200 was freed, as the derivation gives for t(204) = t(199) + 12.

2 Checks and bad inputs
=======================

Both margin checks also ran as project steps of one clean ``make signoff``
of commit a11b6dc (102 minutes), where they passed and every figure of
``runs/signoff.csv`` came out unchanged.

``make egress-margin`` ran the directed test on the patched RTL and on
three copies changed by the test patches, in 37 s. Its summary lines are
below.

.. code-block:: text

   released     MARGIN least 4 lane 0 block 204 cycle 6561 pairs 1020 overruns 0   PASS
   late_free    MARGIN overrun lane 0 block 204 cycle 6561                          FAIL
                ERROR egress fault at cycle 6562
   late_free_3  MARGIN least 1 lane 0 block 204 cycle 6561 pairs 1020 overruns 0   PASS
   slow_drain   ERROR least margin 1 cycles, expected 4                             FAIL

``make egress-margin-survey`` bound the monitor into the twelve runs of the
top testbench and the eleven top-level tests and passed in 78 s. The
least margin under legal traffic was 4, in the order and timing runs of the
top testbench and in the directed run, and 18 to 28 in the other runs. The
same survey on the copy that frees a held result 4 cycles late failed. The
order and timing runs, the directed run and the extra_last case overran a
held result, the two testbench runs failed on their own checks, and the
least margin under legal traffic read 1.

The figures before and after are given below.

===============================  ===========================  ==============================
Item                             Before                       After
===============================  ===========================  ==============================
least held-result margin         "a few cycles", not derived  4 cycles, derived and reached
check of the margin              none                         directed run, 3 bad copies,
                                                              survey of 23 runs
false egress fault under legal   not excluded                 excluded by the derivation
traffic
===============================  ===========================  ==============================

3 Slower slot pattern
=====================

The same search found the state of the slot-pattern limit. After a load at
1,857 cycles lane 3 takes its blocks at intervals of 34, 33, 34, 32 and 32
cycles, 165 cycles for five blocks, for as long as the input runs, and the
other lanes wait for it. Over 1,668 start times from 0 to 5,000 cycles with
seven units, 46 left one lane in this pattern, and none left a lane slower.
``tests/rate_after_load/run.sh +load_at=1857`` measures the rate in this
state.

.. code-block:: text

   unit 4 header at 8933, last beat at 14379, period 2113 (checked)
   ERROR unit 4 period 2113 cycles, limit 2068
   unit 7 header at 15270, last beat at 20715, period 2112 (checked)
   FIGURE rate_after_load_bits_per_kcycle 15513
   rate_after_load: FAIL

The run fails in the same way on the frozen RTL, whose lanes are the same,
and is listed as a known miss of CI.

A second sweep used two loads, the first started 0 to 3,000 cycles after
the first block in steps of 50 and the second 0 to 600 cycles after the
first was read back as valid in steps of 25. Of its 1,525 runs, 552 left a
lane at 33 cycles a block and one, loads at 1,900 and 325 cycles, left lane
3 at 36, 32, 34, 32 and 36 cycles, 170 cycles for five blocks. That state
is run by ``tests/rate_after_load/run.sh +load_at=1900 +loads=2
+load_gap=325``, whose units take 2,174 to 2,178 cycles (15,061 bits per
1,000 cycles), on the frozen and the patched RTL alike, and it is the
second known miss. A sweep of 496 triples of loads left no lane slower
than 33 cycles. The least held-result margin in all 2,021 runs of the two
sweeps was 4. The model of the slot control
(``python3 -m model.slot_pattern``) settles from 20,000 random slot states
into periods of 32, 33, 34 and 36 cycles a block, and a pause of 160 cycles
without a take brings every pattern back to 32. The engine was not run with
such a pause, and the 36-cycle pattern was not seen at the top level. No
change of the lane was made.
