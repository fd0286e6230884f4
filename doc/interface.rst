==================================
ECHIDNA-CE Interface Specification
==================================

1 Design
========

ECHIDNA-CE is seen from outside through six interfaces: the host input and
output streams, the key port from the chip's key manager, the seed port from
the TRNG, the alarm output, the register ring and the test ports. All are
synchronous to ``clk`` except the ring, which runs on ``ring_clk``. The
lane's ports are given in Section 11, because the lane is a hardened
partition with a testbench of its own.

A transfer is a handshake in a cycle in which valid and ready are both
high. A sender raises valid without waiting for ready, and holds valid and
its data stable from the cycle valid rises to the handshake. The engine's
outputs follow the same rule. Data carries no meaning in a cycle in
which its valid is low.

2 Top-level ports
=================

The top-level ports are listed below by interface, with the edge of the
outline that carries them and their timing budget. The budget is the part of
the period used outside the block, set as input delay on inputs and output
delay on outputs relative to the interface's clock. Each port is assumed to
be driven by ``sg13g2_buf_4`` and to see a load of 20 fF.

=====================  ============================================  ====  ==================  ===========
Interface              Ports                                         Pins  Edge                Budget
=====================  ============================================  ====  ==================  ===========
Core clock and reset   ``clk``, ``rst_n``                            2     bottom, middle      clock, reset
Host input             ``s_axis_*``                                  72    bottom              4.5 ns
Host output            ``m_axis_*``                                  73    bottom              4.5 ns
Key port               ``key_*``                                     40    notch bottom edge   3.5 ns
Seed port              ``seed_*``                                    34    notch left edge     3.5 ns
Alarm                  ``alarm``                                     1     notch left edge     3.5 ns
Ring                   ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,  36    left                20 ns
                       ``ring_out_*``
Test                   ``test_mode``, ``scan_en``, ``scan_in``,      60    left                shift mode
                       ``scan_out``
=====================  ============================================  ====  ==================  ===========

``rst_n`` and ``ring_rst_n`` are asynchronous. ``clk`` is 100 MHz and
``ring_clk`` is 20 MHz, asynchronous to ``clk``. Both are 25 MHz in scan
shift.

3 Host streams
==============

3.1 Ports
---------

The host ports are listed below. Both streams follow the AXI4-Stream rules.

=====================  ===  =====  ==============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==============================================
``s_axis_tvalid``      in   1      input beat valid
``s_axis_tready``      out  1      input beat accepted
``s_axis_tdata``       in   64     input bytes, byte k in [8k+7:8k]
``s_axis_tlast``       in   1      last beat of a data unit (beat 514)
``s_axis_tuser``       in   5      {dir, ctx[3:0]}, sampled at the first beat
``m_axis_tvalid``      out  1      output beat valid
``m_axis_tready``      in   1      output beat accepted
``m_axis_tdata``       out  64     output bytes, byte k in [8k+7:8k]
``m_axis_tlast``       out  1      last beat of a data unit (beat 512)
``m_axis_tuser``       out  6      {error, dir, ctx[3:0]}, constant in a unit
=====================  ===  =====  ==============================================

``dir`` is 0 to encrypt and 1 to decrypt, and ``ctx`` selects one of 16
contexts.

3.2 Data unit format
--------------------

An input data unit is 514 beats: two header beats, then 512 data beats with
the 4,096 data bytes. The header holds the 16-byte data unit number *i*, a
little-endian integer as IEEE Std 1619-2018, Section 5, uses it. A beat
carries its bytes in ascending order from the low end of ``tdata``.

Inside the engine a 128-bit block is a vector in big-endian byte order, with
byte 0 in bits [127:120] and byte 15 in bits [7:0]. For SM4 its words are
X0 = [127:96], X1 = [95:64], X2 = [63:32] and X3 = [31:0]. Block j of a unit
is data bytes 16j to 16j+15. The layout of an input unit is given below.

===========  =================  ==========================  ==========================
Beat         Name               ``tdata[8k+7:8k]`` holds    Vector bits
===========  =================  ==========================  ==========================
1            header beat 0      byte k of *i*               [127-8k:120-8k] of *i*
2            header beat 1      byte 8+k of *i*             [63-8k:56-8k] of *i*
2j+3         data beat 2j       byte k of block j           [127-8k:120-8k] of block j
2j+4         data beat 2j+1     byte 8+k of block j         [63-8k:56-8k] of block j
===========  =================  ==========================  ==========================

Here k runs from 0 to 7 and j from 0 to 255. Beats are counted from 1 in the
first column and from 0 in their names. Beat 514, the one with
``s_axis_tlast``, is data beat 511. The 16 header bytes, in order, are the
plaintext vector of the tweak encryption. Two examples of the
layout are given below.

