..  ----------------------------------------------------------------------------
..  fixes_r02_release_2_0_1.rst
..  Release 2.0.1: the ring's handshakes at a short core reset
..  ----------------------------------------------------------------------------

=========================================================================
Run sbox-top-r04: release 2.0.1, the ring's handshakes at a short reset
=========================================================================

Release 2.0 has a defect in the ring's handshakes that its own tests did
not show (ECHIDNA-CE Design Review, R41), and release 2.0.1 fixes it. This
record covers the defect, the fix, the tests of the ring crossings under
resets that found it, the top laid out with the fix and its sign-off run,
all in the working build at commit f38d25f, whose final DEFs, netlists
and GDS files the clean ``make signoff`` of that commit rebuilt byte for
byte (Section 8). It also
records the sweeps of K1 load times on release 2.0's own copy. It is not a
release run.

1 Defect
========

A core reset reaches the ring through a two-flop synchronizer, so the ring
sees it at its third ``ring_clk`` edge after ``rst_n`` falls, up to about
150 ns later. In release 2.0 the target of each handshake came out of its
own reset with the request taken as low and its acknowledge low. A core
reset of 100 to about 122 ns could therefore end before the ring had seen
it, while the ring still held a request that it had raised before the
reset. The core's target, fresh out of reset, saw the request high, took
it, and so applied a count clear that the ring had written before the
reset, after the release, where it zeroed counts made since. The ECHIDNA-CE Interface Specification, Section 9, says that such a clear
is discarded.

The bench written for R36 (``tests/ring_reset_timing``, tests'
documentation, Section 11.3) found it: on release 2.0's copy 27 of 720 core
resets at random points around a clear applied it late. Release 2.0's
tests had not: ``tests/handshake_reset`` judged the handshake alone and
did not check that a request taken was raised after the target's reset,
and the top's benches passed on release 2.0.

2 Fix
=====

In ``eco/fixes/rtl.patch``:

* ``echidna_ring_handshake.sv``: the request crosses inverted, so the
  target's synchronizer resets to "request high", and the target's
  acknowledge is held inverted, so it resets high. After its own reset the
  target therefore takes the request as high and holds its acknowledge
  high, and acts only on a request that it has seen low. A request raised
  before the target's reset is never taken, and the source, which sees the
  acknowledge high, counts it as acknowledged, so the data that it carried
  is discarded (ECHIDNA-CE Block Specification, Section 6.2). The source
  synchronizes the inverted acknowledge register.
* ``echidna_ring_slice.sv``: the ring discards its pending clears while it
  sees the core in reset, and the clear gate is enabled then.

The sign-off configuration of the top names the two inverted acknowledge
registers in its list of synchronized crossings. The top's synthesis has
16,171 cells against release 2.0's 16,244, and the same 5,332 flip-flops.

3 Tests
=======

==================================  ==========================  ==========================
Test                                Release 2.0                 Release 2.0.1
==================================  ==========================  ==========================
Ring crossings, clears at a core    27 of 720 clears applied    225 applied before, 495
reset, seeds 1 to 3                 late                        discarded, 0 late of 720
Same, release 2.0's handshake on    8 of 40 late after the      (the copy must fail, and
release 2.0.1's copy, seed 1        handover, resets of 100     does)
(``stale_request.patch``)           to 130 ns
Handshake under random resets of    requests taken across a     every run passes
100 to 300 ns, ring as the source,  reset: 4, 1, 4 and 6
seeds 1 to 4
Count read at the ports 2 us after  reads 0 in 23 of 288        reads 1 in 288 of 288
a clear, a core reset of 100 to     trials, on seven of eight
130 ns and a refused unit, seeds 1  seeds
to 8, 36 trials each
==================================  ==========================  ==========================

The last row is ``tests/clear_reset`` (tests' documentation, Section
11.3), written after the release was found to zero the count at the ports
in the same way: a seeded engine whose ``REFUSED_COUNT`` reads 1, a write
of the register over the ring, ``rst_n`` low for 100 to 130 ns at 0 to 480
ns after the write's data flit, a one-beat unit of a disabled context from
the release, and a read 2 us after the release, which must return 1. Its
release 2.0 column was run on release 2.0's own RTL, built from the patches
of commit 30b5600, and on release 2.0.1's copy with
``tests/cases/release_2_0_ring.patch``, which gives the same files; both
gave the same 23 trials. The earlier rows' release 2.0 figures are those of
release 2.0's copy in the working build and of release 2.0's handshake
alone on release 2.0.1's copy; from commit cb14d28 on, the ring and
handshake benches take release 2.0's handshake and ring slice together
from that patch, and on it the ring bench's seed 1 applied 2 of 40 clears
late after the write and 8 of 40 after the handover, with resets of 100 to
130 ns.

