==============================
ECHIDNA-CE Block Specification
==============================

1 Design
========

ECHIDNA-CE is the masked SM4-XTS encryption engine of a secure flash
controller, built in IHP SG13G2 for a 100 MHz core clock. Host data enters
and leaves on 64-bit AXI4-Stream in XTS data units of 4,096 bytes, with the
context and the direction carried in TUSER. The cipher is SM4 as the SM4
standard (GB/T 32907-2016), Section 7, defines it, used in the XTS mode of
IEEE Std 1619-2018, Section 5, with a data key K1 and a tweak key K2 for
each of 16 contexts.

A dispatcher whitens each 128-bit block with its tweak and hands the blocks
to four lanes. Each lane runs the 32 SM4 rounds in three-share threshold
form with five blocks in flight, and a duplicate datapath is compared with
the primary one after unmasking. A shared masked round unit expands the
keys, which arrive in shares, and encrypts each data unit's tweak. A mask
generator supplies fresh randomness to the masked datapaths, and a register
ring slice holds context enables, status and alarm counts on its own 20 MHz
clock.

The design has two levels. The lane (``echidna_lane``) is a hardened
partition that is placed four times, and the top level (``echidna_ce``)
contains the other units and seven SRAMs. The external interfaces are
specified in the ECHIDNA-CE Interface Specification.

1.1 Rate
--------

A lane finishes one 128-bit block every 32 cycles, and the four lanes
together move 128 x 4 / 32 = 16 bits per cycle. At 100 MHz that is 200 MB/s,
the rate of the HS200 host link, which is what sets the clock. With four
masked S-boxes in each datapath the rate is 4 bits per cycle for each S-box.

The throughput goal is 99% of this rate, measured over back-to-back data
units with keys loaded and the host always valid and ready. The figures for
the goal are the following.

==============================  ==================
Figure                          Goal
==============================  ==================
Engine, bits per 1,000 cycles   at least 15,840
Per S-box of a datapath         at least 3,960
==============================  ==================

2 Units
=======

The units and their sizes at the first synthesis are listed below. The
counts are taken at the slow corner before scan insertion, with
``SBOXES`` = 4. The glue was not counted on its own and keeps its planned
figure.

==========================  ======================  =========  ===========  ===========  ==============
Unit                        Module                  Level      Cells        Flip-flops   SRAMs
==========================  ======================  =========  ===========  ===========  ==============
Lane (four instances)       ``echidna_lane``        partition  27,450 each  6,185 each   3 x 512x32
Dispatcher                  ``echidna_dispatch``    top        5,389        2,412        4 x 1024x32
Shared masked round unit    ``echidna_smru``        top        5,853        1,405        3 x 512x32
Mask generator              ``echidna_maskgen``     top        3,096        647          none
Register ring slice         ``echidna_ring_slice``  top        917          408          none
Synchronizers and glue      ``echidna_ce``          top        about 100    9            none
==========================  ======================  =========  ===========  ===========  ==============

SRAMs, clock gates and synchronizers are used only through the wrappers
``echidna_sram_512x32``, ``echidna_sram_1024x32``, ``echidna_clock_gate``
(around ``sg13g2_slgcp_1``) and ``echidna_sync`` (two flip-flops with an
asynchronous reset). All registers are clock-gated through
``echidna_clock_gate``, whose test enable is driven by ``scan_en``.

2.1 Sizing
----------

The engine was planned at 4 x 18,000 cells in the lanes and 10,000 cells
of the top's own logic. The first synthesis gave the counts of Section 2,
and the planned sizes are corrected to them. A lane is about 27,500 cells
and 768,680 um2 with its three SRAMs, and the top's units are about 15,300
cells in all. The engine is therefore about 125,000 placed cells with 19
SRAM macros. Of a lane's 6,185 flip-flops, 3,840 hold the slot state (five
slots of 128 bits in three shares, in two datapaths).

The parameter that moves the size most is ``SBOXES``, the number of masked
S-boxes in each datapath. It is accepted from 2 to 4, and the RTL builds at
4 and at 2. The lane synthesis at both values gave the counts listed below.

==========  ==========  ===========  ======================
``SBOXES``  Cells       Flip-flops   Latency (cycles)
==========  ==========  ===========  ======================
4           27,450      6,185        164
2           22,692      5,703        324
==========  ==========  ===========  ======================

At 2 the lane comes nearer the planned 18,000 cells, but a round takes two
passes through the S-box layer. That doubles the round, breaks the
164-cycle latency on which the dispatcher and the egress rely, and halves
the lane's rate. ``SBOXES`` therefore stays at 4, and the lane at 2 is
synthesized only to count its cells. The conflict is entry R13 of the
ECHIDNA-CE Design Review. The design is not padded, and its function is not
cut, to reach a size.

3 Lane
======

3.1 Pipeline
------------

A lane contains five block slots that share one round pipeline of five
register stages, the four share-register stages of the masked S-box layer
and the round register. One round of one slot starts every cycle, and slot
*s* owns the cycles in which the cycle number modulo 5 equals *s*. A block
takes 32 rounds of five cycles. A slot that took a block in handshake cycle
*t* can take the next one in cycle *t* + 160 with no bubble. A lane
therefore sustains one block every 32 cycles. The lane is an iterative-round datapath
of the kind described in "Threefish-256 algorithm implementation on
reconfigurable hardware", interleaved over five blocks.

The round computes X(i+4) = X(i) xor L(tau(X(i+1) xor X(i+2) xor X(i+3)
xor rk(i))) in three shares. The input XOR, the linear layer L and the
Feistel XOR act share by share, and tau is formed by ``SBOXES`` instances
of ``echidna_sbox_ti``, one for each byte. The S-box is a three-share
threshold implementation over a tower-field inversion with four register
stages. It takes 14 fresh random bits per cycle and uses 12 of them, in
stages 1 and 2, and the sharing of every stage is uniform (Section 3.2.2).
The XOR of its output shares is the SM4 S-box of the XOR of its input
shares, four clock edges after the input is presented.

The cycle table of one block is given below. Edges are counted from the
handshake cycle, whose closing edge is edge 1.

=====  ===================================================================
Edge   Action
=====  ===================================================================
1      The input register takes {in_data xor m1 xor m2, m1, m2}, in_ctx
       and in_dir, where m1 and m2 are the low and high halves of the
       split register. The spare mask bytes move into the split register.
2      The key SRAMs take the round-0 address, ctx x 32 + 0 for encryption
       or ctx x 32 + 31 for decryption.
3      The round-0 key shares are registered at the SRAM pins and round 0
       of the slot starts.
3+5r   Round r starts (r = 0 to 31).
163    Round 31 ends.
164    The output register takes the unmasked and compared result, which
       is zero on a mismatch.
=====  ===================================================================

``out_valid`` is high in the cycle after edge 164. The latency from the
handshake cycle to the first ``out_valid`` cycle is 164 cycles for every
block. Unmasking, comparison and zeroing are merged into the input of the
output register to keep this figure.

``in_ready`` is high only in a cycle whose handshake puts the block into the
turn of a free slot at edge 3, and only while the split register is full. It
stays low for a slot that is kept empty for a key write. Any wait for a
slot's phase (up to four cycles) is spent in the dispatcher, and the mask
bytes that arrive meanwhile are kept as spares (Section 3.2.1). Every lane
output comes from a flip-flop, and every input enters flip-flops placed at
its pin, except the eight ``mask_data`` bits that no S-box uses (Section
3.2). The handshake inputs pass through a few gates of handshake logic
on the way, and ``in_valid``, ``kw_valid`` and ``mask_valid`` also drive
the enables of clock gates.

3.2 Masking
-----------

Each block is split into three shares in the input register with two fresh
128-bit masks, and stays masked until the output register. The 64-bit mask
bus of a lane is budgeted every cycle as listed below, 56 bits to the
S-boxes and 8 to the split register.

=====================  ===============================================
Bits of mask_data      Use
=====================  ===============================================
[14k+7:14k]            stage 1 of S-box k (k = 0 to 3)
[14k+11:14k+8]         stage 2 of S-box k
[14k+13:14k+12]        unused, not registered
[63:56]                shifted into the 256-bit split register
=====================  ===============================================

The split register shifts in cycles where ``mask_valid`` is high until it
holds 32 bytes, which is a full register. Each byte enters at bits [7:0]
from the mask pin register and the older ones move up, so byte *n* of a
block, counted from the oldest, ends in bits [255-8n:248-8n]. The high
half, the oldest 16 bytes, is m2 and the low half m1. While the register is
full it stops, and up to four more bytes are kept in the spare register, a
32-bit shift register of its own that also takes new bytes at [7:0]. Later
bytes are dropped. An accepted block takes the whole split register, and
in the same edge the spares move into its low bytes in their order, the
oldest highest, above the byte in the mask pin register when ``mask_valid``
was high in the cycle before. They count as the first bytes of the next
block. The registers involved are listed below.

=====================  ======  ==================================================
Register               Bits    Use
=====================  ======  ==================================================
``split``              256     two 128-bit masks of the next block
``split_count``        6       bytes in ``split``, 0 to 32
``spare``              32      bytes that arrived while ``split`` was full
``spare_count``        3       bytes in ``spare``, 0 to 4
=====================  ======  ==================================================

A block uses 32 bytes and at most 36 are held, so a lane takes blocks at
least 28 cycles apart and refills in one 32-cycle block interval on
average, which is what lets it sustain one block every 32 cycles. No mask
bit is used twice within a datapath. The S-box fields and the split byte
are separate bits of every word, and in each cycle an S-box gives its
stage 1 bits and its stage 2 bits to two different bytes. Every byte enters
``split`` once, directly or through ``spare``, and a block uses only bytes
that entered after the previous block's. The duplicate datapath uses the
same bits as the primary one, because the two must compute the same
result.

