========================
ECHIDNA-CE Design Review
========================

1 Findings
==========

Before design work began, the architecture was reviewed by reviewers who
had no part in it and were given only the requirements and the architecture.
They worked concrete cases through it step by step, recomputed its budgets
and reported only faults that they could show with a failing case. R1 to R6
come from the first such review and R7 to R12 from a second one. Each case
held for the architecture as first written, and each fix is now part of the
ECHIDNA-CE Block Specification. R13 is a conflict that the first synthesis
raised between the planned size and the lane's timing. R14 was found in
simulation of the top level. R15 to R17 are the egress fault gaps that
release 1.2 closes, and R18 to R21 come from a review of that change by a
reviewer who was given only the requirements and the changed
specifications. R22 was found in simulation of the top level while the
margin of R19 was derived, and release 1.3 closes it. R23 to R27 come from
a review of that change by a reviewer who was given only the requirements
and the changed specifications, and R28 to R32 from a review of release
2.0's S-box, held in the same way. R33 and R34 are defects of release
1.3.1, found by top-level runs and by reading the reset crossings, which
release 2.0 fixes, and R35 to R40 come from a review of those fixes by a
reviewer who was given only the requirements and the changed
specifications. R41 was found on release 2.0 by the test written for R36, and release
2.0.1 fixes it.