===================================  =============================================
Beats                                Vector
===================================  =============================================
header 0x0000000000000102, then 0    *i* = 258, tweak input 0x02010000000000000000000000000000
data 0x7766554433221100,             block 0x00112233445566778899aabbccddeeff
then 0xffeeddccbbaa9988
===================================  =============================================

An output data unit is 512 beats in the same layout as the input's data
beats. Output beat b (b = 0 to 511) carries data bytes 8b to 8b+7, and
``m_axis_tlast`` is set on beat 511, the 512th.

3.3 Transform
-------------

SM4 is the cipher of the SM4 standard (GB/T 32907-2016), Section 7. The
tweak of block 0 is T(0) = SM4enc_K2(*i*), an encryption under the context's
K2 in either direction. Each block is then processed with K1 of its context
as listed below.

=========  ====================================================
Direction  Result
=========  ====================================================
dir = 0    C(j) = SM4enc_K1(P(j) xor T(j)) xor T(j)
dir = 1    P(j) = SM4dec_K1(C(j) xor T(j)) xor T(j)
=========  ====================================================

T(j+1) is T(j) multiplied by alpha. Viewed as bytes t[0] to t[15] of a
little-endian integer, where byte k of the vector is t[k], T(j) is shifted
left by one bit over 128 bits, and if bit 7 of t[15] was 1, t[0] is XORed
with 0x87. Two examples in vector form are given below.

=========================================  =========================================
T(j)                                       T(j+1)
=========================================  =========================================
0x80000000000000000000000000000000         0x00010000000000000000000000000000
0x00000000000000000000000000000080         0x87000000000000000000000000000000
=========================================  =========================================

3.4 Host input
--------------

``s_axis_tuser`` is sampled at the first header beat, and the ``tuser`` of
later beats is ignored. The ingress accepts at most one beat every two
cycles, and ``s_axis_tready`` may be low in any cycle. It is low in the
following cases:

* during and just after a core reset (Section 9),
* in the cycle after each accepted beat,
* for a first header beat while the ingress buffer that the unit would fill
  is still in use,
* for a first header beat until the shared round unit has taken the T(0)
  request of the previous unit.

At its first header beat a unit samples the core copy of its context's
enable and the valid bits of K1 and K2 once. The unit is processed only if
all three are set and its framing is right. Otherwise it is refused, and the
decision is carried with the unit to the egress. The unit counts as in
flight for its context from the cycle after the handshake of this beat up to
and including the cycle of the handshake of its last output beat. A waiting
key word of the context can therefore still be taken in the cycle after this
handshake, and again from the second cycle after the handshake of the last
output beat (Section 4.3).

A unit ends at the first beat with ``s_axis_tlast``, or at beat 514 if that
beat lacks ``s_axis_tlast``. A unit that ends early, or whose beat 514 lacks
``s_axis_tlast``, is refused. The beat after the end of a unit is the first
header beat of the next.

A unit that is neither refused at its first header beat nor ended at its
second makes its T(0) request at the second header beat. The shared round
unit takes a request in the last of four load cycles, which start as soon as
it is free, and the first header beat of the next unit can be accepted two
cycles after that. With no key expansion in progress the times are fixed, as
listed below.

* An idle round unit takes the request 6 cycles after the handshake of the
  second header beat, so the next first header beat can be accepted 8 cycles
  after that handshake.
* A request made while the round unit still encrypts the T(0) of an earlier
  unit is taken exactly 294 cycles after the earlier request. The next first
  header beat can then be accepted 302 cycles after the second header beat of
  the earlier unit.

A key round that has already started when a request arrives is finished
first and delays both. Only units that end early can make requests faster
than the round unit serves them, because a whole unit takes at least 1,028
cycles at the host input.

3.5 Host output
---------------

Units leave in the order of their first header beats. A unit is sent once
all its 256 blocks are in the egress buffer, at most one beat every two
cycles. ``m_axis_tvalid`` is low in the cycle after each handshake.
``m_axis_tuser`` repeats the unit's ``dir`` and ``ctx`` with the error bit.
The unit's time in flight (Section 3.4) ends with the handshake of its last
beat.

The error bit and the data of a unit are listed below.

============================  =====  ===============================================
Unit                          error  Data
============================  =====  ===============================================
processed, no block dropped   0      the transform of Section 3.3
processed, blocks dropped     1      each dropped block zero, the others right
refused                       1      all 512 beats zero
after an egress fault         1      all 512 beats zero
============================  =====  ===============================================

A dropped block is zero in the output and is not whitened, so no tweak
value ever leaves the engine.

Every lane result is due exactly 164 cycles after its lane took the block
(Section 11.3), and the egress takes a result only in its due cycle. It
holds every lane's ``out_ready`` high from the second cycle after a core
reset, so a result counts as arriving in each cycle in which its
``out_valid`` is high. An egress fault is seen in the cycle in which any of
the following happens:

