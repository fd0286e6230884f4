..  ----------------------------------------------------------------------------
..  sbox_leakage.rst
..  First-order leakage of the masked S-box
..  ----------------------------------------------------------------------------

===========================
Masked S-box leakage runs
===========================

1 Run sbox-leakage-1: release 1.3's sharing
============================================

The ECHIDNA-CE Block Specification (Section 12) states how far the masked
S-box is from first-order security. Its figures rest on this run of
``python3 -m model.leakage`` at commit 0f4f265 (the S-box RTL is that of
release 1.0 and 1.1), on 8 worker processes, which took 249 s.

The script models the share functions of ``echidna_sbox_ti`` stage by stage
as the RTL writes them. ``model/test_leakage.py`` checks the model against
the SM4 S-box over all 2^24 sharings, and ``tests/leakage`` compares the
RTL's registers with the model cycle by cycle over 400 cycles of random
shares and fresh bits. A probe on the input of one register bit of stage k
is glitch-extended: it sees every register bit of stage k-1 on which that
bit depends and the fresh bits XORed into it. Distributions are exact over
both free input shares and every fresh bit that feeds the bits seen, for
each of the 256 secrets, and the figure is the largest total variation
distance between two secrets.

The output is listed below.

.. code-block:: text

   probe class                probes bits seen  seeds  distance          exact  pair       worst
   ---------------------------------------------------------------------------------------------
   stage 1 cones, bit             36        16   2^16         0              0  -          -
   stage 1 cones, word             6        16   2^16         0              0  -          -
   stage 2 cones, bit             42         8   2^18    0.0713        73/1024  0x00 0x75  0x75
   stage 2 cones, word             9         8   2^18    0.0713        73/1024  0x00 0x75  0x75
   stage 3 cones, bit             36        12   2^22    0.0713        73/1024  0x00 0x75  0x75
   stage 3 cones, word             6        12   2^22    0.0713        73/1024  0x00 0x75  0x75
   stage 4 cones, bit             24        24   2^24         0              0  -          -
   stage 4 cones, word             3        24   2^24         0              0  -          -
   output share pairs              3        16   2^24    0.1202 126017/1048576  0x00 0x75  0x75

   9 probe classes in 248.7 s

Stages 2 and 3 leak because stage 1 refreshes only the low two bits of
shares 0 and 1, and stage 3 keeps the same stage 1 words. Stage 4 is zero
because the full refresh of stage 3 leaves its two inverse shares uniform.
The output pairs leak because stage 4 has no refresh. Secret 0x75 is the one
input that maps to zero ahead of the inversion.

Not computed: transitions between cycles, a whole round with its state
shares, and non-uniform fresh bits (the mask generators are linear). The
earlier specification also quoted 0.056 and 0.040 for a variant with linear
correction terms between shares. No committed RTL or script defines that
variant, so its figures were taken out.

2 Run sbox-leakage-2: release 2.0's sharing
============================================

Release 2.0 replaces the sharing of ``echidna_sbox_ti`` by one that is
uniform in every stage (ECHIDNA-CE Block Specification, Section 3.2.2).
Stages 1 and 2 are refreshed in full by two masks each, 8 and 4 of the 14
fresh bits, and stages 3 and 4 take no fresh bits. They stay uniform through
correction terms in each share that cancel in the sum. The run is
``python3 -m model.leakage --sharing 2.0`` at commit cf6b9c6, on 6 worker
processes beside other work, which took 458 s. Release 1.3's sharing was
computed again at the same commit (``--sharing 1.3``, 487 s) and gave the
figures of run sbox-leakage-1 line for line, so the script still finds that
leak.

The script now plans its enumeration for each probe. A register whose own
fresh bits refresh it in full (stage1_d and stage2_e in release 2.0,
stage2_e and stage3_inverse in release 1.3) is enumerated over its two free
shares in place of its cone, as stage3_inverse was before. A register whose
sharing was found uniform for every secret is enumerated in the same way in
a probe where nothing else depends on the seeds of its cone. In release
2.0's stage 4 that is stage3_inverse, whose cone reads only the d and e
shares while the a shares come from the input, so the stage 4 cones and the
output pairs are exact over 2^24 seeds. Each stage's output sharing is
checked for uniformity over the seeds of its registers, for every secret.