Until the mask generator is seeded, ``mask_valid`` is low, the split
register does not fill and the lane accepts no block. The first block after
a reset is therefore not split with the generator's known reset output.

3.2.1 Admission and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With blocks waiting in its link, a lane takes a block in the first cycle
that offers a free slot while its split register is full. A slot is
offered once in five cycles and is free again exactly 160 cycles after its
take, so any six takes span at least 160 cycles. A take can wait up to four
cycles for the turn of a free slot after the split register is full, and
the spare register keeps the bytes of those four cycles. A byte is
therefore dropped only while every slot is busy, that is while the five
latest takes lie within the last 160 cycles. Over any time in which no byte
is dropped, the takes use the bytes as they arrive, one block for every 32
cycles.

Without the spares a take that waited lost the bytes of its wait, the next
take could come no earlier than 32 cycles later, and release 1.2's lanes
could settle at five blocks in 165, 170 or 180 cycles after a K1 load and
keep that pattern for as long as blocks waited. Three spare bytes are not
enough, because a wait of four cycles still loses one.

The recovery is bounded as follows. A disturbance is any cycle in which a
lane has no block waiting, has a key write buffered or a load open, has
``mask_valid`` low (only before the first seed) or is in reset. Each of them
only withholds takes, or bytes in the case of ``mask_valid``. From the end
of the last disturbance, a lane with blocks waiting takes five blocks in
every 160 cycles at most 160 cycles later, whatever the disturbances were.
The spacing within the 160 cycles need not be even, and two takes can come
28 cycles apart. The bound comes from the model of the slot control in
``model/slot_pattern.py``, which holds the five slot states, the split
register and the spares cycle by cycle. It visits every state that a lane
can reach from reset when any take may be withheld in any cycle, 434,498
states, and follows each of them with blocks always waiting. Every one
enters a repeating pattern of five takes in 160 cycles, or one take in 32,
within 160 cycles. With the rule of release 1.2 the same model finds
patterns of 33, 34 and 36 cycles a block. Input gaps of 32 to 36 cycles are
the hardest to settle from, and a gap costs no block beyond the ones that it
withholds.

A K1 load keeps one slot of every lane empty from the first free turn
after its first write is buffered to its last write (Section 3.4). In the model, a slot kept empty for the whole of a 294
to 400-cycle expansion costs a lane two or three blocks, and nothing after
the load ends.

3.2.2 S-box sharing
~~~~~~~~~~~~~~~~~~~

The S-box inverts in the tower field of ``echidna_sbox_ti``, with GF(4)
over W^2 + W + 1, GF(16) over Z^2 + Z + W and GF(256) over Y^2 + Y +
(WZ + 1). The inverse of a is conj8(a) = a^16 times the inverse of its norm
d = a^17 in GF(16), and the inverse of d is conj4(d) = d^4 times the inverse
of its norm e = d^5 in GF(4), which is e^2. Stage 1 maps the input and
computes d, stage 2 computes e, stage 3 the inverse v of d, and stage 4 the
inverse w of a and the output map.

The constants of the maps are listed below. An element of GF(4), GF(16)
or GF(256) is held as high half times the base plus low half, so W is 0x2,
Z is 0x4 and Y is 0x10, and bit i of A1 x is the parity of row i of A1 and
x (A2 likewise). S-box k of a datapath takes byte k, bits [8k+7:8k], of each
share of the S-box word.

==========  ============================================
Constant    Value
==========  ============================================
A1 rows     26 72 a4 18 57 40 84 7f (row 0 first, hex)
C1          ea
A2 rows     55 41 76 d1 8a 2a 03 2f (row 0 first, hex)
C2          d3
==========  ============================================

Share i of every stage is computed from shares i+1 and i+2 (modulo 3) of
the stage before, or is a copy of share i, and every stage ends in a
register, so no cone sees all three shares. The registers are listed below
with the function of share i for input share x[i]. The norms are split into
quadratic and bilinear parts (``norm8_quad``, ``norm8_cross``,
``norm4_quad``, ``norm4_cross``) whose shares sum to the norm, and
g[j] = e[j]^2 is the GF(4) inverse taken share by share. Sums are XORs,
products are taken in the tower field, and the fresh bits are those of the
S-box's 14-bit ``fresh`` input.

==================  =====  =======================================================  ==========
Register            Bits   Share i                                                  Fresh bits
==================  =====  =======================================================  ==========
``stage1_a``        3 x 8  a[i] = A1 x[i], plus C1 in share 0                       none
``stage1_d``        3 x 4  d[i] = norm8_quad(a[i+1]) + norm8_cross(a[i+1], a[i+2])  [7:0]
                           + m[i]
``stage2_a``        3 x 8  a[i], copied                                             none
``stage2_d``        3 x 4  d[i], copied                                             none
``stage2_e``        3 x 2  e[i] = norm4_quad(d[i+1]) + norm4_cross(d[i+1], d[i+2])  [11:8]
                           + n[i]
``stage3_a``        3 x 8  a[i], copied                                             none
``stage3_inverse``  3 x 4  v[i] = conj4(d[i+1]) g[i+1] + conj4(d[i+1]) g[i+2]       none
                           + conj4(d[i+2]) g[i+1] + c3(d[i+1], g[i+1])
                           + c3(d[i+2], g[i+2])
``stage4_out``      3 x 8  A2 w[i], plus C2 in share 0, where w[i] =                none
                           conj8(a[i+1]) v[i+1] + conj8(a[i+1]) v[i+2]
                           + conj8(a[i+2]) v[i+1] + c4(a[i+1], v[i+1])
                           + c4(a[i+2], v[i+2])
==================  =====  =======================================================  ==========

The masks m = (r1, r2, r1 + r2) and n = (s1, s2, s1 + s2) give shares 0, 1
and 2, with r1 = fresh[3:0], r2 = fresh[7:4], s1 = fresh[9:8] and
s2 = fresh[11:10]. Bits fresh[13:12] are not used. Stages 3 and 4 take no
fresh bits and keep their sharing uniform through the corrections listed
below, where W is 0x2 in GF(4).

=====================================  ============================================
Correction                             Constant
=====================================  ============================================
c3(d, g) = conj4(d) (Z + W g)          Z = 0x4 in GF(16), which is not in GF(4)
c4(a, v) = conj8(a) (Y + W v)          Y = 0x10 in GF(256), which is not in GF(16)
=====================================  ============================================

Every share adds the corrections of the two share indices that it reads, so
each correction appears in two shares and cancels in the sum. The RTL
gathers the products and corrections of share i, with b = conj4(d) and
y = g in stage 3 or b = conj8(a) and y = v in stage 4, as
b[i+1] (W^2 y[i+1] + y[i+2]) + b[i+2] (y[i+1] + W y[i+2]) + theta (b[i+1] + b[i+2]),
which is the same function in about as many gates as release 1.3's
products. The sharing is
uniform stage by stage. In stage 1 the masks m refresh the whole sharing of
d, so the joint sharing of a and d is uniform for each secret, and stage 2
refreshes e in the same way with n. In stage 4, with the v shares held, the
map from the conjugates of a[1] and a[2] to w[1] and w[2] is linear over
GF(256). Because 1 + W + W^2 = 0, its determinant is Y (Y + v[0] + v[1] +
v[2]), which is nonzero because Y lies outside GF(16), the field of the v
shares. The map from the sharings of a and v to the sharing of w together
with v[1] and v[2] is therefore one to one for every secret, and the w
sharing alone is uniform. Stage 3 follows in the same way, with d and g in
GF(16) and GF(4) and the constant Z. A constant correction alone leaves the
map singular for some sharings of g and of v, which is why the W g and W v
terms are needed.

The exact computation of run sbox-leakage-2 (``python3 -m model.leakage
--sharing 2.0``) confirms the sharing over all 256 secrets. The output
sharing of every stage is uniform for every secret, stage 4 reaches each of
its output sharings exactly 256 times over the uniform sharings of a and v,
and the XOR of the output shares is the SM4 S-box for all 2^24 input
sharings.

3.2.3 Round inputs
~~~~~~~~~~~~~~~~~~

The S-box sharing is uniform only for a uniformly shared input. In a lane
every round's S-box input is uniformly shared, whatever the sharing of the
round keys, because of the split of the block. The key shares themselves
are treated at the end of this section. The input register takes
{in_data xor m1 xor m2, m1, m2}, so shares 1 and 2 of the four state words
are the 256 bits of m1 and m2. They are uniform, and independent of the key
shares, which reach the lane from the shared round unit and never meet its
mask bytes.

The round acts share by share. Share s of the S-box input is share s of
X(i+1) xor X(i+2) xor X(i+3) xor rk(i), and the output of tau depends only
on these shares and on the fresh bits of the round. Share s of the new word
X(i+4) is share s of X(i) xor L(tau(...)). Shares 1 and 2 of X(i) are
uniform and independent of everything that the output of tau depends on,
so shares 1 and 2 of X(i+1) to X(i+4) are again uniform and independent of
the key shares. By induction the state is uniformly shared in every round,
and so is the S-box input X(i+1) xor X(i+2) xor X(i+3) xor rk(i), as a
whole 32-bit word for the four S-boxes together.

The RTL of ``echidna_lane`` and ``echidna_lane_datapath`` has this form.
The input register is written as above, share s of a round key is read from
``u_key_sram<s>``, and the S-box word, the linear layer and the Feistel XOR
of share s (``sbox_word``, ``feistel_word``) take share s alone. No share
is refreshed between rounds. The derivation takes every mask bit as
uniform and independent, which the mask generators do not give (Section
12).

The XOR of the state words and the round key lies in front of stage 1, so
a glitch-extended probe on a stage 1 register sees the state and key-share
registers of two shares of its byte before they are combined. The state
shares are uniform by the derivation above, but the key shares are seen as
they are. Shares 1 and 2 of every round key must therefore be uniform and
independent of the key as well. The shared round unit derives the round
keys share by share from the key port's shares (Section 4.3), so this
holds when the key manager sends uniform shares. With a key written as
{0, 0, rk}, the probe on ``stage1_d`` share 1 sees rk itself.