The findings are listed below. Lane and top runs are runs of the lane and
top-level testbenches, selected by their ``test`` argument. A covering test
is listed whether or not it passes yet, and its result stands in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full rate the four S-boxes took the whole 64-bit mask bus, and a
       block's split needs 256 more bits every 32 cycles. Reusing bits leaks
       the block in round 1, and stalling misses the rate.
     - high
     - 56 bits a cycle go to the S-boxes and 8 into a 256-bit split register
       that refills in 32 cycles. A block is accepted only with the register
       full.
     - lane ``test=masks`` (bits used against bits supplied), top
       ``test=workload`` (throughput figure)
   * - R2
     - Unmasking, comparison and the output register as separate stages made
       the lane latency 166 cycles, plus up to four cycles of waiting for a
       slot inside the lane.
     - high
     - The split is applied in the input register, the unmasking, comparison
       and zeroing feed the output register, and ``in_ready`` rises only in
       phase with a free slot. The latency is 164 cycles.
     - latency assertion in all lane runs, lane ``test=workload`` and
       ``test=stress``
   * - R3
     - With one share per write a key load was 96 writes, each stalling all four
       round pipelines, and blocks of other contexts in flight took 188 to 260
       cycles.
     - medium
     - A write carries all three shares, a load is 32 writes, and each
       write takes the read cycle of a slot that the lane keeps empty.
     - lane ``test=keyload``, top ``test=keys``
   * - R4
     - A new K1 for a context that was streaming was accepted, so a block
       used round keys of two keys and left with no error. A reset in
       mid-load left half a schedule in use, and an upset in a key-share
       register common to both datapaths escaped the comparison.
     - high
     - Per-context valid bits and in-flight flags hold off the key port for
       an enabled or busy context. Units without valid keys leave as zeros
       with the error bit, a reset clears the valid bits, and each datapath
       has its own key-share registers.
     - top ``test=keys`` (busy context, reset in mid-load, context without
       a key), lane ``test=reset``
   * - R5
     - The egress whitened a dropped block, so the host received
       0 xor T(j) = T(j), from which every tweak of the unit follows.
     - high
     - A dropped block is written as zero and is not whitened.
     - ``tests/fault`` (forced mismatch, zero data, error bit, alarm pulse
       and count)
   * - R6
     - About 5,300 flip-flops per lane did not fit in four chains of at most
       1,200, and the top's three chains were close to their cap.
     - medium
     - Six chains per lane, and four ``clk`` chains and one ``ring_clk``
       chain at the top, 29 in all.
     - ``tests/check_floorplan.py`` and the scan chain check
   * - R7
     - With the host output stalled both egress buffers fill while the next
       unit is still dispatched. A lane cannot stall, so its second result
       finds the output register occupied and is lost or overwrites the
       first. Short random stalls do not show it.
     - high
     - A unit is dispatched only after an egress buffer is reserved for the
       whole unit, so the egress takes each result as it appears. The lane
       raises its alarm on any overrun.
     - top ``test=mixed`` (long host stall), lane ``test=overrun``
   * - R8
     - After a reset the split register filled from the unseeded generator's
       known output, so the first block in each lane was split with known
       bits and was in effect unmasked. No functional check sees it.
     - high
     - The lane has a ``mask_valid`` input, delayed like ``mask_data``, and
       fills the split register only while it is high.
     - lane ``test=masks`` (no block before the register is filled from
       valid masks), top ``test=resets``
   * - R9
     - One valid bit covered both keys, so a context with only K1 or only K2
       loaded ran with the previous owner's other key and no error.
     - high
     - K1 and K2 have separate valid bits for each context, each cleared and
       set by its own load, and a unit needs both.
     - top ``test=keys`` (one key loaded)
   * - R10
     - A unit whose header arrived during K2 expansion got T(0) from mostly
       stale round keys. A valid check at dispatch then passed, and the data
       left under a wrong tweak with no error.
     - high
     - The enable and both valid bits are sampled once at the first header
       beat, and the result is carried with the unit to the egress.
     - top ``test=keys`` (header during K2 expansion)
   * - R11
     - The two datapaths hold equivalent registers, so synthesis may merge
       them and make the comparison constant. Equivalence checking and fault
       injection on the RTL still pass.
     - high
     - Both datapaths are kept as separate hierarchy, and register merging
       is disabled by the synthesis keep policy.
     - ``make check-duplicate`` (register counts of both datapaths in the
       netlist), and later fault injection in the final netlist
   * - R12
     - A reset of one domain alone left the ring and core copies of the
       context enables different. A context that read as disabled still
       ran, or an enabled one refused all its units.
     - medium
     - A ring reset disables all contexts in the core, both handshakes
       restart together, the ring slice resends the enables after a core
       reset, and each reset has a minimum length of 100 ns.
     - top ``test=resets`` and ``test=ring``
   * - R13
     - The first synthesis counts favour ``SBOXES`` = 2. The lane is 22,692
       cells at 2 against 27,450 at 4, nearer the planned 18,000, but at 2
       the round doubles and the latency becomes 324 cycles, which breaks the
       fixed 164-cycle latency and halves the lane's rate.
     - medium
     - ``SBOXES`` stays at 4, and the planned sizes are corrected to the
       measured ones, about 27,500 cells for a lane and 15,300 for the top's
       units.
     - ``make lane-synth`` and ``make lane-sizing`` (synthesis at
       ``SBOXES`` = 4 and 2), recorded in the run records
   * - R14
     - After a K1 load under continuous full-rate input every later unit
       takes 2,174 to 2,178 cycles instead of 2,048 (94% of the rate) until
       the host input pauses. A lane alone returns to one block every 32
       cycles after a load, so the loss comes from the dispatcher feeding
       the four lanes strictly in turn: a lane that waits for its slot phase
       holds back the next lane, and the schedule has no slack to recover.
     - medium
     - Each lane is offered its block as soon as the block is in its link
       register and takes it in its own slot turn, with no turn among the
       lanes. The blocks are still read and whitened in order, so a result
       can overtake at most three earlier ones. The egress holds one result
       per lane, writes its buffer in block order and checks the arrivals
       against a record of the order in which the lanes took their blocks.
       The lane is unchanged.
     - ``tests/rate_after_load`` (2,048 cycles per unit after the load), top
       ``test=workload``, ``tests/fault`` with ``+case=order``
   * - R15
     - An extra result from a lane, arriving while that lane alone is due
       and its result register is empty, was taken as the real result. On a
       unit's last block the unit started to leave before the real result
       arrived and was completed with two wrong beats and the error bit
       clear.
     - high
     - A result is taken only in its due cycle, 164 cycles after its lane
       took the block, and any other arrival or a missing one is an egress
       fault in that cycle (release 1.2).
     - ``tests/egress_fault`` ``+case=extra_last`` (fails on release 1.1),
       ``tests/fault`` ``+case=extra`` and ``+case=drop``
   * - R16
     - After an egress fault the failed units left as zero while their
       blocks were still in the lanes, so the context counted as idle and a
       key load for it went ahead.
     - high
     - ``key_ready`` stays low from the second cycle after an egress fault
       until a core reset (release 1.2).
     - ``tests/egress_fault`` ``+case=key_after_fault`` (fails on release
       1.1)
   * - R17
     - An egress fault raised no alarm and was not readable, so the chip's
       security controller never learnt of it.
     - medium
     - The first egress fault gives one ``alarm`` pulse and sets
       ``STATUS[3]``, and a core reset clears both (release 1.2).
     - ``tests/egress_fault`` ``+case=fault_alarm`` (fails on release 1.1)
   * - R18
     - A fault in a lane's shared slot control moves a block's result into
       the due cycle of the same lane's previous block. Both checks pass,
       the unit of the earlier block can start to leave with the error bit
       clear, and the missing result is seen 32 cycles later. The
       specification claimed that no such block could leave.
     - medium
     - None in release 1.2: holding each unit back until every set
       recorded before its last result has passed its due cycle would cost
       up to 164 cycles a unit and more ECO logic. The claim is withdrawn,
       and the case is a stated limit.
     - ECHIDNA-CE Block Specification, Section 12; no test
   * - R19
     - The held-result check counts a result as overrun if it arrives in
       the cycle in which the previous result's last word is drained. With
       one lane held off about 20 cycles behind the others, the drain of
       the blocks ahead can end in the cycle of that lane's next result, and
       since a fault now stops service until a core reset, a false fault
       would cost a reset.
     - medium
     - None needed. The least margin is 4 cycles under any input
       (ECHIDNA-CE Block Specification, Section 4.2.1), and legal traffic
       reaches it but not less.
     - ``make egress-margin`` (the directed run, which fails on copies that
       free the held result 4 cycles late or drain a cycle slower) and
       ``make egress-margin-survey`` (the least margin of every top-level
       run)
   * - R20
     - The functional ECO and its scan were not specified. The top's four
       ``clk`` chains have 10 free places each, too few for the 165 new
       egress flops.
     - medium
     - ECHIDNA-CE Block Specification, Section 11.5: the new egress flops
       join lane 1's chain 5 behind the lane, and the two ``STATUS`` flops
       join the chains of bit 113.
     - ``make egress-checks`` (chain lengths and scan shift through every
       chain of the ECO netlist)
   * - R21
     - Seven rules could not be tested as written: ``out_ready`` outside
       due cycles, when a unit's output counts as started, the fault cycle
       of a missing result, an expansion running at the fault, what goes on
       after a fault, a ring reset alone during a fault, and a take while
       24 sets are recorded.
     - low
     - Each is stated in the ECHIDNA-CE Interface Specification, Sections
       3.5, 4.3, 9 and 10.
     - ``tests/egress_fault`` and the top testbench on the patched RTL
   * - R22
     - After a K1 load started 1,857 cycles after the first block of a
       full-rate stream, lane 3 takes its blocks in a cycle of 165 cycles
       for five blocks, and every later unit takes 2,111 to 2,113 cycles
       (15,513 bits per 1,000 cycles) until the host input pauses. A second
       load 325 cycles after the first was read back as valid leaves it at
       170 cycles for five blocks and the units at 2,174 to 2,178 cycles
       (15,061). The lane keeps a slower slot pattern that R14's fix does
       not remove.
     - medium
     - Release 1.3: a lane keeps up to four spare mask bytes while its
       split register is full, so a take that waits for a slot's turn
       loses none (ECHIDNA-CE Block Specification, Sections 3.2 and
       3.2.1). Every reachable state of the slot control settles to five
       blocks in 160 cycles within 160 cycles.
     - ``python3 -m pytest model/test_slot_pattern.py`` (every reachable
       state, and the rule of release 1.2 fails it), ``make rate-tests``
       (both runs pass on release 1.3 and fail on release 1.2, and a run
       with input gaps), ``make rate-sweeps`` (1,668 single loads, 1,525
       pairs and 496 triples)
   * - R23
     - The held-byte rule of the Interface Specification, Section 11.2,
       dropped the byte of cycle *E* - 1 when 36 bytes were held before a
       handshake in cycle *E*. With ``in_valid`` low in three single cycles
       a lane then takes its blocks 33 cycles apart for good, the pattern
       that the change removes.
     - high
     - The rule now keeps that byte, as the lane does: 36 held become 5
       after the handshake. The text of the two specifications now agrees
       on which byte joins the next block.
     - ``tests/mask_bytes`` (the directed case of three single-cycle gaps
       and the predicted accept edge of every block), the lane testbench
       with the release 1.3 test patch
   * - R24
     - The order of the bytes in the split register and the spares was
       not specified. A lane that shifts the other way, or loads the spares
       one byte lower, reuses up to 40 bits of the previous block's mask,
       and no functional test, equivalence check or sign-off check sees it.
     - medium
     - The Block Specification, Section 3.2, gives the position of every
       byte of a block and the order in which the spares move.
     - ``tests/mask_bytes``, which checks both masks of every block
       against the oldest unused bytes and fails on a copy that loads the
       spares one byte lower
   * - R25
     - The Interface Specification, Section 11.3, still said that a
       receiver must take each result within 32 cycles, while two
       handshakes, and so two results, can now come 28 cycles apart.
     - low
     - The figure is now 28 cycles. The egress takes every result in its
       due cycle, so the top level is not affected.
     - the lane testbench's overrun check, which expects ``alarm`` from the
       rule and not from the figure
   * - R26
     - The stated limits and the list of known misses still described
       release 1.2, so the change had no top-level test.
     - medium
     - Section 12 is rewritten, and both rate runs are ordinary tests of
       release 1.3.
     - ``make rate-tests`` in CI
   * - R27
     - The held-result margin checks ran on release 1.2, whose directed
       run reached a margin of 4 through the slower slot pattern that
       release 1.3 removes, so the bad copies of the egress might no longer
       fail it.
     - medium
     - The margin checks run again on release 1.3 with the least margin
       reported (ECHIDNA-CE Block Specification, Section 4.2.1).
     - ``make rate-margin``
   * - R28
     - A glitch-extended probe on a stage 1 register of a lane sees the
       state and key-share registers of two shares of its byte before the
       round XOR combines them. The specification said that the lanes did
       not rest on the sharing of the round keys. With a round key written
       as {0, 0, rk}, the probe on ``stage1_d`` share 1 reads rk (distance
       1), and in the reviewer's computation a K1 loaded with the example shares of the Interface
       Specification, Section 4.2, gives distance 0.5 on one byte of round
       key 0.
     - medium
     - None in the design. The Block Specification, Sections 3.2.3, 4.3
       and 12, and the Interface Specification, Sections 4.2 and 11.5, state
       that shares 1 and 2 of every load must be uniform, independent of
       the key and new, and that every masked datapath rests on it. A
       refresh of each round key in the shared round unit, with mask bits
       of a cycle that its S-box leaves unused, would remove the dependence
       for the lanes and the tweak rounds. It is not part of release 2.0.
     - Not covered. The leakage model takes the S-box input shares as
       registers and does not model the key shares (listed in Section 12).
   * - R29
     - Each mask generator output is a linear function of the two words
       before it, so the 256 split bits of a block have rank 128 over
       GF(2), m2 is a linear function of m1, and the four words of a tweak
       load also have rank 128. The round-input derivation assumed uniform
       and independent masks.
     - low
     - None in the design. Section 12 states the rank, and Section 3.2.3
       holds for ideal masks only. No view of one S-box byte that the
       reviewer computed has less than full rank.
     - ``model/test_model.py``, which holds the rank of one split and of
       one tweak load at 128
   * - R30
     - Eight lane inputs, ``mask_data[14k+13:14k+12]``, are no longer read,
       while the specifications said that every input enters flip-flops at
       its pin and that bits [14k+13:14k] are S-box k's fresh bits.
     - low
     - Both specifications list the eight bits as unused and unregistered.
       The ports stay, because the lane keeps its frame.
     - The sign-off run of release 2.0's lane (its port checks)
   * - R31
     - The only key sharing shown by the Interface Specification, the
       example of Section 4.2, has constant shares 1 and 2, which the
       shared round unit's ``stage1_d`` probe reads as the key schedule's
       input (distance 1).
     - low
     - The example is marked as showing the word order only, with the rule
       for the shares of a real load.
     - Not covered. The benches load the example and random keys, and no
       test measures the leakage of a load.
   * - R32
     - The S-box could not be rebuilt bit for bit from the specification,
       which gave neither the affine maps and their constants, the bit
       encoding of field elements, nor which byte each S-box takes.
     - low
     - Section 3.2.2 lists A1, C1, A2 and C2, the encoding and the byte of
       each S-box.
     - ``model/test_leakage.py``, which checks the model against the SM4
       S-box over all sharings, and ``make sbox-bench``, which compares the
       RTL's registers with the model
   * - R33
     - Under full-rate traffic a lane released its kept slot in its own turn
       whenever no write was buffered, which between two writes of a load
       it always was, a waiting block took the slot, and the next write then
       withheld ``in_ready`` for every slot until another slot finished. Of
       800 K1 loads at random points of the stream, 31 took over 400 cycles,
       up to 450.
     - high
     - The slot stays kept until the write of round 31 (ECHIDNA-CE
       Interface Specification, Section 11.5).
     - ``tests/k1_load_time`` (release 1.3.1 must fail, release 2.0 passes
       with at most 320), the lane testbench's ``keyload`` run with the
       patched predictor
   * - R34
     - ``ring_rst_n`` cleared the core copy of the enables and the core
       sides of both handshakes between ``clk`` edges, and ``rst_n`` the
       ring sides and the snapshot between ``ring_clk`` edges, while the
       counts, the ingress's refusal registers, ``key_ready``,
       ``ring_out_data`` and ``pending_clear`` sampled them. A count could
       be left half cleared and a unit counted as refused without being
       refused.
     - high
     - Each pin reaches the other domain through a two-flop synchronizer
       used as a synchronous clear, and the target of each handshake
       uses a capture register only when the synchronized source reset
       stayed high (ECHIDNA-CE Block Specification, Section 6.2).
     - ``make reset-domains`` (105 violations on the earlier tops, none on
       release 2.0's final netlist), ``tests/handshake_reset``
   * - R35
     - After a ring reset of a few microseconds, the core had held its
       status request through the reset, and the ring took the data loaded
       before it as the first snapshot, with ``STATUS[2]`` set: a read
       returned ``STATUS`` 0x0004 with the core seeded. After a long core
       reset the core likewise took an enable written 0 during the reset.
     - high
     - While the target's domain is in reset the source holds its request
       low and keeps loading the held data.
     - ``tests/handshake_reset``, whose runs with resets of up to 3 us fail
       on a value used more than 1 us after the source held it
   * - R36
     - A core reset within the three cycles between the core's capture of a
       transfer and its use dropped a count clear that the ring had already
       handed over, against the statement that a clear not yet received is
       applied after the release.
     - medium
     - Either reset now discards a clear that the core has not yet
       received (ECHIDNA-CE Interface Specification, Sections 7.4 and 9),
       which also holds for a clear handed over before a core reset.
     - ``tests/ring_reset_timing``, which resets the core at random points
       from the write of a clear to its use and requires each clear to be
       applied before the reset or discarded
   * - R37
     - After a core reset of 100 ns the ring side of the status handshake
       could still acknowledge the last transfer, and the core, whose
       acknowledge synchronizer restarts at 0, raised a new request on it.
     - medium
     - The acknowledge crosses inverted, so the source takes it as high
       after its own reset and starts only once it has seen it low.
     - ``tests/handshake_reset``, which fails on a request that rises while
       the acknowledge is high
   * - R38
     - The other domain takes a reset at the third or fourth of its clock
       edges after the pin falls, two synchronizer stages and the register
       that takes the clear, not in one or two cycles as written.
     - medium
     - Both specifications give the third or fourth edge, and that a first
       header beat accepted in those cycles still sees its enable.
     - ``tests/ring_reset_timing``, which counts the edges over 300 phases
       of each pin's fall and fails on a change between edges
   * - R39
     - The age of a snapshot omitted the crossing of the transfer that
       carries a change which just missed the one before, about 830 ns,
       not 630.
     - low
     - Block Specification 4.5 derives 550 ns for the enables and 830 ns
       for the snapshot.
     - ``tests/ring_reset_timing``, which measures both delays and fails
       above the derived bounds plus 10%
   * - R40
     - A lane keeps its slot from the first free turn after a write is
       buffered, not always from the first write of a load, since a write
       can be made in a read cycle that no block needs before a free turn
       comes.
     - low
     - The specifications state the rule of Section 11.5.
     - The lane testbench, which predicts ``in_ready`` from that rule
   * - R41
     - A core reset of 100 to 122 ns, which the ring sees only at its third
       edge, released the core while the ring still held a request raised
       before the reset. The core took it, and a count clear that it
       carried was applied after the release and zeroed counts made since.
       Of 720 resets at random points around a clear, 27 applied it late.
     - medium
     - Fixed in release 2.0.1, open in release 2.0. After its own reset
       the target of each of the two handshakes takes the request and its
       acknowledge as high, and acts only on a request that it has seen low
       (ECHIDNA-CE Block Specification, Section 6.2), and the ring discards
       its pending clears while it sees the core in reset.
     - ``tests/ring_reset_timing``, ``tests/handshake_reset`` and
       ``tests/clear_reset`` (the count read at the ports 2 us after a
       clear, a short core reset and a refused unit), each of which fails
       on release 2.0's ring files (``tests/cases/release_2_0_ring.patch``)
