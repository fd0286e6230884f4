..  ----------------------------------------------------------------------------
..  release_1_0.rst
..  Release runs of the sign-off command for release 1.0
..  ----------------------------------------------------------------------------

==========================
Release runs (release 1.0)
==========================

1 Runs
======

After the ``make signoff`` run from a fresh checkout of commit 43aecf2, the
sign-off command was run once with ``--release`` on each configuration, in
the same checkout and on the same layouts. A release allows no open item, so every pending row
fails there. The results are listed below.

============================  ========  ======================================================
Configuration                 Verdict   Failed
============================  ========  ======================================================
``echidna_lane``              PASS      none, 30 checks passed
``echidna_ce``                FAIL      mutants, 25 of 30 against 26
``echidna_lane_eco``          FAIL      slack, setup -0.335 ns at the slow corner
``echidna_ce_eco``            FAIL      mutants, slack (the lane view's minimum period) and
                                        levels, all from the items above
============================  ========  ======================================================

2 What the release bars add
===========================

The release runs passed every check that the whole runs passed, with the
same figures, and the record check passed against ``runs/signoff.csv``. The
only item that the release bars changed is the kit's extra DRC rules: a
release of over 10,000 cells leaves them out, as the configurations already
do, and the runs say so in a note. No new class of violation appeared, so
nothing had to be burned down at its cause.

3 Open
======

The failures are the open items of ``signoff/pending``: the top's mutants,
the post-ECO lane's setup miss and, through it, the post-ECO top's levels
check and the lane view's minimum period. Release 1.0 is therefore not
signed off.