The other rules of the ring bench pass on release 2.0.1 (tests'
documentation, Section 11.3): the third edge in 300 of 300 phases each
way, enables and clears at most 360.6 ns, the snapshot's age 580.7 ns at
the register and 630.5 ns to a read's data, reporting again 548.8 to
549.7 ns after a ring reset and 345.3 to 348.8 ns after a core reset.
Release 1.3.1 fails on changes between edges, the copy with one-stage
synchronizers on the edge count and the copy with five-stage synchronizers
on the delays, as the test requires of them. ``make fixes-checks`` runs
both benches, and CI runs them in the step "ring crossings under resets".

4 Layout
========

The lane is release 2.0's (sbox-lane-r03), unchanged. The top was built
again from the copy with the fix through its own stages and the
kit-update ECO in ``make sbox-top`` (331 s), and only the top's stages
reran. The flow read:

.. code-block:: text

   top, installed kit   wns_ns +1.238  hold_wns_ns -0.016 (hold_slow_ns +0.241)
   after the kit ECO    wns_ns +1.004  hold_wns_ns +0.148 (hold_slow_ns +0.326)

The routed top after the kit-update ECO is in
``pictures/ce_release_2_0_1.png``, written by ``flow/ce/picture.tcl`` in
``make sbox-top`` and copied from the working build; at this scale it looks
as release 2.0's does.

5 Sign-off and checks
=====================

The top's configuration was run whole with ``--record`` (run
sbox-top-r04) and ended:

.. code-block:: text

   SIGNOFF FAIL echidna_ce_sbox: 30 passed; failed: mutants; not applicable: rebuilt, faults, record
   mutants all 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   crossings 6 of 6 items passed
   levels echidna_lane: build/signoff/echidna_lane_sbox/report.json says PASS

The draw comes from each expression's text. In the clean run of release
2.0 (commit 30b5600, ``runs/release_2_0.rst``) the draw held a mutant in
the enable of the ring's clear gate (``|pending_clear`` stuck at 1), which
a proof showed to change no output, and the command set aside the
key-state share below (18) and a mutant of a lane's S-box, so three more
were drawn. Release 2.0 caught 26 of 30, with survivors 13, 14 and 16 below
and lane 1's alarm count as its 32nd. The fix rewrote the clear gate's
enable, which is no longer drawn, lane 1's alarm count is drawn as mutant
7, and the set-aside analysis of 18 ends undecided on release 2.0.1. The
clean run of commit f38d25f and CI's run of the check at commit 02d04de
gave the same draw and the same five survivors:

==========  ==================================================  ============================================
Survivor    Change                                              Project test
==========  ==================================================  ============================================
7           ``count_base + 16'd1`` becomes ``+ 16'd0`` in       ``tests/fault/run.sh +case=mismatch`` fails
            lane 1's alarm count                                on a copy with it: ALARM_COUNT1 reads 0,
                                                                expected 1
13          the seed word's position loses its high bit         ``tests/maskgen/run.sh`` fails on a copy
            in mask generator 0                                 with it: 233 mismatches
14, 16      the SRAMs' read enable high in every cycle          none
18          share 1 of the key expansion state not reset        none
==========  ==================================================  ============================================

A lane alarm needs a fault inside the design, which the sign-off bench may
not reach; the masks show at no port; the extra reads' data is never used;
every load shifts all four words of each share in before the state is
used. The set-aside analysis of 14 and 16 and the proofs of 13 and 18
stopped at their limit of about a minute undecided. A run of the mutant
check alone with ``patience = 10`` gave the same 25 of 30, each proof still
stopping at 59 s of CPU, so the setting was taken out again. A later run
of the lock, design, bench and mutant checks alone at commit 6247864, on
four threads with only CI beside it (run sbox-top-mutants-2, 767 s for the
mutant check), gave the same draw, the same 25 of 30 and the same five
survivors, the set-aside analysis of 18 again ending with an empty log at
its CPU limit. The check
stays open in ``signoff/pending``; the design and the draw are unchanged.
The two copies above are the RTL of the working build with one line
changed each, and are not kept.

Every other figure is listed in Section 6. Every project step passed in
the same build: the S-box bench, the share cones and the top's checks
(``make sbox-checks``), flat timing (``make sbox-flat``: +0.519 ns setup at
the slow corner, +0.026 ns hold at the fast one, as on release 2.0), the
fix checks (``make fixes-checks``: 0 reset-domain violations over 5,336
registers of the final top, the ring bench passing with its four bad
copies failing) and release 1.3's rate, margin, mask-byte and fault tests
on the copy (``make sbox-tests``).

6 Before and after
==================

