..  ----------------------------------------------------------------------------
..  release_1_2.rst
..  Release run of the sign-off command for release 1.2
..  ----------------------------------------------------------------------------

==========================
Release runs (release 1.2)
==========================

1 Run
=====

After the ``make signoff`` run from a fresh checkout of commit 2cc2b65, the
sign-off command was run once with ``--release`` on the configuration of
the top after the egress ECO, in the same checkout and on the same layout,
with its own output folder. Release 1.2 is that top with the post-ECO lane
of release 1.1, whose release run is recorded in ``release_1_1.rst`` and
was not run again, because the lane's code and layout are unchanged. The
result is listed below.

=============================  ========  ============================================
Configuration                  Verdict   Failed
=============================  ========  ============================================
``echidna_ce_egress_eco``      PASS      none, 32 checks passed, in 14 minutes
=============================  ========  ============================================

The last lines of the run are excerpted below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 610 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 852 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echidna_ce_egress_eco: 32 passed; not applicable: rebuilt, faults

2 What the release bars add
===========================

The release run passed every check that the whole run passed, with the same
figures, and the record check passed against ``runs/signoff.csv``. As at the
earlier releases, a release of over 10,000 cells leaves out the kit's extra
DRC rules, which the configuration already does, and the run says so in a
note. The mutant check counts only the sign-off testbench at a release, as
in the whole run, and caught 26 of 30.

3 Open
======

Nothing of release 1.2's two levels is open at the sign-off command. The
frozen top and the kit-update top of release 1.1 stay open on mutants, and
the stated limits of the ECHIDNA-CE Block Specification, Section 12, stand.