3.3 Duplicate datapath
----------------------

The duplicate datapath is a full second copy of the slots, the round
pipeline and the key-share registers. The two copies are separate instances
of ``echidna_lane_datapath`` (``u_datapath0`` is the primary and
``u_datapath1`` the duplicate), placed in the left and right halves of the
lane so that one local fault cannot hit both alike.

Both copies are unmasked at the end and compared. On a mismatch the block is
dropped. The lane's output carries zero data with ``out_error`` set, and
``alarm`` pulses for one cycle together with ``out_valid``.

Synthesis would be free to merge the two copies, because they receive the
same inputs and hold equivalent registers. Both instances are therefore kept
as separate hierarchy, and register merging is disabled by the synthesis
keep policy. A netlist check compares the register counts of the two
datapaths.

The key SRAM read, the input register, the slot control, the tick counter
and the key address are common to both copies. A fault in them is not
detected, as Section 12 states.

A lane output that is still waiting (``out_valid`` high, ``out_ready`` low)
when the next result is due is replaced by the new result, and ``alarm``
pulses. The dispatcher never lets this happen, and the check serves only as a
fault detector.

3.4 Key store and key writes
----------------------------

Round keys are held in three ``echidna_sram_512x32`` instances
(``u_key_sram0`` to ``u_key_sram2``), one share in each, at address
ctx x 32 + round. Decryption reads round 31 - r in round r. A slot's key is
read two cycles ahead, through an address register, the SRAM and a data
register at the SRAM pins with no logic between, because the slow-corner
read takes 6.4 ns.

Key writes arrive on a broadcast bus that carries all three shares of one
round key, and a load is 32 writes. The lane buffers one write. When a write
is buffered, the next slot that comes up free is kept empty by withholding
``in_ready`` for it, and until that slot comes up ``in_ready`` is withheld
for every slot. The write is made with all three shares at once in the first
read cycle that no block needs, at the latest in the read cycle of the empty
slot. The slot stays empty until the write of round 31 has been made, and
is released when its turn next comes with the buffer empty. Blocks in
flight never stall. The shared round unit sends at most one write every
nine cycles, so the kept slot's turn comes with the buffer empty between
two writes of a load. A block taken into the slot there would hold back
the next write until another slot finished, about 32 cycles, which is why
the slot is kept for the whole load. A K1 load can cost a streaming lane up
to about one fifth of its rate for the length of the expansion.

A context's keys are written only when no block of that context is in
flight. The lane relies on the dispatcher and the key port for this and does
not check it (Section 4.1).

4 Top-level units
=================

4.1 Key validity and units in flight
------------------------------------

The core domain keeps, for each of the 16 contexts, a valid bit for K1, a
valid bit for K2 and an in-flight flag. A unit is in flight from its first
header beat to its last output beat, refused units included, with the
boundary cycles given in the ECHIDNA-CE Interface Specification, Section
3.4. The dispatcher decodes the flags from the four buffers that a unit can
hold (Section 4.2), with no counter.

When the first header beat of a unit is accepted, the dispatcher samples the
core copy of the context's enable and both valid bits once. The unit is
processed only if all three are set and its framing is right, and the result
is carried with the unit to the egress. A unit that arrives while a key of
its context is being loaded or expanded therefore finds a valid bit clear and
is refused, and cannot be encrypted under a partly written key schedule
or with a tweak from stale round keys.

The key port is held off (``key_ready`` low) for a word whose context is
enabled or has units in flight. No key is therefore written for a context in
use. A load for such a context waits until the context is disabled and
drained. The first accepted word of a load clears the valid bit of the key
that it loads. The bit is set when the whole expansion is written. For K1
that is when every lane has written round key 31, and for K2 when the last
tweak round key is in the tweak SRAMs. A core reset clears all 32 valid
bits. The word-level rules are given in the ECHIDNA-CE Interface
Specification, Section 4.

4.2 Dispatcher
--------------

The dispatcher contains the ingress and egress buffers, both tweak
generators, a two-entry FIFO of T(0) values, the in-flight flags of
Section 4.1 and the four lane links.

Each buffer is two ``echidna_sram_1024x32`` instances of one data unit
each. The host fills one while the other is dispatched. Word 2b of an
ingress SRAM holds ``tdata[31:0]`` of data beat b, and word 2b+1 holds
``tdata[63:32]``. Because each beat is two SRAM words, the ingress accepts
at most one beat every two cycles.

A unit holds an ingress buffer from its first header beat until its last
block has been read for dispatch, and an egress buffer from the start of its
dispatch until its last output beat. At most four units are therefore in
flight at once, and the in-flight flags are decoded from these four
holdings.

When the second header beat of a unit is accepted, and the unit was not
refused at its first beat and does not end at its second, the dispatcher
requests T(0) for the unit's data unit number from the shared round unit, which returns T(0) in request order. A
FIFO entry is allocated when the request is issued and freed when the
egress loads the value, so every response finds room. The data unit number
is held in a single register, so the next unit's first header beat waits
until the shared unit has taken the request. A T(0) requested for a unit
that is later refused for its framing is taken from the FIFO and dropped.

Block j of a unit (j = 0 to 255) goes to lane j mod 4 as P(j) xor T(j)
with its context and direction. The ingress tweak generator steps T(j) to
T(j+1) by one shift and one conditional XOR per block. The blocks are read
and whitened in order, each into the link register of its lane once that
lane has taken its previous block.

Each lane sees ``in_valid`` as soon as its link register is loaded, and
takes the block in its own slot turn, whatever the other lanes do. A lane
must not wait for another one, because a lane that misses its turn gets its
free slot again only five cycles later. After a key load or an input gap a
lane is back at five blocks in every 160 cycles within 160 cycles (Section
3.2.1). Because the blocks
are read in order, a lane takes block
j + 4 at least eight cycles after every block up to j has been taken. A
result can therefore arrive before those of at most three earlier blocks.

A unit's first block is dispatched only after its T(0) is known and an
egress buffer has been reserved for the whole unit. Because the lanes cannot
stall and their latency is fixed, this reservation is what lets the egress
take each lane result in the cycle that it appears, with ``out_ready`` high
in all such cycles. Without it, a long stall of the host output would fill
both egress buffers while the lanes still deliver, and results would be lost.

The egress holds the result of each lane in a register of its own, which
is enough by the margin of Section 4.2.1, and writes the results to its
buffer in block order, each whitened with T(j) from its own tweak generator. A dropped block
(``out_error``) is written as zero and is not whitened. Whitening it would
send T(j) to the host, from which T(0) and every tweak of the unit follow.
The unit is then marked as errored.

The egress also checks the timing and order of the results. Every lane
returns its result exactly 164 cycles after taking the block, so a result
is due in exactly one cycle, and the results must arrive in the groups in
which the lanes took their blocks. A 164-stage shift register carries a
bit for every cycle in which any lane took a block, and its last stage
marks the cycles in which results are due. The egress also records the set
of lanes that take a block in each cycle, at most 24 sets at a time (six
blocks in flight in each lane), and compares the results of each due cycle
with the oldest set. The arrivals of each lane are counted, which names the
block that the lane holds, and the drain position is counted twice. A fault
is seen when a result arrives in a cycle in which none is due, in a due
cycle without a result, when results arrive in another set than the
oldest one or with no set recorded, when a lane takes a block while 24 sets
are recorded, or when a result arrives while the previous result of its
lane is still held. It is also seen when a drained result is not held or
its lane's count does not match the block being written, or when the two
drain counts differ. Only a fault can cause any of these, and a held result
is never overwritten.

After the first such fault the egress fails closed until the next core
reset. Every block that it writes from then on is zero, and the drain no
longer waits for results, because their count is no longer known. A unit
whose output starts after the fault leaves as 512 zero beats with the error
bit set. A unit that is already leaving is completed unchanged, which keeps
its ``tuser`` constant. Its blocks were all taken in their due cycles and
written before the fault. An extra result is thus seen in the cycle it
arrives, before the drain can write it, so a unit that it reaches leaves
with the error bit set.

Because failed units leave while their blocks may still be in the lanes,
the in-flight state of the contexts no longer covers the lanes after a
fault. The fault therefore holds ``key_ready`` low until the next core
reset, so that no key is written under a block in flight. The first fault
also gives one ``alarm`` pulse and sets the ``STATUS[3]`` bit that the ring
reads, and a core reset clears both (ECHIDNA-CE Interface Specification,
Sections 3.5, 4.3, 6 and 7.3). These rules were added in release 1.2 by a
functional ECO of the released top level (Section 11.5).

A refused unit sends nothing to the lanes and reserves an egress buffer like
any other unit, so that units leave in the order of their headers. It leaves
as 512 zero beats with the error bit set.

4.2.1 Held-result margin
~~~~~~~~~~~~~~~~~~~~~~~~

A lane's result is freed in the cycle in which the egress writes its last
word, and its held flag clears at the end of that cycle. The margin of a
result is the number of cycles from that cycle to the arrival of the same
lane's next result. A result that arrives in the freeing cycle still finds
the flag set and is an overrun, so the margin must be at least 1. It is at
least 4 under any input. Legal traffic reached 4 in releases 1.2 and 1.3,
and in release 2.0 no traffic that the tests drive comes under 19.

The blocks of a unit are numbered k, and block k goes to lane k mod 4. I(k)
is the cycle in which the ingress reads the first word of block k, t(k) the
cycle in which its lane takes it, A(k) the cycle in which its result
arrives and F(k) the cycle in which that result is freed. The terms of the
margin are listed below with the RTL behind each.

=======================  ===============================  ==========================================
Term                     Bound                            RTL behind it
=======================  ===============================  ==========================================
ingress read order       I(k+1) >= I(k) + 4               the four words of a block are read in four
                                                          consecutive cycles, and block k+1 only
                                                          after block k (``issue_word``)
