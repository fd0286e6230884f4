..  ----------------------------------------------------------------------------
..  release_1_3.rst
..  Release runs of the sign-off command for release 1.3
..  ----------------------------------------------------------------------------

==========================
Release runs (release 1.3)
==========================

1 Runs
======

After the ``make signoff`` run from a fresh checkout that the README names,
the sign-off command was run once with ``--release`` on each configuration
of release 1.3, the lane first and then the top, in the same checkout and
on the same layouts, each with its own output folder. The results are
listed below.

=============================  ========  ============================================
Configuration                  Verdict   Failed or open
=============================  ========  ============================================
``echidna_lane_rate_eco``      PASS      none, 31 checks passed, in 13 minutes
``echidna_ce_rate_eco``        CE_VERDICT
=============================  ========  ============================================

The last lines of each run are excerpted below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 604 s
   PASS  lvs          10 of 10 items passed, 638 s
   PASS  drc          3 of 3 items passed, 735 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS echidna_lane_rate_eco: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

CE_LINES

2 What the release bars add
===========================

RELEASE_TEXT

3 Open
======

The top of release 1.3 stays open at the sign-off command on its frozen
check alone. The top keeps release 1.2's DEF byte for byte, because no
timing or layout check called for a change, and the command refuses a
start equal to the final layout. Release 1.2's routed database cannot stand
in as the start, because the command's reader refuses its schema. The row
stands in ``signoff/pending`` with a reason that starts with ``tool:``, and
``make rate-top-checks`` holds die, macros and pins to release 1.2's. The
frozen top and the kit-update top of release 1.1 stay open on mutants, and
the stated limits of the ECHIDNA-CE Block Specification, Section 12, stand.