===============================  ====================  ====================
Figure                           Release 2.0           Release 2.0.1
                                 (sbox-top-r03)        (sbox-top-r04)
===============================  ====================  ====================
Top cells, flip-flops (synth)    16,244, 5,332         16,171, 5,332
Top setup, hold                  +0.615, +0.150 ns     +0.958, +0.150 ns
Top port skew, clock slew        0.232 ns              0.220 ns, 67.9 ps
Top cell area, power             596,745 um2, 282.9    591,240 um2, 283.1
                                 mW                    mW
Top IR drop                      0.49%                 0.49%
Wire length                      3.739 m               3.770 m
Flat setup, hold                 +0.519, +0.026 ns     +0.519, +0.026 ns
Top mutants                      26 of 30              25 of 30
===============================  ====================  ====================

7 Sweeps of release 2.0's and release 2.0.1's copies
====================================================

``make rate-sweeps`` with ``RATE_COPY`` set to release 2.0's copy (the
working build at commit 5709525, before the fix above, which changes only
the ring) and three jobs ran the three sweeps of the rate tests with no
failure. Its summary, as the sweep script printed it:

.. code-block:: text

   single: 1668 runs, 0 failed
   single: slowest checked unit 2052 cycles (+load_at=999), limit 2068
   single: engine rate 15998 to 16005 bits per 1,000 cycles
   single: least held-result margin 24 cycles (+load_at=0, 1668 runs), least allowed 4
   single: 1205 s with 3 jobs
   pairs: 1525 runs, 0 failed
   pairs: slowest checked unit 2052 cycles (+load_at=950 +loads=2 +load_gap=75), limit 2068
   pairs: engine rate 15994 to 16005 bits per 1,000 cycles
   pairs: least held-result margin 22 cycles (+load_at=1100 +loads=2 +load_gap=300, 6 runs), least allowed 4
   pairs: 1192 s with 3 jobs
   triples: 496 runs, 0 failed
   triples: slowest checked unit 2052 cycles (+load_at=800 +loads=3 +load_gap=80 +units=11), limit 2068
   triples: engine rate 15996 to 16005 bits per 1,000 cycles
   triples: least held-result margin 22 cycles (+load_at=1400 +loads=3 +load_gap=160 +units=11, 5 runs), least allowed 4
   triples: 396 s with 3 jobs
   sweep: PASS

Run sweeps-2.0.1 repeated the three sweeps with ``RATE_COPY`` set to
release 2.0.1's copy (``build/eco/sbox/rtl`` of the working build at
commit ca7e422) and four jobs, in 1,813 s of sweeps, beside the clean run
of that commit. Every figure is the one above:

.. code-block:: text

   single: 1668 runs, 0 failed
   single: slowest checked unit 2052 cycles (+load_at=999), limit 2068
   single: engine rate 15998 to 16005 bits per 1,000 cycles
   single: least held-result margin 24 cycles (+load_at=0, 1668 runs), least allowed 4
   pairs: 1525 runs, 0 failed
   pairs: slowest checked unit 2052 cycles (+load_at=950 +loads=2 +load_gap=75), limit 2068
   pairs: engine rate 15994 to 16005 bits per 1,000 cycles
   pairs: least held-result margin 22 cycles (+load_at=1100 +loads=2 +load_gap=300, 6 runs), least allowed 4
   triples: 496 runs, 0 failed
   triples: slowest checked unit 2052 cycles (+load_at=800 +loads=3 +load_gap=80 +units=11), limit 2068
   triples: engine rate 15996 to 16005 bits per 1,000 cycles
   triples: least held-result margin 22 cycles (+load_at=1400 +loads=3 +load_gap=160 +units=11, 5 runs), least allowed 4
   sweep: PASS

8 Clean run
===========

One ``make signoff`` from a fresh clone of commit f38d25f with an empty
build folder, begun and ended at that commit and run without ``--record``,
took 12,020 s (200 minutes) with rc 0, beside the clean run of commit
30b5600 and, for 27 minutes, CI. Every project step passed. The final DEF,
netlist and GDS of release 2.0.1's lane and top are byte for byte those of
the working build, and its sign-off runs ended as below.

.. code-block:: text

   SIGNOFF PASS echidna_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN echidna_ce (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS echidna_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN echidna_ce_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
   SIGNOFF PASS echidna_lane_sbox: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN echidna_ce_sbox (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
   make signoff: every step passed

The record check of the top passed its 18 items against the figures of
sbox-top-r04 in ``runs/signoff.csv``.

9 Not done
==========

* The top's mutant check of release 2.0.1 is open at 25 of 30 (Section 5).
  Survivors 14, 16 and 18 have no test that catches them.
* Metastability of the capture registers was reasoned, not simulated, and
  the ring bench's zero-delay simulation never gives the fourth edge.