* a result arrives in a cycle in which no result is due,
* a due result is missing, or the lanes whose results arrive differ from
  the lanes that took blocks 164 cycles before,
* a result arrives while the previous result of its lane is still held,
* a lane takes a block while 24 sets of lanes are waiting for results and
  none of them arrives in that cycle,
* the drain of the egress buffer finds its own position inconsistent.

A missing result is seen in its due cycle. Only a fault can cause any of
these. Under any legal input a lane's result arrives at least 4 cycles
after the previous result of that lane has been freed (ECHIDNA-CE Block
Specification, Section 4.2.1), so legal traffic never overruns a held
result. From the cycle after an egress fault until the next core reset,
every block that the egress writes is zero, and every unit whose first beat
is read from the egress buffer after the fault cycle leaves with all beats
zero and the error bit set, whatever its outcome would have been. A unit
whose first beat was read earlier is completed unchanged, so ``tuser`` and
the data stay consistent within it. The first beat is offered on ``m_axis``
at least six cycles after it is read, so a unit whose first beat is offered
no later than six cycles after the fault cycle is always completed
unchanged. All the
blocks of such a unit arrived in their due cycles before the fault, so an
extra result cannot make a unit leave with the error bit clear. A lane fault
that moves a result into another block's due cycle on the same lane is not
seen in time (ECHIDNA-CE Block Specification, Section 12).

After an egress fault the host input, the dispatch to the lanes and the
lanes' own alarms and counts go on as before, and every unit still leaves
in order, as zero. The drain of a unit no longer waits for its results. The
same egress fault also raises ``alarm`` (Section 6), sets ``STATUS[3]``
(Section 7.3) and holds the key port (Section 4.3).

4 Key port
==========

4.1 Ports
---------

The key port is listed below.

==============  ===  =====  ==================================================
Port            Dir  Width  Meaning
==============  ===  =====  ==================================================
``key_valid``   in   1      key word valid
``key_ready``   out  1      key word accepted (registered)
``key_data``    in   32     key word
``key_ctx``     in   4      context of the load, taken from the first word
``key_tweak``   in   1      0 loads K1 (data key), 1 loads K2 (tweak key)
``key_last``    in   1      set on word 12
==============  ===  =====  ==================================================

4.2 Word order
--------------

A load is 12 words carrying the key in three shares. The key is
share 0 xor share 1 xor share 2, and MK0 is bits [127:96] of a share. The
word order is given below with an example whose key is
0123456789abcdeffedcba9876543210, the key of the worked example of the SM4
standard, under which plaintext of the same value encrypts to
681edf34d206965e86b3e94f536e4246.

======  =====  ==========  ==========  ==================
Word    Share  Carries     Example     ``key_last``
======  =====  ==========  ==========  ==================
1       0      MK0         fedcba98    0
2       0      MK1         76543210    0
3       0      MK2         01234567    0
4       0      MK3         89abcdef    0
5-8     1      MK0-MK3     ffffffff    0
9-11    2      MK0-MK2     00000000    0
12      2      MK3         00000000    1
======  =====  ==========  ==========  ==================

``key_ctx`` and ``key_tweak`` are taken from the first word, and the key
manager must hold them for the whole load.

The example shows the word order only. Its shares 1 and 2 are constants,
and a load with constant shares gives away the key to a single probe on
the masked logic. For first-order security the key manager must send
shares 1 and 2 uniform, independent of the key and new for every load,
because the engine adds no mask to a key (ECHIDNA-CE Block Specification,
Sections 3.2.3 and 4.3).

4.3 Load rules
--------------

``key_ready`` is low in the following cases:

* during and just after a core reset (Section 9),
* before the mask generator is seeded (``STATUS[0]``),
* while the shared round unit still holds an earlier load, buffering or
  expanding it,
* in the cycle after each accepted word,
* for a word whose context is enabled, or has a unit in flight from an
  earlier header,
* from the second cycle after an egress fault (Section 3.5) until the next
  core reset.

After an egress fault the failed units leave before the lanes have
returned all their blocks, so no context can count as idle, and every load
waits for a core reset. A word accepted in the cycle after the fault is
safe, because up to the fault every unit left only after all its results
had arrived. A load whose word 12 was accepted by then is expanded and its
valid bit set as usual, since its context had no block in a lane.

``key_ready`` is computed for the word on offer. It rises only in the
cycle after ``key_valid`` has been seen high, so it is high at the earliest
in the second cycle in which a word is offered, and the port takes at most
one word every two cycles. The enable and in-flight state (Section 3.4) that
it reflects is that of the cycle before the one in which it is high.

