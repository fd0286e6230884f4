..  ----------------------------------------------------------------------------
..  release_1_1.rst
..  Release runs of the sign-off command for release 1.1
..  ----------------------------------------------------------------------------

==========================
Release runs (release 1.1)
==========================

1 Runs
======

After the ``make signoff`` run from a fresh checkout of commit 0378182, the
sign-off command was run once with ``--release`` on each post-ECO
configuration, in the same checkout and on the same layouts. The frozen
levels' code and layouts are those of release 1.0, whose release runs are
recorded in ``release_1_0.rst``, and were not run again. A release allows
no open item, so every pending row fails there. The results are listed
below.

============================  ========  ======================================================
Configuration                 Verdict   Failed
============================  ========  ======================================================
``echidna_lane_eco``          PASS      none, 31 checks passed
``echidna_ce_eco``            FAIL      mutants, 25 of 30 against 26; 31 other checks passed
============================  ========  ======================================================

2 What the release bars add
===========================

The release runs passed every check that the whole runs passed, with the
same figures, and the record check passed against ``runs/signoff.csv``. As
at release 1.0, a release of over 10,000 cells leaves out the kit's extra
DRC rules, which the configurations already do, and the runs say so in a
note. No new class of violation appeared.

3 Open
======

The only failure is the top's mutants, the open item of ``signoff/pending``
that the frozen top shares. Release 1.1 is therefore not signed off, while
the post-ECO lane passes every check of a release.
