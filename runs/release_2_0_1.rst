..  ----------------------------------------------------------------------------
..  release_2_0_1.rst
..  Clean sign-off and release runs of release 2.0.1
..  ----------------------------------------------------------------------------

============================
Release runs (release 2.0.1)
============================

1 Clean sign-off run
====================

Release 2.0.1 is the code of commit ca7e422. Its RTL patches and flow are
those of commit f38d25f (``fixes_r02_release_2_0_1.rst``); the later
commits add the test of the counts at the ports after a clear and a short
core reset (``tests/clear_reset``), give the ring benches release 2.0's
ring files as shipped (``tests/cases/release_2_0_ring.patch``), check the
free disk space at the start of CI, and restate the pending row of the
top's mutant check.

``make signoff`` ran in a fresh clone of commit ca7e422 with an empty
build folder and the locked limits beside it, and ended at the same commit,
in 9,633 s (161 minutes) with rc 0. The hand-off of the earlier release
runs below ran beside it for its first 5 minutes, the sweeps of run
sweeps-2.0.1 on four threads from its 7th to its 38th minute, and CI from
its 59th to its 81st. It ran without ``--record``. Every project step passed (``make signoff: every
step passed``), among them the fix checks on release 2.0.1's copy:

.. code-block:: text

   build/eco/fixes/k1_load_time/release_2_0.log:all seeds: 800 loads measured, T min 296, p50 311, p90 316, p99 319, max 320, 0 over 400
   ring_reset_timing: PASS
   release_2_0: 23 trials read 0, as they must
   clear_reset: PASS
   flat timing: func slow setup 0.519 ns, hold 0.219 ns over 4 lanes
   flat timing: func fast setup 6.158 ns, hold 0.026 ns over 4 lanes

The K1 load log keeps the name ``release_2_0`` for the copy of the
configurations named after release 2.0, which holds release 2.0.1. The six
whole sign-off runs gave the verdicts below, and each run's record check
held its figures to ``runs/signoff.csv`` and passed.

==========================  ==============  ======  =====================================
Configuration               Verdict         Passed  Open or not applicable
==========================  ==============  ======  =====================================
``echidna_lane``            SIGNOFF PASS    30      frozen, rebuilt, levels, faults not
                                                    applicable
``echidna_ce``              SIGNOFF OPEN    30      open: mutants
``echidna_lane_eco``        SIGNOFF PASS    31
``echidna_ce_eco``          SIGNOFF OPEN    31      open: mutants
``echidna_lane_sbox``       SIGNOFF PASS    31
``echidna_ce_sbox``         SIGNOFF OPEN    31      open: mutants
==========================  ==============  ======  =====================================

All 54 final DEF, netlist and GDS files of the run, of every level and
ECO, are byte for byte those of the clean run of commit f38d25f, compared
with ``cmp``. The top of release 2.0.1 read:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1192 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           note: all: set aside by rule, without proof, and redrawn: 2. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 7 (all): echidna_ring_slice.sv:362: bit 0 of a constant inverted in 'count_base + 16'd1', in the logic of u_ring.g_count[1].value
           note: survivor 13 (all): echidna_maskgen_xoroshiro.sv:43: u_maskgen.seed_word[1] stuck at 0 in 'seed_mask[32*seed_word +: 32] = seed_data'
           note: survivor 14 (all): echidna_sram_512x32.sv:25: u_smru.u_tweak_sram0.write stuck at 0 in '~write'
           note: survivor 16 (all): echidna_sram_1024x32.sv:25: '~write' stuck at 1
           note: survivor 18 (all): echidna_smru_state.sv:28: u_smru.u_key_state.g_share[1].words is never reset
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=16171 ... cell_area_um2=5.9124e+05 wire_length_um=3.7702e+06 power_mw=283.12 period_ns=10 setup_slack_ns=0.95849 hold_slack_ns=0.15007 ...
   SIGNOFF OPEN echidna_ce_sbox (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

The notes are shortened to the file and the change, and the figures line
to the layout's figures. The draw and the five survivors are those of the
clean run of commit f38d25f and of run sbox-top-mutants-2.

2 Release runs
==============

After the clean run, the sign-off command was run once with ``--release``
on each configuration of release 2.0.1, the lane first and then the top, in
the same checkout, each with its own output folder.

=============================  ========  ============================================
Configuration                  Verdict   Checks
=============================  ========  ============================================
``echidna_lane_sbox``          PASS      31 passed, in 692 s
``echidna_ce_sbox``            FAIL      31 passed, mutants failed, in 1,176 s
=============================  ========  ============================================

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 238 s
   PASS  lvs          10 of 10 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 649 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS echidna_lane_sbox: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 225 s
   PASS  drc          3 of 3 items passed, 861 s
   PASS  lvs          12 of 12 items passed, 891 s
   FAIL  mutants      1 of 2 items passed, 1170 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           note: all: set aside by rule, without proof, and redrawn: 2. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL echidna_ce_sbox (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Both release runs passed every check that their whole runs passed, with
the same figures. The top's mutant check, open in the whole run through
its pending row, fails at a release, which allows no open item, with the
same draw and the same five survivors. The top's levels check read the
lane's report of the clean run, whose verdict is SIGNOFF PASS. ``make
handoff-sbox`` then wrote the hand-off views of both levels of release
2.0.1 in the same checkout, 13 files for each level.

3 Open
======

The top of release 2.0.1 is not signed off: its mutant check catches 25 of
30 against the bar of 26. The pending row gives the three attempts that
missed the bar and, for each survivor, why no legal input shows it at a
port; ``fixes_r02_release_2_0_1.rst``, Section 5, lists the project tests
that catch two of them on copies. The design and the draw were not changed.
The lane of release 2.0.1 is signed off. The frozen top and the kit-update
top of release 1.1 stay open on mutants, and the stated limits of the
ECHIDNA-CE Block Specification, Section 12, stand.

An earlier pair of release runs on the clean build of commit f38d25f, in a
fresh clone of that commit, ended the same way: the lane SIGNOFF PASS with
31 checks, the top SIGNOFF FAIL with 31 checks passed and the mutant check
at 25 of 30.