The first accepted word of a load clears the valid bit of the key that it
loads. The bit is set when the whole expansion is written. For K1 that is
when every lane has written round key 31, and for K2 when the last tweak
round key is in the tweak SRAMs. K1 and K2 have separate valid bits for each
context, and a unit needs both. A core reset clears all 32 bits.

A load whose ``key_last`` comes before word 12 is discarded, and the next
word starts a new load. A load whose word 12 lacks ``key_last`` is also
discarded, and words are then dropped up to and including the next word
with ``key_last``. In both cases the key stays invalid. A core reset during
a load discards it, and the key manager must start again from word 1.

4.4 Load timing
---------------

The expansion of a load starts at the handshake of word 12. Its time is
counted from that handshake to the first cycle in which an accepted first
header beat sees the new valid bit set, and a header accepted one cycle
earlier sees it clear. The first word of the next load, for a context that
is disabled and has no unit in flight, is taken one cycle later if it has
been on offer since the end of the load.

The times are listed below. They hold when no T(0) request is served during
the expansion, because a tweak encryption has priority and the expansion
pauses until it ends.

==========  ======================================  ===============
Key         Lanes                                   Cycles
==========  ======================================  ===============
K1          idle                                    exactly 294
K1          streaming, at any rate up to full rate  at most 400
K2          idle or streaming                       exactly 291
==========  ======================================  ===============

A streaming lane writes a round key only in a read cycle that no block
needs, and keeps one slot empty from the first free turn after the load's
first write is buffered to its write of round 31 (Section 11.5), so the K1
time under traffic depends on the slot pattern of the lanes. K2 is expanded into the tweak SRAMs and does not wait for the lanes.

5 Seed port
===========

The seed port is listed below.

===============  ===  =====  ==================================================
Port             Dir  Width  Meaning
===============  ===  =====  ==================================================
``seed_valid``   in   1      seed word valid
``seed_ready``   out  1      seed word accepted (registered)
``seed_data``    in   32     seed word from the TRNG
===============  ===  =====  ==================================================

``seed_ready`` is low during and just after a core reset (Section 9) and
high at all other times, so a word can be accepted in every cycle. Seed
word k since the core reset (k = 0, 1, 2 and so on) is XORed into 32-bit
state word k mod 4 of mask generator (k div 4) mod 5 at its accepting edge.
After 20 words each generator has been seeded once, ``STATUS[0]`` reads 1
and the masked datapaths may start. Reseeding can go on at any rate for as
long as the core runs.

Until the first 20 words have arrived no key can be loaded, and because a
core reset clears all keys, all units until then are refused.

6 Alarm
=======

``alarm`` pulses high for one cycle for each block that a lane drops after
a mismatch of its two datapaths, and for each lane output overrun, which only
a fault can cause. It is the registered OR of the four lanes' alarms and
follows them by one cycle. The unit that held a dropped block leaves with
its error bit set. If two lanes raise their alarms in the same cycle,
``alarm`` pulses once, while the count of each lane (Section 7.3) rises.

The first egress fault after a core reset (Section 3.5) raises one more
pulse, two cycles after the fault cycle, and sets ``STATUS[3]``. Later
egress faults raise none until the next core reset. The egress pulse is not
counted in ``ALARM_COUNT0-3``, and where it meets a lane's alarm in the same
cycle, ``alarm`` pulses once.

7 Register ring
===============

7.1 Ports
---------

The ring ports are listed below. All except ``ring_rst_n`` are synchronous
to ``ring_clk``.

===================  ===  =====  ===============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===============================================
``ring_clk``         in   1      ring clock, 20 MHz
``ring_rst_n``       in   1      ring reset, active low, asynchronous
``ring_in_valid``    in   1      incoming flit valid
``ring_in_data``     in   16     incoming flit
``ring_out_valid``   out  1      outgoing flit valid
``ring_out_data``    out  16     outgoing flit
===================  ===  =====  ===============================================

7.2 Transactions
----------------

A transaction is two flits, a header and then a data flit. Valid flits
alternate between the header and the data position, and the first valid
flit after a ring reset is a header. Each flit leaves on ``ring_out`` one
``ring_clk`` cycle after it arrives, and ``ring_out_valid`` is
``ring_in_valid`` delayed by one cycle. Flits that arrive while
``ring_rst_n`` is low, in the cycle in which it rises or in the two cycles
after it, are dropped, so a ring master starts no transaction before the
third ``ring_clk`` cycle after the pin rises. The header
fields are listed below.

=======  ==================================================
Bits     Field
=======  ==================================================
[15]     write (1) or read (0)
[14]     response, set by the node that served the access
[13:8]   node id
[7:0]    register address
=======  ==================================================

The engine's node id is 0x15. A header with id 0x15 and response 0 is
served. Its outgoing header has the response bit set and is otherwise
unchanged. For a read the outgoing data flit carries the register value in
place of the incoming one. For a write the register is written with the
incoming data flit, which is forwarded unchanged. At an unimplemented
address the response bit is set, a read returns 0 and a write is ignored.
All other flits pass unchanged, including headers with id 0x15 that
already have the response bit set.

