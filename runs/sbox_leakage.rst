..  ----------------------------------------------------------------------------
..  sbox_leakage.rst
..  First-order leakage of the masked S-box
..  ----------------------------------------------------------------------------

==========================================
Run sbox-leakage-1: masked S-box leakage
==========================================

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
