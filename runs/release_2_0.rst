..  ----------------------------------------------------------------------------
..  release_2_0.rst
..  Clean sign-off and release runs of release 2.0
..  ----------------------------------------------------------------------------

==========================
Release runs (release 2.0)
==========================

1 Clean sign-off run
====================

Release 2.0 is the code of commit 30b5600, whose RTL patches, flow and
tests are those of commit 5709525, with the leakage report's order fixed at
commit 81a58d5. The clean run of commit 821d91a had rebuilt its layouts
byte for byte and failed only that step (``fixes_r01_release_2_0.rst``,
Section 5).

``make signoff`` ran in a fresh clone of commit 30b5600 with an empty
build folder and the locked limits beside it, and ended at the same commit,
in 11,911 s (199 minutes) with rc 0. The clean run of commit f38d25f ran
beside it with its route stages on other cores, and CI for 27 minutes. It
ran without ``--record``. Every project step passed, the leakage step
included (``tests/cases/sbox_leakage_2_0.txt: PASS``, and release 1.3's
report still fails release 2.0's expectation), and the six whole sign-off
runs gave the verdicts below. Each run's record check held its figures to
``runs/signoff.csv`` and passed.

==========================  ==============  ======  =====================================
Configuration               Verdict         Passed  Open or not applicable
==========================  ==============  ======  =====================================
``echidna_lane``            SIGNOFF PASS    30      frozen, rebuilt, levels, faults not
                                                    applicable
``echidna_ce``              SIGNOFF OPEN    30      open: mutants
``echidna_lane_eco``        SIGNOFF PASS    31
``echidna_ce_eco``          SIGNOFF OPEN    31      open: mutants
``echidna_lane_sbox``       SIGNOFF PASS    31
``echidna_ce_sbox``         SIGNOFF PASS    32
==========================  ==============  ======  =====================================

The top's mutant check of release 2.0 read as follows. Lane 1's alarm
count, drawn as the 32nd after a proof replaced one mutant and the command
set aside two, is among the four survivors, which the bar allows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1331 s
           note: all: set aside by rule, without proof, and redrawn: 3, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 13 (all): echidna_maskgen_xoroshiro.sv:43: u_maskgen.seed_word[1] stuck at 0 in 'seed_mask[32*seed_word +: 32] = seed_data'
           note: survivor 14 (all): echidna_sram_512x32.sv:25: u_smru.u_tweak_sram0.write stuck at 0 in '~write'
           note: survivor 16 (all): echidna_sram_1024x32.sv:25: '~write' stuck at 1
           note: survivor 32 (all): echidna_ring_slice.sv:358: bit 0 of a constant inverted in 'count_base + 16'd1', in the logic of u_ring.g_count[1].value
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echidna_ce_sbox: 32 passed; not applicable: rebuilt, faults

The notes are shortened to the file and the change.

2 Release runs
==============

After the clean run, the sign-off command was run once with ``--release``
on each configuration of release 2.0, the lane first and then the top, in
the same checkout, each with its own output folder.

=============================  ========  ============================================
Configuration                  Verdict   Checks
=============================  ========  ============================================
``echidna_lane_sbox``          PASS      31 passed, in 582 s
``echidna_ce_sbox``            PASS      32 passed, in 1,244 s
=============================  ========  ============================================

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 239 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  drc          3 of 3 items passed, 560 s
   PASS  lvs          10 of 10 items passed, 576 s
   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS echidna_lane_sbox: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 173 s
   PASS  drc          3 of 3 items passed, 718 s
   PASS  lvs          12 of 12 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 1240 s
           note: all: set aside by rule, without proof, and redrawn: 3, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echidna_ce_sbox: 32 passed; not applicable: rebuilt, faults

Both release runs passed every check that their whole runs passed, with the
same figures and, for the top, the same four survivors. The release bars
allow no open item, and release 2.0 has none. The top's levels check read
the lane's report of the clean run, whose verdict is SIGNOFF PASS. ``make
handoff-sbox`` then wrote the hand-off views of both levels of release 2.0
in the same checkout, 13 files for each level.

3 Open
======

Release 2.0 has one defect that release 2.0.1 fixes (ECHIDNA-CE Design
Review, R41, ``fixes_r02_release_2_0_1.rst``): a core reset of 100 to about
122 ns can end while the ring still holds a request raised before it, and
a count clear written before the reset is then applied after it. The
frozen top and the kit-update top of release 1.1 stay open on mutants, and
the stated limits of the ECHIDNA-CE Block Specification, Section 12, stand.