7.3 Registers
-------------

The registers are 16 bits wide and are listed below. Bits not listed read 0.
A write to a read-only register that has no clear is ignored, and its
response bit is set as for any served access. A write of any value to a
count clears it.

===========  ==================  ====================  =====  =============================================
Address      Name                Access                Reset  Content
===========  ==================  ====================  =====  =============================================
0x00         ``CTX_ENABLE``      read-write            0      bit c enables context c
0x01         ``K1_VALID``        read-only             0      bit c set when K1 of context c is valid
0x02         ``K2_VALID``        read-only             0      bit c set when K2 of context c is valid
0x03         ``STATUS``          read-only             0      [0] seeded, [1] a unit in flight,
                                                              [2] core out of reset and reporting,
                                                              [3] egress fault since the core reset
0x04-0x07    ``ALARM_COUNT0-3``  read, write clears    0      alarm pulses of lane 0 to 3, saturating
0x08         ``REFUSED_COUNT``   read, write clears    0      refused units, saturating
===========  ==================  ====================  =====  =============================================

Only ``CTX_ENABLE`` is held in the ring domain, and only a ring reset clears
it. The other registers read a snapshot that the core sends across
continuously. The snapshot reads 0 after either reset until the core reports
again (Section 9), at which point ``STATUS[2]`` reads 1. The counts saturate
at 0xffff. ``REFUSED_COUNT`` counts every refused unit once, whether its
context was disabled, a key was invalid or its framing was wrong. A unit
refused at its first header beat is counted when that beat is accepted, and
a unit refused only for its framing when its last beat is accepted.

7.4 Timing to the core
----------------------

A write to ``CTX_ENABLE`` takes effect in the core within 1 us, and so does a
clear of a count. A read returns a snapshot that is at most 1 us old, so a
read shortly after a clear can still return the old count. A clear is kept
until a transfer has carried it to the core, so no clear is lost, except that
either reset discards a clear that the core has not yet received. A count
cleared up to about 1 us before a ring reset can therefore keep its old
value, and after a core reset every count starts at 0.
Of several writes to ``CTX_ENABLE`` within 1 us the core takes the last, and
it may not see the values between. A clear and an alarm in the same core cycle
are applied with the clear first, and the count then reads 1.

8 Test ports
============

The test ports are listed below.

===================  ===  =====  ======================================================
Port                 Dir  Width  Meaning
===================  ===  =====  ======================================================
``test_mode``        in   1      1 in scan modes, bypasses the reset synchronizers and
                                 disables all SRAMs
``scan_en``          in   1      scan shift enable, test enable of the clock gates
``scan_in``          in   29     chain inputs, [6i+5:6i] lane i, [27:24] top ``clk``,
                                 [28] top ``ring_clk``
``scan_out``         out  29     chain outputs, in the same order
===================  ===  =====  ======================================================

In functional mode both ``test_mode`` and ``scan_en`` must be held at 0.

9 Resets
========

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Both are
asserted asynchronously and released through synchronizers, and each must
be held low for at least 100 ns. Each acts in the other domain only at that
domain's clock edges, from the third or fourth edge after its pin falls to
the second or third edge after it rises. The two may be released in either order and
at any time relative to each other. Each output below is low while its
reset pin is low, in the cycle of its clock in which the pin rises and in the
two cycles after it.

===================  ==============  ==========================================
Output               Reset           Note
===================  ==============  ==========================================
``s_axis_tready``    ``rst_n``
``m_axis_tvalid``    ``rst_n``       a unit being sent is cut off
``key_ready``        ``rst_n``
``seed_ready``       ``rst_n``
``alarm``            ``rst_n``
``ring_out_valid``   ``ring_rst_n``  flits arriving in this time are dropped
===================  ==============  ==========================================

A ring reset alone clears ``CTX_ENABLE``, discards a clear of a count that
the core has not yet received (Section 7.4) and disables all contexts in the
core. A first header beat accepted in the three or four ``clk`` cycles from
the fall of ``ring_rst_n`` still sees its context's enable. Units already
accepted complete with what they sampled, and the keys,
the seeding, the counts and an egress fault are kept. ``STATUS`` reads 0
until the core reports again, and ``STATUS[3]`` then reads 1 again. A core reset alone loses all units in
flight, so ``m_axis`` can stop in the middle of a unit, and clears the keys,
the seeding, the counts and an egress fault. ``CTX_ENABLE`` keeps its value
and is sent to the core again, and a clear of a count that the core has not
yet received is discarded. The snapshot is cleared at the third or fourth
``ring_clk`` edge after ``rst_n`` falls, so a read returns either the
snapshot from before the reset or 0. Before the keys of a context are loaded again after 20 new
seed words, software must clear its bit in ``CTX_ENABLE`` (Section 4.3).
After either reset the core reports again, and ``CTX_ENABLE`` reaches the
core, within 1 us of the later release.