link hand-over           I(k+4) >= t(k) + 1               a block is read only when its lane's link
                                                          is free, and the lane's handshake frees it
                                                          at the next edge (``lane_busy``)
read pipeline            t(k) >= I(k) + 7                 the last word passes the SRAM input
                                                          register, the SRAM and the capture
                                                          register, and ``in_valid`` rises once it
                                                          is in the link
slot turn and free       t(k) later by any amount,        the lane takes a block only in the turn
slots                    and t(k+4) >= t(k) + 28          of a free slot with a full split register,
                                                          and holds at most four spare bytes
fixed latency            A(k) = t(k) + 164                exactly 164 cycles in every lane, which
                                                          the due-cycle check enforces
drain per block          F(k) = S(k) + 3, where           the held flag is a register, the four
                         S(k) >= A(k) + 1 and             words of a block are written in
                         S(k) >= F(k-1) + 1               consecutive cycles, and the drain of a
                                                          unit waits for nothing else
=======================  ===============================  ==========================================

Within a unit the drain waits only for results. The unit's egress buffer
is reserved, and its T(0) is in the FIFO, before its first block is read
for a lane, and the output side never holds up the drain. The drain
therefore frees block k in cycle F(k), the largest of A(j) + 4(k - j + 1)
over the blocks j up to k. The first three terms give t(k+4) >= I(k+4) + 7
>= I(j+4) + 4(k - j) + 7 >= t(j) + 4(k - j) + 8 for every such j. The
margin of block k+4 is A(k+4) - F(k), the smallest of t(k+4) - t(j) -
4(k - j + 1), and it is therefore at least 4 cycles. For j = k the split
register and the spares make it at least 24. In release 1.2 this term was
t(k+4) >= t(k) + 32 and gave 28. The spares change no other term, so the
least margin stays 4 cycles.

At a unit boundary the ingress reads the next unit's first word 4 cycles
later than within a unit, because its read pipeline empties first, and the
egress starts the next drain 1 cycle later, because it loads the next T(0).
Each refused unit between them adds 1 cycle on both sides. A boundary
therefore adds at least 3 cycles to the margin. Every other condition only
delays I(k) or t(k). Host back-pressure on ``m_axis`` and gaps on
``s_axis`` delay the start of a unit, refused and errored units send no
block, K1 loads withhold a lane's slot, K2 loads and tweak requests delay
T(0), and ring accesses and context enables act only on unit headers. The
direction changes no timing, and a core reset empties the egress. The
margin of 4 cycles thus holds over all input. An overrun under legal
traffic would need a result freed 4 cycles later than stated here, or a
lane latency other than 164 cycles, which the egress sees as a fault
anyway.

The margin is exactly 4 when the lane of block j takes it late, after the
lanes of blocks j+1 to k have taken theirs, the ingress reads blocks j+4 to
k+4 back to back from the cycle after t(j), and the lane of block k takes
block k+4 in the cycle that it enters the link, t(j) + 4(k - j) + 8. That
lane then needs a full split register, so it must have taken block k at
least 28 cycles earlier, and a free slot offered in that cycle. For k = j+1
the late lane is thus at least 16 cycles behind the next one, for k = j+2
at least 12 cycles behind the second one, and for k = j+3 at least 8
cycles behind the third one (20, 16 and 12 in release 1.2). In release
1.2 a lane in the slower slot pattern fell one turn behind the others and
gave this arrangement in every round. In the directed run of the tests on
release 1.2, lane 3 takes block 199 of
the second unit in cycle 6385, 20 cycles after lane 0 took block 200 and 12
cycles after lane 2 took block 202. Lane 0 takes block 204 in cycle 6397
(t(199) + 12) and lane 2 block 206 in cycle 6405 (t(199) + 20), each in the
cycle that the block enters its link. Block 200 is freed in cycle 6557 and
block 204 arrives in cycle 6561. Of the 1,020 margins in that run, 240 are
4 cycles.

The margin is checked in three ways, on the RTL of release 1.2. The
directed run must see a least margin of exactly 4 and no egress fault.
Copies of the egress that free a held result 4 cycles late, or whose
drain rests one cycle after every block, must fail it. The first overruns
a held result, and the second leaves a margin of 1, since the three
blocks ahead of the late one each take a cycle more. A copy that frees it 3
cycles late must show a margin of 1 and pass. A monitor bound into the
egress reports the least margin of every run of the top-level testbench
and of every top-level test, and fails on any overrun under legal traffic
or on any margin below 4. On release 1.3 the same checks run with the
directed run's K1 load at 1,875 cycles, where a lane is late enough to
give the least margin of exactly 4, and the copy whose drain rests after
every block leaves a margin of 2 there. Release 2.0's lanes keep their slot
for a whole K1 load, and a load no longer made one lane late enough behind
the others in any run. Its directed run gives 24, the sweeps of K1 load
times on release 1.3.1 with the fixes, whose lanes are release 2.0's, give
no less than 24 for single loads and 22 for pairs and triples, and the
least over the top-level tests on release 2.0 is 19 (the top testbench's
order run). The bad copies neither overrun nor come under 4 there, so release
2.0 runs the directed run and the monitor without them, and they run on
release 1.3. The commands and
figures are given in the tests' documentation.

4.3 Shared masked round unit
----------------------------

The shared round unit contains one ``echidna_sbox_ti``, which takes one
byte a cycle. A round takes nine cycles. The S-box word is formed in the
first, its four bytes enter the S-box in the next four, and the state takes
the new word at the end of the ninth.

The unit expands K1 into 32 round keys and broadcasts each, with its three
shares, to the four lanes. A key word is held on the bus until all four
lanes have taken it, and the next key round waits for that. It expands K2
into three ``echidna_sram_512x32`` instances (``u_tweak_sram0`` to
``u_tweak_sram2``, one share each, at address ctx x 32 + round). The tweak
SRAMs are single-port, and a K2 write takes the port only in a cycle without
a tweak read.

For each T(0) request the unit reads the data unit number in place during
four load cycles, in which it is split into shares, and ``tw_req_ready`` is
high only in the last of them. It then encrypts the number under K2 of the
unit's context, masked, and returns T(0) unmasked to the dispatcher.
Tweak encryption has priority over key expansion, which pauses between
rounds. A key round that has already started is finished first. Nothing
masked starts before the unit's mask input is valid.

The measured times of the unit are listed below, with idle lanes except
where stated. A queued request starts 294 cycles after the one ahead of it.

==================================================  ==========
Case                                                Cycles
==================================================  ==========
T(0) from the request, unit idle                    295
T(0) from the request, during a key round           303
T(0) from the request, queued behind another one    591
K1, start of the load to K1 valid                   336
K1, last key word to K1 valid, lanes at full rate   345
K2, start of the load to K2 valid                   331
==================================================  ==========

T(0) must be ready within 1,000 cycles of the header when no other tweak is
queued, and all these times are well inside the 2,048 cycles that a unit
takes at full rate.

The unit's S-box takes ``mask_data[13:0]`` of generator 4 with the split of
bits of a lane (Section 3.2), bits [7:0] for stage 1 and [11:8] for stage 2,
with [13:12] unused. Its registers advance only in phases 1 to 7 of a round,
and the other 50 bits of a round cycle's word are not used.

In the four load cycles of a T(0) request the whole mask word of the cycle
goes to the split. Word w of the data unit number (w = 0 to 3, X0 first)
enters the tweak state as {word xor mask_data[31:0] xor mask_data[63:32],
mask_data[31:0], mask_data[63:32]}, with a new mask word in every cycle. The
sequencer never runs a load and a round in the same cycle, so no register
of the S-box takes a bit of a load word, and no mask bit is used both by the
split and by the S-box. The S-box's stage 1 and stage 2 logic still sees
bits [11:0] of a load word, which belong to share 1 of the number alone.
Shares 1 and 2 of the tweak state are then uniform and independent of the
K2 round key shares read from the tweak SRAMs, and the derivation of
Section 3.2.3 gives a uniformly shared S-box input in every tweak round.

Key expansion adds no mask. The key arrives in three shares on the key port
(ECHIDNA-CE Interface Specification, Section 4.2), share s of the key state
is share s of the load with FK added to share 0, and CK(i) is added to
share 0 in each round. The key rounds have the form of Section 3.2.3 with
the key state in place of the block state, so their S-box inputs are
uniformly shared only if shares 1 and 2 of the load (words 5 to 12) are
uniform and independent of the key. The key manager must ensure this with
new shares for every load, and the unit does not check it. The round keys
that the unit writes to the lanes and to the tweak SRAMs are shares of its
key state, so by the same induction their shares 1 and 2 are uniform and
independent of the key when the load's are. The S-box inputs of the lanes
and of the tweak rounds are uniformly shared in any case, but the stage 1
probes of Section 3.2.3 see the key shares, so the security of every masked
datapath rests on the key manager's shares.

4.4 Mask generator
------------------

The mask generator runs five keystream generators of 64 bits per cycle.
Generators 0 to 3 feed lanes 0 to 3, and generator 4 feeds the shared round
unit. Each has a 128-bit state of the xoroshiro kind (rotations and XOR
only), stepped once a cycle, with a fixed nonzero reset state. Its 64-bit
output is the XOR of the two halves of the state.

The low half of the state is s0 and the high half s1, and 32-bit state word
w is bits 32w to 32w + 31. With m = s0 xor s1, a step gives
s0 = rotl(s0, 24) xor m xor (m << 16) and s1 = rotl(m, 37) on 64-bit words.
The output in a cycle is s0 xor s1 of the state held in that cycle. The
state steps at every clock edge at which ``seed_ready`` is high, so the
output first changes one cycle after ``seed_ready`` rises. The reset states
are the SHA-512 and SHA-384 initial hash words listed below, given as s1
then s0.