The output of release 2.0 is listed below.

.. code-block:: text

   Output shares against the SM4 S-box over all 2^24 input sharings: 0 mismatches.
   Registers refreshed by their own fresh bits: stage1_d, stage2_e.

   Uniformity of each stage's output sharing, for every secret:
   stage registers                                    uniform
   ----------------------------------------------------------
   1     stage1_a stage1_d                            yes
   2     stage2_a stage2_d stage2_e                   yes
   3     stage3_a stage3_inverse                      yes
   4     stage4_out                                   yes
   A register marked * is not uniform on its own.

   probe class                probes bits seen  seeds  distance          exact  pair       worst
   ---------------------------------------------------------------------------------------------
   stage 1 cones, bit             36        16   2^16         0              0  -          -
   stage 1 cones, word             6        16   2^16         0              0  -          -
   stage 2 cones, bit             42         8    2^8         0              0  -          -
   stage 2 cones, word             9         8    2^8         0              0  -          -
   stage 3 cones, bit             36        12   2^12         0              0  -          -
   stage 3 cones, word             6        12   2^12         0              0  -          -
   stage 4 cones, bit             24        24   2^24         0              0  -          -
   stage 4 cones, word             3        24   2^24         0              0  -          -
   output share pairs              3        16   2^24         0              0  -          -

   9 probe classes in 458.2 s

Every stage's sharing is uniform for every secret, and every probe class has
distance 0. In stage 4 the 2^24 sharings of a and v of one secret reach each
of the 2^16 output sharings (shares 1 and 2) exactly 256 times. The output
shares give the SM4 S-box for all 2^24 input sharings.

The uniformity table of release 1.3, computed in the same run, is listed
below with its probe classes, which are those of run sbox-leakage-1.

.. code-block:: text

   Output shares against the SM4 S-box over all 2^24 input sharings: 0 mismatches.
   Registers refreshed by their own fresh bits: stage2_e, stage3_inverse.

   Uniformity of each stage's output sharing, for every secret:
   stage registers                                    uniform
   ----------------------------------------------------------
   1     stage1_a stage1_d*                           no
   2     stage2_a stage2_d* stage2_e                  no
   3     stage3_a stage3_inverse                      yes
   4     stage4_out*                                  no
   A register marked * is not uniform on its own.

   probe class                probes bits seen  seeds  distance          exact  pair       worst
   ---------------------------------------------------------------------------------------------
   stage 1 cones, bit             36        16   2^16         0              0  -          -
   stage 1 cones, word             6        16   2^16         0              0  -          -
   stage 2 cones, bit             42         8   2^18    0.0713        73/1024  0x00 0x75  0x75
   stage 2 cones, word             9         8   2^18    0.0713        73/1024  0x00 0x75  0x75
   stage 3 cones, bit             36        12   2^22    0.0713        73/1024  0x00 0x75  0x75
   stage 3 cones, word             6        12   2^22    0.0713        73/1024  0x00 0x75  0x75
   stage 4 cones, bit             24        24   2^24         0              0  -          -
   stage 4 cones, word             3        24   2^24         0              0  -          -
   output share pairs              3        16   2^24    0.1202 126017/1048576  0x00 0x75  0x75

   9 probe classes in 487.3 s

The leakage is summarized below by probe class for both releases.

============================  ==============  ============
Probe class                   Release 1.3     Release 2.0
============================  ==============  ============
stage 1 cones, bit and word   0               0
stage 2 cones, bit and word   73/1024         0
stage 3 cones, bit and word   73/1024         0
stage 4 cones, bit and word   0               0
output share pairs            126017/1048576  0
============================  ==============  ============

``make sbox-leakage`` runs both computations and requires the lines of the
two expectation files in ``tests/cases`` (``sbox_leakage_1_3.txt`` and
``sbox_leakage_2_0.txt``), and requires release 1.3's report to fail
release 2.0's expectation.

Not computed: transitions between cycles, a whole round with its four
S-boxes and state shares, and fresh bits that are not uniform and
independent (the mask generators are linear). A bit probe counts only the
bits that the bit's function depends on, while synthesis can build a cone
that reads more of the same shares (every bit 0 of stage4_out reads bits 4
to 7 of stage3_a in the netlists). The word probes cover that case, because
each sees the whole words of its cone.