10 Ordering and collisions
==========================

The places where requests can meet on one address or resource are listed
below with their outcomes.

=============================  ===========================================================
Case                           Outcome
=============================  ===========================================================
Key writes and key reads       A lane makes each key write in the read cycle of a slot
                               that it keeps empty, so writes and reads never meet on the
                               SRAM port. No write is for a context with a block in
                               flight, so no block reads a partly written key.
Key load for a context in use  ``key_ready`` is held low for the word until the context
                               is disabled and has no unit in flight. Loads are taken
                               in order, so a held load also holds every later one.
Key word and header            A word is accepted only if its context was disabled in the
of one context in one cycle    cycle before. If the enable is still clear, the unit is
                               refused and holds off the rest of the load until it has
                               left. If the enable has just risen and the word is the
                               first of its load, the unit still sees both keys valid
                               and is processed with the old key. The rest of the load
                               is held off until the context is disabled and the unit
                               has left, so the old key stays whole.
Key load after an egress       ``key_ready`` stays low from the second cycle after the
fault                          fault until a core reset, so no load starts while a lane
                               can still hold a block of a failed unit. An expansion
                               whose last word came earlier completes.
Enable changes during a load   Enabling the context holds off the remaining words. Words
                               already taken are kept, and the key stays invalid until
                               the load ends. Enabling it during the expansion does not
                               stop the expansion, and units are refused until the valid
                               bit is set.
Unit during key expansion      The first word cleared the valid bit, so the unit is
                               refused.
Ring write and the core        Units accepted before an enable changes keep what they
                               sampled. A clear meets an alarm with the clear first.
                               Reads may be up to 1 us old.
Reseeding and mask use         The masks flow with no gap. A seed word accepted at an
                               edge changes the masks from the next cycle on, and no
                               result changes.
Tweak encryption and key       The tweak goes first and the expansion pauses. The tweak
expansion                      SRAMs are single-port, so a K2 expansion writes only in
                               cycles without a tweak read. The two do not use the same
                               context, because its K2 valid bit is clear.
Two units of one context       They are processed in order and independently, each with
                               what it sampled at its own header.
Host output stall              A unit is dispatched only into a reserved egress buffer,
                               so a stall of any length loses no block. Dispatch waits,
                               the ingress fills and ``s_axis_tready`` falls.
Host input stall               A gap in ``s_axis_tvalid`` only delays its unit. There is
                               no time-out.
=============================  ===========================================================

11 Lane interface
=================

11.1 Ports
----------

The lane (``echidna_lane``, ``SBOXES = 4``) has the ports listed below, all
synchronous to ``clk``. Every output comes from a flip-flop, and every
input except the unused ``mask_data`` bits of Section 11.4 enters
flip-flops at its pin (ECHIDNA-CE Block Specification, Section 3.1).

================  ===  =====  ===========================================================
Port              Dir  Width  Meaning
================  ===  =====  ===========================================================
``clk``           in   1      core clock, 100 MHz
``rst_n``         in   1      core reset, active low, already synchronized
``test_mode``     in   1      1 in scan modes, disables the key SRAMs
``scan_en``       in   1      scan shift enable, test enable of the clock gates
``scan_in``       in   6      chain inputs
``scan_out``      out  6      chain outputs, 0 until the chains are stitched
``in_valid``      in   1      input block valid
``in_ready``      out  1      input block accepted (registered)
``in_data``       in   128    whitened block, vector form
``in_ctx``        in   4      context
``in_dir``        in   1      0 encrypt, 1 decrypt
``out_valid``     out  1      result valid
``out_ready``     in   1      result accepted
``out_data``      out  128    result, zero when dropped
``out_error``     out  1      block dropped after a mismatch
``mask_valid``    in   1      ``mask_data`` is fresh (the generator is seeded)
``mask_data``     in   64     fresh random bits, a new word every cycle
``kw_valid``      in   1      key write valid
``kw_ready``      out  1      key write accepted (registered)
``kw_addr``       in   9      ctx x 32 + round
``kw_data``       in   96     {share 2, share 1, share 0} of round key rk(round)
``alarm``         out  1      one-cycle pulse on a mismatch or an output overrun
================  ===  =====  ===========================================================

11.2 Input link
---------------

``in_ready`` is high only in a cycle whose handshake puts the block into the
turn of a free slot at edge 3 of the cycle table (ECHIDNA-CE Block
Specification, Section 3.1), only while the lane holds 32 unused mask
bytes, and never for a slot kept empty for a key write. A block needs 32
mask bytes for its split, and the lane counts the bytes that it holds as
listed below. Edges are numbered as clock cycles, and edge *x* closes cycle
*x*.