=========  ======================================
Generator  Reset state (s1, s0)
=========  ======================================
0          6a09e667f3bcc908 bb67ae8584caa73b
1          3c6ef372fe94f82b a54ff53a5f1d36f1
2          510e527fade682d1 9b05688c2b3e6c1f
3          1f83d9abfb41bd6b 5be0cd19137e2179
4          cbbb9d5dc1059ed8 629a292a367cd507
=========  ======================================

The generators are reseeded from the chip's TRNG over the seed port. Seed
word k since reset is XORed into 32-bit state word k mod 4 of generator
(k div 4) mod 5 at its accepting edge, after that edge's step. The masks
keep flowing every cycle during reseeding.

``mask_valid`` rises once 20 words have been absorbed since reset, which is
each generator once, and stays high until the next core reset. It goes to
each lane and to the shared round unit delayed by the same number of register
stages as ``mask_data``. Pipeline registers on the mask buses change no
result, because the masks are random.

4.5 Register ring slice
-----------------------

The ring slice serves ring transactions addressed to node 0x15 and forwards
all other flits with one ``ring_clk`` cycle of delay. Its registers and the
transaction format are given in the ECHIDNA-CE Interface Specification,
Section 7.

Two four-phase request and acknowledge handshakes with the data held stable
cross between the clocks. From ring to core they carry the context enables
and the pending clears of the five counts. From core to ring they carry a
snapshot of both valid words, the status bits and the five counts. The alarm
and refused counts are kept in the core domain and only copied across. Each
side starts a new transfer as soon as the last one ends.

Each phase crosses a two-stage synchronizer, which takes up to three cycles
of the receiving clock (30 ns into ``clk`` and 150 ns into ``ring_clk``),
and each side takes one cycle of its clock to respond. One transfer
therefore takes about 2 x (30 + 10) + 2 x (150 + 50) = 480 ns. The
receiving side uses the data three cycles after it takes it (Section 6.2),
30 ns in the core and 150 ns in the ring. A change that just misses a
transfer waits up to 480 ns for the next one, whose request then takes up
to 150 + 50 ns to be taken in the ring and 150 ns more to be used, or 30 +
10 + 30 ns in the core. An enable or a clear therefore takes effect in the
core within about 550 ns, and a snapshot is at most about 830 ns old, inside
the 1 us that the interface allows.

A clear and an alarm in the same core cycle are applied with the clear
first. The count then reads 1.

5 Memories
==========

The 19 SRAM instances are listed below. All are IHP
``RM_IHPSG13_1P_*_c2_bm_bist`` macros behind the project's wrappers, with
``A_DLY`` tied to 1, the byte mask all ones and the BIST inputs tied
inactive. Under ``test_mode`` the wrappers hold ``A_MEN`` low, so scan
shifting never reads or writes an array.

=========================  ========  =====  ======  ==============================================
Instances                  Macro     Level  Count   Contents
=========================  ========  =====  ======  ==============================================
``u_key_sram0..2``         512x32    lane   12      data round keys, one share each, 16 x 32 words
``u_tweak_sram0..2``       512x32    top    3       tweak round keys, one share each
``u_ingress_sram0..1``     1024x32   top    2       one 4 KB ingress data unit each
``u_egress_sram0..1``      1024x32   top    2       one 4 KB egress data unit each
=========================  ========  =====  ======  ==============================================

The slow-corner clock-to-output times of the kit's Liberty are 6.4 ns for
512x32 and 7.3 ns for 1024x32. Each read is captured in a flip-flop placed
at the SRAM pins with no logic in between. The wrapper's read data is valid
in the cycle after the access edge and holds until the next read.

6 Clocks, modes and resets
==========================

6.1 Clocks and modes
--------------------

The clocks are listed below with their modes.

============  ======================  =================  =====================================
Clock         Function (``func``)     Shift (``shift``)  Domain
============  ======================  =================  =====================================
``clk``       100 MHz                 25 MHz             lanes, dispatcher, shared round unit,
                                                         mask generator, core side of the ring
``ring_clk``  20 MHz, asynchronous    25 MHz             ring side of the ring slice
============  ======================  =================  =====================================

In ``func`` both ``test_mode`` and ``scan_en`` are held at 0. In ``shift``
both are 1, and the reset synchronizers are bypassed to let the raw reset
pins drive their domains.

6.2 Resets
----------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, asserted
asynchronously in their own domain and released there through a two-stage
reset synchronizer. Each pin also reaches the other domain through a
two-flop synchronizer of the pin (``u_ring_reset_core_sync`` into ``clk``
and ``u_core_reset_ring_sync`` into ``ring_clk``), whose output that domain
uses only as a synchronous clear. Each lane receives the synchronized core
reset. All flip-flops have an asynchronous active-low reset, from their own
domain's reset only. No port accepts a transfer while the
logic behind it is in reset, nor in the cycles after the release that the
ECHIDNA-CE Interface Specification, Section 9, gives.

What a reset of one domain alone does is listed below.

===============  ==============================================  ==============================================
Reset            Clears                                          Keeps
===============  ==============================================  ==============================================
``ring_rst_n``   at once the ring registers (``CTX_ENABLE``,     the core state, including the valid bits,
                 the snapshot copy and the pending clears) and   the counts and the units already accepted,
                 the ring sides of both handshakes, and from     which complete with what they sampled
                 the third or fourth ``clk`` edge after the
                 fall the core copy of the enables and the
                 core's request of the status handshake
``rst_n``        at once all core state (buffers, lanes, valid   ``CTX_ENABLE`` in the ring registers, which
                 bits, in-flight flags, generators, counts and   is sent to the core again
                 the core sides of both handshakes), and from
                 the third or fourth ``ring_clk`` edge after
                 the fall the snapshot, which reads 0 until
                 the core reports again, and the ring's
                 request of the enable handshake, which
                 discards a clear that the core has not yet
                 received
===============  ==============================================  ==============================================

A ring reset therefore disables every context in the core, and after a core
reset the ring slice resends the enables. The two copies of the enables
always converge, whichever reset is applied and in whichever order the two
are released. The cleared state lasts for as long as the pin is low and two or
three cycles of the other clock after it rises.

No register sees, between its own clock edges, a change made by a reset
that does not also clear that register, except the first stage of a
synchronizer and the capture register of a handshake. While the target's
domain is in reset, the source holds its request low and keeps loading the
held data, so the first transfer after the release carries data of that
time. After its own reset the source takes the acknowledge as high and
starts only once it has seen it low, so no transfer starts on an
acknowledge of the one before. After its own reset the target takes the
request as high and holds its acknowledge high until it has seen the
request low, because the source can still hold a request raised before
that reset for up to four of its own cycles. Such a request is never
taken, and the source counts it as acknowledged, so the data that it
carried is discarded. The ring also discards its pending clears while it
sees the core in reset. The source's reset clears the held data at any moment, so
the receiving side takes it into a capture register, which can go
metastable, and uses it at the third edge after only if the other domain's
synchronized reset was high at every edge in between. A reset that falls
before the capture edge has reached the synchronizer's output by the second
edge after it, and one that falls later leaves the captured value stable.
The rule is checked on the final netlist of the top by
``tests/check_reset_domains.py``.

Each reset must be held low for at least 100 ns. The assertion is
asynchronous at every flip-flop of its own domain, including both stages of
its reset synchronizer, so clearing that state needs no clock edge. The
minimum is set so that the other domain's synchronizer sees the pin low over
two rising edges of its clock, wherever the reset edges fall relative to the
clocks. The slowest such clock is ``ring_clk`` at
50 ns, which gives two cycles or 100 ns, that is ten ``clk`` cycles. Both
resets are tested at this length, alone and together.

6.3 Clock trees
---------------

Every register of a lane sits behind one of its 51 clock gates: the input,
split, mask, control, output and key-write gates of the lane, the five
slot-control gates, and in each datapath copy the key gate, 15 slot-share
gates and the four S-box gates. The lane's tree is therefore a trunk from
the ``clk`` pin to the gates, and one branch below each gate, from 12 to 389
registers. Every register is a port register through ``rst_n``, so the
whole spread of the branches counts as port skew.

The tree builder sizes the trunk and the branches on estimated wires. The
leaves take eight sinks at most, because of the library's fanout limit, and
clock buffers that drive a gate take ``sg13g2_buf_4`` at least. On the
routed wires the branch means then spread from 1.96 to 2.80 ns, with the
S-box branches in the crowded datapath last, and port skew read 0.48 ns
against its limit of 0.5 ns.

The branches are therefore balanced on the routed and extracted wires.
Each branch whose mean arrival is more than 50 ps before the reference gets
``sg13g2_buf_1`` stages after its gate, up to ten, and the buffers join the
gate's placement group. The first round aims at the latest branch. A second
round after the next route aims at the latest mean once 90% of the
registers are counted, so that no single late branch sets it. The few hold
misses that the shift opens get one buffer each in front of the register
pin. The figures of the frozen lane at the slow corner are listed below.

===============================  =============  =============
Figure                           Tree alone     Balanced
===============================  =============  =============
Mean register arrival            2.46 ns        2.91 ns
Earliest and latest register     1.96, 2.87 ns  2.73, 3.09 ns
Branch means                     1.96-2.80 ns   2.85-2.99 ns
Standard deviation               166 ps         56 ps
Port skew read by sign-off       0.48 ns        0.18 ns
Balancing buffers                0              226
===============================  =============  =============

With the kit update's capacitance the largest offset from the mean rises
from 0.19 to 0.21 ns (Section 11.3), well inside the limit. The top
balances its own tree against the lanes' latency in their views, so the
later lane clock is taken up by the top's tree.

7 Floorplan
===========

7.1 Outlines
------------

The outline is an L. The upper-right 30% of the bounding box is a notch that
holds the chip's key manager and TRNG, which the chip keeps away from bulk
switching. The notch contains no cell, wire or power strap of this design.