=========================  ==============================================
Event                      Held bytes
=========================  ==============================================
reset                      0
``mask_valid`` high in     one more from edge *x* + 1, except that the
cycle *x*                  byte is dropped when 36 are held at edge *x*
                           and cycle *x* + 1 has no handshake
handshake in cycle *E*     32 fewer from edge *E*, the oldest ones
=========================  ==============================================

A held count *h* at edge *E* - 1 thus becomes *h* - 32, plus one when
``mask_valid`` was high in cycle *E* - 1, at edge *E*. Up to 32 held bytes
are in the split register and up to four more are spares, which a lane
keeps only while its split register is full. The handshake in cycle *E*
needs at least 32 bytes held at edge *E* - 1, so it uses only bytes from
``mask_valid`` cycles up to *E* - 2, and the byte of cycle *E* - 1 counts
toward the next block even when 36 were held. ``in_ready`` is high in cycle
*E* exactly when the slot turn of cycle *E* is free, it is not withheld
for a key write (Section 11.5), and 32 bytes are held at edge *E* - 1. If
``mask_valid`` first rises in cycle *m* after reset, ``in_ready`` is high at
the earliest in cycle *m* + 33.

A block uses up 32 bytes, and at most 36 are held, so handshakes are at
least 28 cycles apart. Any six handshakes of a lane span at least 160
cycles, because two of them fill the same slot, and any seven span at least
188 cycles, so at most six blocks of a lane are in flight. With
``mask_valid`` high and a block always waiting, a lane accepts exactly five
blocks in every 160 cycles from at most 160 cycles after the last cycle in
which it had no block waiting, had a key write buffered or a load open
(Section 11.5), had ``mask_valid`` low or was in reset. The spacing within the 160 cycles need not be even,
and two handshakes can come 28 cycles apart in steady streaming. Without
the spares, release 1.2 could settle at five blocks in 165, 170 or 180
cycles after a key load (Section 13).

11.3 Output link and latency
----------------------------

The result of a block rises on ``out_valid`` exactly 164 cycles after its
handshake cycle, and results leave in handshake order. ``out_valid``,
``out_data`` and ``out_error`` hold until ``out_ready`` is high. If a result
is still waiting when the next one is due, the new result replaces it and
``alarm`` pulses. The lane cannot hold a result back, and the receiver must
take each result within 28 cycles, the least spacing of two handshakes.

On a mismatch between the two datapaths ``out_data`` is zero, ``out_error``
is 1 and ``alarm`` pulses in the first cycle of ``out_valid``.

``SBOXES = 2`` lengthens the round and the latency. At 2 the turn of a slot
comes once in ten cycles, ``in_ready`` is high only in cycles of one parity
fixed at reset, a slot is free again 320 cycles after it took a block, and
the result rises on ``out_valid`` 324 cycles after the handshake. The lane
at 2 is built only to count its cells and is not placed in the engine.

11.4 Masks
----------

``mask_data[14k+11:14k]`` are the fresh bits of S-box k (k = 0 to 3), and
``mask_data[63:56]`` are held for the split of the next block in cycles
where ``mask_valid`` is high, as Section 11.2 counts them. ``mask_valid`` must stay high once it has risen,
until the next reset. ``mask_data[14k+13:14k+12]`` are not used. They
enter no flip-flop and have no timing budget.

Release 2.0 changes only the internal sharing of the masked S-box, which
reads 12 of its 14 fresh bits (ECHIDNA-CE Block Specification, Section
3.2). Every port of the engine and of the lane keeps its function, timing,
latency and rate, except that the eight unused ``mask_data`` bits, which
release 1.3 registered, are no longer read.

11.5 Key writes
---------------

``kw_ready`` is high when the lane's one-entry write buffer is empty and the
lane is out of reset. After a handshake it stays low until the cycle after
the write has reached the SRAMs, all three shares at once, with share s from
``kw_data[32s+31:32s]`` in ``u_key_sram<s>``. While a write is buffered the
lane keeps one slot empty, and until that slot has come up free it
withholds ``in_ready`` for every slot. A write counts as buffered at edge
*E* - 1 when its handshake was in cycle *E* - 1 or earlier and it has not
been made by edge *E* - 1, and ``in_ready`` in cycle *E* is then withheld
when no slot is kept yet or the turn of cycle *E* is the kept slot's. The
slot of cycle *E* becomes the kept one when it is free, a write is
buffered at edge *E* - 1 and no slot is kept. A load is open at edge
*E* - 1 when the last write made by edge *E* - 2 since the lane's reset was
of a round other than 31 (``kw_addr[4:0]`` below 31). While a load is open,
``in_ready`` in cycle *E* is also withheld when the turn of cycle *E* is the
kept slot's, and the kept slot is released in its own turn only when no
write is buffered and no load is open. The shared round unit writes the 32
rounds of a load in order and ends with round 31, and a lane whose last
write was of another round keeps its slot until the next write of round 31
or a reset. The write is made in the first read
cycle that no block needs, at the latest in the empty slot's read cycle, so
blocks in flight never stall. A block of the written context
accepted after ``kw_ready`` has risen again reads the new round key. The
sender must not write a context that has a block in flight, and the lane
does not check this.

A probe on the first S-box stage of a lane sees two key shares of a byte
before they are combined with the state, so shares 1 and 2 of every round
key must be uniform and independent of the key. The shared round unit
writes the shares of its key expansion, which meet this when the key
port's shares do (Section 4.2).

11.6 Reset and collisions
-------------------------

``rst_n`` clears all flip-flops of the lane. ``in_ready``, ``kw_ready``,
``out_valid`` and ``alarm`` are low while ``rst_n`` is low and in the first
cycle after.

A block handshake and a key-write handshake in the same cycle both stand,
and the write is made as Section 11.5 describes. Two
blocks of one context in different slots are independent.

12 Changes in release 1.2
=========================

Release 1.2 changes the egress's fault handling by a functional ECO on the
released layout. Ports, register addresses and normal operation are
unchanged. The changes against release 1.1 are listed below.

===================  =======================================  ===========================================
Item                 Release 1.1                              Release 1.2
===================  =======================================  ===========================================
Lane result timing   checked only against the order of the    taken only in its due cycle, any other
                     lanes' groups                            arrival or a missing one is a fault
                                                              (Section 3.5)
``key_ready``        unchanged by an egress fault             low from the second cycle after an egress
                                                              fault until a core reset (Section 4.3)
``alarm``            no pulse for an egress fault             one pulse for the first egress fault
                                                              (Section 6)
``STATUS[3]``        reads 0                                  egress fault since the core reset
                                                              (Section 7.3)
===================  =======================================  ===========================================

13 Changes in release 1.3
=========================

Release 1.3 changes the lane's admission by a functional ECO of the
released lane. Ports, register addresses, latency and the rules of the
host, key, seed and ring ports are unchanged. The changes against release
1.2 are listed below.

=======================  =========================================  =========================================
Item                     Release 1.2                                Release 1.3
=======================  =========================================  =========================================
Mask bytes held by a     32, and bytes that arrive while the split  up to 36, four of them as spares while
lane                     register is full are dropped               the split register is full (Section 11.2)
Lane handshakes          at least 32 cycles apart                   at least 28 cycles apart, any six at least
                                                                    160 (Section 11.2)
Rate after a K1 load     a lane can settle at five blocks in 165,   five blocks in every 160 cycles from at
or an input gap          170 or 180 cycles until its input pauses   most 160 cycles after the disturbance
=======================  =========================================  =========================================


14 Changes in release 2.0
=========================

Release 2.0 replaces the sharing of the masked S-box in every lane and in
the shared round unit (ECHIDNA-CE Block Specification, Section 3.2.2), and
it fixes two defects of release 1.3.1: K1 loads under full-rate traffic
that took longer than Section 4.4 allows, and resets whose assertion
reached registers of the other reset between their clock edges. The
function of every port, the latency, the rate and the register addresses
are unchanged. The changes against release 1.3 are listed below.

=========================  ==========================================  ==========================================
Item                       Release 1.3                                 Release 2.0
=========================  ==========================================  ==========================================
Fresh bits of S-box k      ``mask_data[14k+13:14k]``, all registered   ``mask_data[14k+11:14k]``, bits
                                                                       [14k+13:14k+12] unused and not registered
                                                                       (Section 11.4)
Key shares of a load       not specified                               shares 1 and 2 uniform, independent of the
                                                                       key and new for every load (Section 4.2)
Kept slot of a key load    released in its turn whenever no write is   kept until the write of round 31 (Section
                           buffered, so a K1 load under full-rate      11.5), K1 loads within 400 cycles
                           traffic took up to about 450 cycles         (Section 4.4)
A reset in the other       clears the crossings and the other          acts there at that domain's clock edges,
domain                     domain's copies at once                     from the third or fourth edge after the
                                                                       pin falls (Section 9)
=========================  ==========================================  ==========================================

15 Changes in release 2.0.1
===========================

Release 2.0.1 fixes one defect of release 2.0 in the ring's handshakes. In
release 2.0 a core reset of 100 to about 122 ns could end while the ring
still held a request from before the reset, and the core took it, so a
clear of a count written before the reset could be applied after it and
zero counts made since. Release 2.0.1 keeps the rule of Section 9: a clear
that the core has not received when a reset acts is discarded. No port,
register, latency, rate or timing rule changes.