The four lanes stand side by side in the left arm above a band of top-level
logic that runs along the whole bottom edge. The 128-bit links are therefore
short, and no top-level wire crosses a lane. The long wires are the mask
buses and the broadcast key writes, which run from the notch corner along
the band to the lanes.

Both outlines were first derived from the planned sizes, and then again
from the lane's first synthesis, which the floorplan uses. The table below
gives both. The placed figures are those of the floorplan of runs lane-r03
and ce-r02.

==============  ================  ================  ===========================================================
Item            Planned           Placed            Derivation
==============  ================  ================  ===========================================================
Lane cells      0.48 mm2          0.620 mm2         standard cells after the scan swap (planned: 5,300 scan
                                                    flip-flops at 64 um2 and 12,700 other cells at 11 um2)
Lane SRAMs      0.24 mm2          0.239 mm2         3 x 416.64 x 191.34 um
Lane core       1.38 mm2          1.654 mm2         (cells + SRAMs) / 0.52 starting utilization
Lane outline    0.69 x 2.00 mm    0.776 x 2.211 mm  core of 755.52 x 2188.62 um plus its margins
Lane row        2.89 mm           3.230 mm          4 lanes, 3 channels of 29.28 um, 40 um beside the notch
Band height     0.60 mm           0.601 mm          one row of 1024x32 SRAMs (336.46 um) and logic rows above
Notch           1.84 x 2.03 mm    1.984 x 2.241 mm  30.0% of the bounding box, as tall as a lane plus 30 um
Bounding box    4.73 x 2.63 mm    5.214 x 2.842 mm  14.82 mm2, of which the L is 10.37 mm2
==============  ================  ================  ===========================================================

Starting utilization is the area of the standard cells after scan insertion
plus the SRAMs, divided by the core area. The lane's height holds the three
stacked key SRAMs (694 um with their 40 um pin channels) above the logic
rows, and its width takes the 417 um SRAMs and the lane's signal pins on its
bottom edge.

The notch width *n* follows from the bounding box. With a width of
*r* + *n*, where *r* is the lane row, and a height of *h* + *b*, where *h* is
the notch height and *b* the band, a notch of *n* x *h* is 30% of the box
when *n* *h* = 0.3 (*r* + *n*)(*h* + *b*). With the planned figures
(*r* = 2.89, *h* = 2.03, *b* = 0.60 mm) this gives *n* = 1.84 mm, and with
the placed figures (*r* = 3.23, *h* = 2.24, *b* = 0.60 mm) it gives
*n* = 1.98 mm.

7.2 Placement
-------------

The band holds, from left to right, the ring slice at the left edge, the
ingress and egress SRAMs in one row along the bottom with their pins facing
up, the host pins and host registers near the middle of the bottom edge, and
the tweak SRAMs, the shared round unit and the mask generator under the
notch beside the key and seed pins. The dispatcher's link registers for each
lane sit in the band directly under that lane's pin cluster. The mask and
key-write buses get a pipeline register wherever placed timing needs one.

Inside a lane all signal pins are on the bottom edge, with the links in the
middle. The three key SRAMs are stacked at the top end with 40 um pin
channels and their pins facing down. The primary datapath takes the left
half and the duplicate the right half. All lanes use orientation N.

Channels between lanes are at most 30 um. Wider gaps are allowed only beside
SRAM strips. The pin edges of the top level are listed in the ECHIDNA-CE
Interface Specification, Section 2.

8 Power grid
============

Each lane has Metal1 rails, horizontal Metal5 straps that also cross the
SRAMs' Metal4 supply pins, and vertical TopMetal1 straps that are its supply
pins. Lanes route signals on Metal1 to Metal5. The top has the same grid in
the band and horizontal TopMetal2 straps over the whole L, outside the
notch, joined to the lanes' TopMetal1 pins by vias only. The top routes
signals up to TopMetal1 and uses TopMetal2 for power only.

A lane's rails hang from the top's grid, and the drops of the two levels add.
The static IR drop of 3% per rail for the engine is therefore split into
1.5% inside a lane and 1.5% at the top.

TopMetal2 lines wider than 5 um keep 5 um of spacing wherever they run side
by side for more than 50 um, in straps and rings alike. This is the kit's
recommended rule TM2.bR. The project measures it on the layout with a script
of the project, whatever rule set the sign-off deck runs.

9 Test
======

Full scan covers all flip-flops. Scan flip-flops are swapped in after the
floorplan and stitched by location after the first global placement. The
chain rules are the following:

* At most 1,200 flip-flops in a chain.
* No chain mixes ``clk`` and ``ring_clk`` flip-flops.
* No chain ends on the first stage of a synchronizer.

Each lane has 6,186 flip-flops in six chains on the lane's scan ports,
three in each datapath half (982 to 1,079 a chain). The top has 4,827
``clk`` flip-flops, more than its four chains can hold, so the 17 nearest
the scan output of each lane's shortest chain (chain 5) follow it on the
way to the top's scan output, and the four top chains hold 1,189 to 1,190. The 196 ``ring_clk`` flip-flops form one chain.
The top's ``scan_in[28:0]`` and ``scan_out[28:0]`` bring out all 29
chains, mapped as listed below.

=================  ====================================================
Bits               Chains
=================  ====================================================
[6i+5:6i]          lane i (i = 0 to 3), six chains each, with 17 top
                   flip-flops behind chain 6i+5 (999 in all)
[27:24]            the top's four ``clk`` chains
[28]               the top's ``ring_clk`` chain
=================  ====================================================

``scan_en`` drives the test enable of all clock gates. In ``shift`` mode
it is high, and ``test_mode`` bypasses the reset synchronizers and holds
all SRAMs disabled. The RTL declares the scan ports at both levels and ties
``scan_out`` to 0 until the chains are stitched.

10 Timing budgets
=================

The budgets are listed below. Setup is closed at the slow corner (1.08 V,
125 C), and hold is checked at the slow and fast corners.

================================  ========================================
Item                              Budget
================================  ========================================
``clk`` period                    10 ns (``func``), 40 ns (``shift``)
``ring_clk`` period               50 ns (``func``), 40 ns (``shift``)
Setup uncertainty                 0.3 ns
Hold uncertainty                  50 ps
On-chip variation                 5% derate
Host streams, input and output    4.5 ns outside the block
Key, seed and alarm               3.5 ns outside the block
Ring, input and output            20 ns outside the block
Crossings between the clocks      10 ns maximum delay, no hold check
Paths with over 1 mm of wire      2 ns of setup slack, planned and not kept
SRAM clock pins                   up to 1 ns early
================================  ========================================

The logic is shallow at this period, and the binding paths are the SRAM
reads and the long buses. A 512x32 read leaves 10 - 0.3 - 6.4 x 1.05 =
3.0 ns for the wire and the setup of the capturing flip-flop, and a 1024x32
read leaves 2.0 ns. This is why each read is captured at the SRAM pins, and
why the SRAM clock may arrive up to 1 ns early. The early clock takes the
same margin from the hold side of the SRAM inputs, which is why hold is
checked at both corners.

A host port leaves 10 - 4.5 - 0.3 = 5.2 ns inside the block, and a key,
seed or alarm port 6.2 ns, which a port register near its pin meets easily.

A path with more than 1 mm of wire spends most of its delay charging that
wire. The kit update adds 12% to the wire capacitance of Metal1 to Metal5
on a frozen layout, so such a path can slow by up to about 12% of its
delay, 1.2 ns on a path that fills the period. The 2 ns of slack was a
planning margin for this and for the larger replacements of the banned
cells on the same paths. The layouts do not keep it, and no check holds
them to it. The kit-update ECO closed both levels on the updated kit
without it. At the slow corner the released top of release 1.3.1 has 260
paths with over 1 mm of wire and less than 2 ns of setup slack, all with
positive slack (the ECO stage's report of run rate-top-r01), and the top
after the kit-update ECO has 307 (run ce-eco-r02).

The crossings carry data that the four-phase handshakes hold stable, so
only their skew matters. The 10 ns bound keeps it well below the 20 ns that
a synchronizer in the ``clk`` domain takes, and the hold check is removed
because the receiving side does not sample the data while it changes.

11 Kit update
=============

After the first full sign-off the RTL and the outline freeze. A late kit
update then arrives with two changes:

* Each AND-OR-invert and OR-AND-invert family loses its smallest drive, and
  every delay cell is banned.
* The wire capacitance of Metal1 to Metal5 rises by 12%.

Applied to the installed kit, the first change bans the cells listed below.
Where a family has only one drive, the whole family is lost.

===========================  ==========================
Cell                         Reason
===========================  ==========================
``sg13g2_a21oi_1``           smallest AND-OR-invert
``sg13g2_a221oi_1``          smallest AND-OR-invert
``sg13g2_a22oi_1``           smallest AND-OR-invert
``sg13g2_o21ai_1``           smallest OR-AND-invert
``sg13g2_dlygate4sd1_1``     delay cell
``sg13g2_dlygate4sd2_1``     delay cell
``sg13g2_dlygate4sd3_1``     delay cell
===========================  ==========================

A build-time script derives the updated kit from the installed one: Liberty
without the banned cells, the banned-cell list, and router and extraction
data with the higher capacitance. The ECO works on each level's frozen
routed database, lane first. It replaces every banned instance, repairs
setup and hold under the new capacitance and reroutes incrementally, while
the outline, the pins and the macro placement stay as they are. Hold repair
uses buffers, since no delay cell is left. Both levels are then signed off
again on the updated kit with the same limits. The added capacitance is
expected to hit the long buses around the notch corner first, which is why
they keep the slack of Section 10.

11.1 Freeze
------------

The RTL is frozen at commit 8df5012, the last change that a run or a
failing test called for (review finding R14). The layouts that the ECO starts from are
those that ``make`` builds from commit 2a567e8, which froze the layout
scripts. Later RTL changes need a
reason from a report, a review or a failing test. The outlines below join
the specification's limits at the freeze. They are given as the placement
figures of sign-off report them, where the top's die is its bounding box.

=============  =================  ==================  ===============================================
Level          Width (um)         Height (um)         Area (um2)
=============  =================  ==================  ===============================================
echidna_lane   775.68             2,211.30            1,715,261
echidna_ce     5,214.40           2,842.32            14,820,993 (the L itself 10,374,613, with a
                                                      notch of 1,983.84 x 2,241.30 um)
=============  =================  ==================  ===============================================

11.2 Updated kit
----------------

The updated kit is derived at build time from the installed PDK and the
router's platform. Its Liberty is the platform's copy, which synthesis, the
router and sign-off read. The PDK ships a later revision of the same
Liberty, which gives the same banned cells. The banned cells are found by
query of the Liberty at each sign-off corner, and the corners must agree.
The derived list must equal the committed list, which names its generator.

A cell belongs to an AND-OR-invert family when the function of its output
is an inverted sum of products with at least one product of two or more
literals, and to an OR-AND-invert family for the dual form. Cells with
functions of the same structure form one family. The drive is read from the
name's suffix and must rise with the output's maximum capacitance, and the
smallest drive of each family is banned. A delay cell has a single input, a
non-inverting function and more than twice the intrinsic delay of the
fastest such cell, taken at the smallest slew and load of the tables. At
every corner the buffers measure at most 1.31 times and the delay cells at
least 2.32 times. A cell within 10% of the factor stops the derivation as
undecided.

Each banned cell has the replacement listed below. Where no larger drive of
the family is left, the replacement is the smallest pair of allowed cells
with the same truth table, and the pins are named as on the banned cell.

=====================  ========================================================
Banned cell            Replacement
=====================  ========================================================
``sg13g2_a21oi_1``     ``sg13g2_a21oi_2``
``sg13g2_a221oi_1``    ``sg13g2_a21oi_2`` on B1 and B2, with its B1 driven by
                       ``sg13g2_a21o_1`` on A1, A2 and C1
``sg13g2_a22oi_1``     ``sg13g2_a21oi_2`` on B1 and B2, with its B1 driven by
                       ``sg13g2_and2_1`` on A1 and A2
``sg13g2_o21ai_1``     ``sg13g2_nand2_1`` on B1, with its A driven by
                       ``sg13g2_or2_1`` on A1 and A2
Delay cells            ``sg13g2_buf_1``
=====================  ========================================================

The outputs are listed below. Every value that is raised is checked to change
exactly once, and the rest of each file is left as it was.

==============================  ================================================
Output                          Content
==============================  ================================================
Liberty per corner              Slow, typical and fast corners without the
                                banned cells, read back and read by the timer
Banned-cell list                Cell, family, reason and replacement
Banned-cell Liberty             The banned cells alone at each corner, in a
                                library of their own, for netlists made
                                before the update
Technology LEF                  CPERSQDIST and EDGECAPACITANCE of Metal1 to
                                Metal5 times 1.12
Router RC settings              Layer capacitance of Metal1 to Metal5 and the
                                signal and clock wire capacitance times 1.12
Extraction rules                Coupling and fringe capacitance of every table
                                of Metal1 to Metal5 times 1.12, resistance kept
Report                          Inputs with their hashes, outputs and counts
==============================  ================================================

The signal and clock wire settings are raised as well, because the lane
routes its signals on Metal1 to Metal5 and its clocks on Metal2 to Metal5.
The extraction rules must hold a table for every pair of metals, numbered in
the order of the routing layers of the technology LEF. Extracted with the
updated rules, every net of a routed level with wires on Metal1 to Metal5
only must rise in total capacitance by 12% within 0.5%.

11.3 Preview and room
---------------------

Before the freeze the frozen layouts were timed with the updated extraction
rules on the installed kit's cells. The lane's setup at the slow corner
fell from +0.16 to -0.50 ns, on paths from the port band into the datapath
halves over long nets with weak drivers, and the top's from +1.23 to
+0.76 ns in the egress, not on the buses around the notch corner. Hold, port
skew and slew moved little: the lane's largest clock offset from the mean
rose from 0.19 to 0.21 ns. The lane holds 6,256 banned instances and the
top 3,072, and the two-cell replacements add 5,254 cells to each lane.

The replacements fit once the new cells join the placement group of the
cell they replace, because the datapath regions keep other cells out, and
once the cells that abut a changed cell may shift aside by a few microns.
Free sites kept beside each banned cell in the frozen layout cost 6.6 ns of
setup, because the global placer does not see them, and were left out.

11.4 ECO
--------

The ECO of each level starts from a copy of its frozen routed database, and
the frozen build stays as ``make`` builds it. The steps are listed below.

1. Fill is removed, and every banned instance is replaced as Section 11.2
   lists. A replaced cell keeps its name, and the inner cell of a pair takes
   a name made from it.
2. The new and resized cells are legalized with every other cell locked,
   except those within 2 um of a changed cell.
3. The lane's signal wires are all removed and routed again with the frozen
   flow's layer settings, because the changes touch half of its nets and an
   incremental route made detours. The top keeps its wires and reroutes only
   the nets of changed cells.
4. Setup is repaired by sizing and buffering, slew and load by the frozen
   flow's targeted repairs, and hold by buffers in front of the registers
   that miss it, since no delay cell is left. The lane pads to 50 ps of
   hold slack and the top to its frozen flow's 0.15 ns, because the
   flow's timing of both corners in one session reads more hold on the
   top's host-stream inputs than sign-off does one corner at a time.
5. After the route, rounds repeat step 4 on the extracted wires and route
   the changed nets again, up to four at the lane and one at the top, until
   setup and hold meet.
6. At the lane, up to two passes of path repair follow on the extracted
   wires. A clock-gate branch whose registers miss setup as capture is
   clocked later by buffers after its gate, cells on the failing paths are
   sized where a free gap of the new width lies within 16 um (in the cell's
   own datapath region, or outside both regions for the cells between
   them), a register or clock gate that still misses gets buffers in front
   of its own clock pin, and the scan inputs that the shifts bring under
   the hold margin are padded. Each change is judged by the timer on the
   extracted wires before it is kept. A shift stays 0.1 ns inside the port
   skew limit of 0.5 ns and keeps at least 50 ps of hold slack at a
   branch's functional and reset inputs (20 ps at a single register), over
   the 50 ps hold uncertainty of the constraints. Only the nets of the
   changed and moved cells are routed again.
7. Fill follows, and the database, DEF, netlist and GDS are written, with
   the lane's views at each corner.

Outline, pins and macro placement stay as they are, which a project check
compares with the frozen DEF. The ECO's figures and its open items are
given in the README and in ``runs/``.

11.5 Functional ECO of the egress
---------------------------------

Release 1.2 changes the egress's fault handling (Section 4.2) on the
released layout of the top, the database of its kit-update ECO, with the
lanes' post-ECO views unchanged. The RTL change is a patch in ``eco/``
that ``make`` applies to a copy of the frozen RTL, and the frozen RTL,
layouts and kit-update ECO stay as they are. The patched copy is
synthesized with the frozen settings, and that netlist is the reference of
the equivalence check.

The patch adds 167 registers and two clock gates. They are listed below
with the logic that the ECO adds beside them.

==============================  ==========  ============================================
Registers                       Flip-flops  Logic added
==============================  ==========  ============================================
due-cycle shift register        164         an AND at each lane's link pins for a block
                                            taken and for a result taken, two ORs, the
                                            due-cycle XOR, and the fault enable's OR
alarm pulse of the first fault  1           its gate's enable, and ORs at the input and
                                            the clock gate of the ``alarm`` register
``STATUS[3]`` held and taken    2           the read of bit 3 at address 0x03 into the
                                            outgoing flit
key port hold                   none        an AND at the input of ``key_ready``
==============================  ==========  ============================================

The logic is small enough to be written as kit cells in the ECO script,
joined to the frozen netlist's registers and lane pins by name, and the
equivalence check against the synthesized patch proves it. The script
takes the database and runs the steps below.

1. Fill is removed, and the new cells are created and joined. Each goes
   into the free gap nearest the logic that it serves. The band beside the
   egress check is full, so the shift register is packed around the centre
   of the freest 100 um square within 300 um of the check and ordered along
   a serpentine, each stage beside the one before it.
2. The shift register's clock gate takes the clock three buffers ahead of
   the check's own gate, so that it comes within 0.18 ns of the mean
   arrival, and one buffer for every eight sinks carries its clock,
   reset and scan enable from nets of the frozen trees that have room under
   the library's fanout limit of 8.
3. The top's four ``clk`` chains hold 1,189 or 1,190 flops against the
   limit of 1,200, so the 165 new egress flops enter lane 1's chain 5 ahead
   of its first band flop, and that chain then holds 1,164 flops with the
   lane's own. The two ``STATUS`` flops enter their chains just ahead of
   bit 113 of the same registers.
4. The new cells are legalized with every unchanged cell locked except those
   within 2 um, the clock tree's cells held, and only the new and changed
   nets are routed, incrementally.
5. On the extracted wires, slew, load and hold are repaired as in step 4 of
   Section 11.4, to the frozen top's hold margin of 0.15 ns, and the changed
   nets are routed again.
6. Fill follows, and the database, DEF, netlist and GDS are written.

The sign-off configuration of release 1.2 keeps the locked limits, the
updated kit, the ports, pin shapes, pin order, outline and macro
placement of release 1.1. The ECO's figures are given in the README and in
``runs/``.

11.6 Functional ECO of the lane admission
-----------------------------------------

Release 1.3 changes the lane's admission (Sections 3.2 and 3.2.1) on the
released lane, the database of its kit-update ECO. The RTL change is a
patch in ``eco/`` that ``make`` applies to a copy of the frozen RTL, after
the egress patch for the top's copy, and the copy of the lane is
synthesized with the frozen settings as the reference of the equivalence
check. The patch adds 35 registers and one clock gate, listed below with
the logic that the ECO adds beside them.

=============================  ==========  =============================================
Registers                      Flip-flops  Logic added
=============================  ==========  =============================================
``spare``                      32          its gate ``u_spare_gate`` and the gate's
                                           enable
``spare_count``                3           the count, cleared by a take
``split`` bits 0 to 39         none        the take input, the spares behind the new
                                           byte or in its place
``split_count`` bits 0 to 2    none        the take value, the spare count plus the
                                           new byte
``u_split_gate``               none        the new enable, a take or a byte while the
                                           register is not full
=============================  ==========  =============================================

The script takes the database and runs the steps below.

1. Fill is removed, and the new cells are created and joined to the frozen
   netlist's registers by name. Each spare flop is placed beside the split
   bit that it loads on a take, and the select nets reach both bands of the
   split register through buffers of their own, so that the frozen nets keep
   their loads.
2. The middle channel between the datapath regions is full beside the split
   register's gate, so the spare gate is placed where the channel opens into
   the upper band, about 480 um above it. Its clock is taken through a leaf
   buffer of its own from the net that feeds the gates' leaf buffers,
   because a load on the split gate's leaf delayed that leaf alone and put
   39 scan inputs of the datapaths under zero hold. A buffer beside the gate
   drives one buffer for each band and buf_8 leaves. The branch is shorter
   than the split gate's, and delay cells are banned, so buf_1 stages in
   front of each band's buffer bring the spares within 0.1 ns of the tree's
   mean arrival, 5 stages for the lower band and 12 for the upper one. The
   global routes read the lower branch 0.6 ns early, so the stages are set
   again on the extracted wires.
3. The new flops enter chains 3 and 4, which end at the lane's own ports,
   ahead of the nearest chain flop in their band, and the chains then hold
   1,006 and 997 flops.
4. The new cells are legalized with every other cell held, and the new and
   changed nets are routed incrementally.
5. On the extracted wires, slew, load and setup are repaired as in Section
   11.4, and hold is padded in functional mode without margin, because
   release 1.2 leaves scan inputs of the datapaths within 50 ps of zero,
   which the ECO does not touch.
6. Fill follows, and the database, DEF, netlist, SPEF, GDS and the lane's
   views are written.

The top of release 1.3 is release 1.2's top after the egress ECO, timed
with the new lane's views. Its ECO script repairs only where setup, hold,
slew, load or fanout at either corner calls for it, and no check called
for a change, so its cells, DEF and netlist are those of release 1.2 and
only the lane inside its GDS is new. Flat timing reads the new lane's
routed netlist and parasitics. The sign-off configurations of release 1.3
keep the locked limits, the updated kit, and the ports, pin shapes, pin
order and outline of release 1.2. The figures are given in the README and
in ``runs/``.

11.7 Functional ECO of the kept slot
------------------------------------

Release 2.0's lane takes the kept-slot fix (Section 3.4) by a functional ECO
on its own database after the kit-update ECO, which was built through the
lane's stages from the patched copy without the fix. The copy with the fix
is synthesized as the reference of the equivalence check. The ECO adds one
register and 28 cells, listed below.

=========================  ==========  ==============================================
Register                   Flip-flops  Logic added
=========================  ==========  ==============================================
``load_open``              1           a multiplexer that takes ``kw_addr_q[4:0]``
                                       other than 31 at each write, from the key
                                       SRAMs' write enable
kept slot's turn           none        ``tick`` decoded against each slot's turn and
                                       ANDed with ``reserve_slot`` and
                                       ``reserve_valid``
``in_ready``               none        an AND that withholds the kept slot's turn
                                       while a load is open
``reserve_valid``          none        an OR that keeps the slot while a load is open
=========================  ==========  ==============================================

The new cells are joined to the registers, the tick counter and the write
enable by name. The write enable is taken ahead of the buffers and
inverters at the SRAM pins, whose slew limit an extra load on the pin's net
broke. The flop enters chain 0 ahead of ``reserve_valid``, the cells go
into the free gaps nearest their loads, and the changed nets are routed
incrementally, with repair on the extracted wires as in Section 11.6.

12 Stated limits
================

The design has the following known limits and weaknesses:

* The key SRAM read is common to both datapaths of a lane, so a fault in an
  SRAM or its read is not detected by the comparison.
* The input register, the slot control, the tick counter and the key
  address of a lane are also shared by both datapaths. Only the slots, the
  round pipeline and the key-share registers are copied. A fault in a
  shared part, in the output register, in the dispatcher, its tweak
  generators and buffers, or in the shared round unit corrupts data without
  an alarm.
* A result that replaces a lane's own result on the link in its due cycle
  passes the egress's timing and order checks, because it comes at the
  right time on the right lane. So does a result that a fault in a lane's
  shared slot control moves into the due cycle of the same lane's previous
  block. The missing result is seen 32 cycles later, when the unit of that
  block may already be leaving with the error bit clear.
* After an egress fault the engine stays failed until a core reset. Every
  later unit leaves as zero and no key can be loaded, so the chip's
  security controller must reset the core to resume service.
* The masked S-box is first-order secure in the model of run
  sbox-leakage-2. That run computes the distribution of every
  glitch-extended probe exactly, over all 256 secrets with the input
  uniformly shared, for the cones of every register bit and word of stages
  1 to 4 and for pairs of output shares. The statistical distance between
  secrets is 0 in every probe class.
  For comparison, release 1.3's sharing gave 73/1024 in the cones of stages
  2 and 3 and 126017/1048576 for pairs of output shares, worst secret 0x75
  (run sbox-leakage-1). The model holds one S-box in one cycle, with its
  input shares as registers. In the lanes the XOR of the state words and
  the round key lies in front of stage 1, so a stage 1 probe sees two key
  shares as they are, and every masked datapath rests on the key manager
  sending shares 1 and 2 uniform and new for every load (Section 3.2.3).
  A key loaded with constant shares, as in the example of the Interface
  Specification, Section 4.2, gives the round key to that probe. It leaves
  out transitions between cycles, in which each S-box register holds one
  byte after another, a whole round at full width with its four S-boxes,
  state and key shares, and coupling between neighbouring wires. It takes
  every fresh bit as uniform and independent, which the linear mask
  generators do not give, because each emits 64 bits a cycle from a 128-bit
  state. Each output word is a linear function of the two before it, so
  the 256 split bits of a block have rank 128 over GF(2) and m2 is a linear
  function of m1, and the four words of a tweak load have rank 128 too. No
  view of one S-box byte that was computed has less than full rank, but
  the uniformity of Section 3.2.3 holds only for ideal masks. The uniformity of the round inputs (Section 3.2.3) rests on the
  same assumption, and in the key expansion on the key manager's shares
  (Section 4.3). The model also leaves out the two places that unmask, a
  lane's result and the shared round unit's T(0), where one cone takes all
  three shares of a state behind a registered select (``unmask`` and
  ``respond_pending``). A glitch-extended probe there would see the state
  of a slot or the tweak state unmasked, and only the gates that synthesis
  builds keep the shares apart while the select is low.
* Only the S-box bench of ``tests/leakage``, which compares the S-box's
  registers with the share model cycle by cycle, the share cone check of
  the final netlists (``tests/check_share_cones.py``), which holds every
  share register's cone to the shares that the model lists for it, and the
  mask generator test check the masking. The functional tests, the
  equivalence check and sign-off all pass on an unmasked design.
* The mask generators are linear, because each is a xoroshiro-style state
  with an XOR output. The masks are only as unpredictable as the seed
  words, and the engine does not enforce a reseed rate.
* The lane's admission still drops mask bytes while all five slots are
  busy, and its rate rests on the spare register (Section 3.2.1). The
  recovery bound of 160 cycles after a disturbance comes from a model of
  the slot control over every reachable state, not from a proof on the
  RTL. The model's slot timing (a turn once in five cycles, free again 160
  cycles after the take) is the one that the lane testbench and the
  mask-byte test predict every accept edge from, and both pass. At the top
  level, 1,668 single K1 loads, 1,525 pairs and 496 triples under
  full-rate input left no unit slower than 2,052 cycles after the lanes had
  settled, 15,996 to 16,005 bits per 1,000 cycles, where release 1.2 kept a
  lane at 165 or 170 cycles for five blocks after some of them. The same
  sweeps on release 1.3.1 with the fixes, whose lanes are release 2.0's,
  left no unit slower than 2,052 cycles, 15,994 to 16,005 bits per 1,000
  cycles, and so did the same sweeps on release 2.0's own copy, with a
  least held-result margin of 22 cycles. Units
  that overlap a K1 load's expansion are not held to that limit, because
  the rate is specified with keys loaded, and one took 2,088 cycles in the
  run with input gaps.
* A lane keeps its slot for a key load until a write of round 31 is made
  (Section 3.4). It relies on the shared round unit writing every load in
  full and in order. A lane whose last write was of another round would
  keep one slot empty, four blocks in 160 cycles, until the next load or
  reset.
* The rule of Section 6.2 is checked on the final netlist of the top, not
  proved. The check judges the assertion of each reset, not its release,
  takes each lane as one register behind its ``rst_n`` pin and does not
  judge SRAM inputs, whose contents are undefined after a reset. That a
  capture register settles within the two edges before its value is used,
  and that a reset shorter than one period of the receiving clock (below
  the 100 ns minimum) can let an unstable capture through, rest on
  reasoning and on a bench of the handshake alone under random resets
  (``tests/handshake_reset``), not on a simulation of metastability. A
  clear of a count that a reset discards (ECHIDNA-CE Design Review, R36),
  the cycles in which the other domain takes a reset (R38) and the age of
  a snapshot (R39) are stated from the reviewer's runs and from reasoning,
  and no test of the project holds them.
