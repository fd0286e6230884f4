# ----------------------------------------------------------------------------
# test_model.py
# Tests of the reference model
# ----------------------------------------------------------------------------

import os
import random

import pytest

from . import gen_cases, keys, maskgen, sm4, stream, xts

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# SM4
# ----------------------------------------------------------------------------

# GB/T 32907-2016, Information security technology - SM4 block cipher
# algorithm, Appendix A, example 1 (key and plaintext are equal).
STANDARD_KEY = 0x0123456789ABCDEFFEDCBA9876543210
STANDARD_CIPHER = 0x681EDF34D206965E86B3E94F536E4246
STANDARD_MILLION = 0x595298C7C6FD271F0402F804C33D3F66


def test_sbox_is_permutation():
    assert sorted(sm4.SBOX) == list(range(256))


def test_standard_example():
    assert sm4.encrypt(STANDARD_KEY, STANDARD_KEY) == STANDARD_CIPHER
    assert sm4.decrypt(STANDARD_KEY, STANDARD_CIPHER) == STANDARD_KEY


def test_standard_million_encryptions():
    round_keys = sm4.expand_key(STANDARD_KEY)
    block = STANDARD_KEY
    for _ in range(1000000):
        block = sm4.crypt_round_keys(round_keys, block)
    assert block == STANDARD_MILLION


def test_round_function_table_matches_definition():
    rng = random.Random(1)
    for _ in range(1000):
        x = rng.getrandbits(32)
        assert sm4.round_function(x) == sm4.linear(sm4.tau(x))


@pytest.mark.parametrize("seed", range(8))
def test_decrypt_inverts_encrypt(seed):
    rng = random.Random(seed)
    key = rng.getrandbits(128)
    block = rng.getrandbits(128)
    assert sm4.decrypt(key, sm4.encrypt(key, block)) == block
    assert sm4.encrypt(key, block) != block

# ----------------------------------------------------------------------------
# XTS
# ----------------------------------------------------------------------------

GF_POLY = (1 << 128) | 0x87


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> 128:
            a ^= GF_POLY
    return product


def gf_pow(a, n):
    result = 1
    while n:
        if n & 1:
            result = gf_mul(result, a)
        a = gf_mul(a, a)
        n >>= 1
    return result


def tweak_integer(vector):
    return int.from_bytes(xts.from_vector(vector), "little")


@pytest.mark.parametrize("seed", range(4))
def test_tweak_sequence_matches_field_power(seed):
    rng = random.Random(100 + seed)
    first = rng.getrandbits(128)
    sequence = xts.tweaks(first)
    assert len(sequence) == xts.UNIT_BLOCKS
    for j in (0, 1, 2, 7, 8, 63, 127, 128, 200, 255):
        expected = gf_mul(tweak_integer(first), gf_pow(2, j))
        assert tweak_integer(sequence[j]) == expected


def test_alpha_byte_order():
    # Carry out of byte 15 folds 0x87 into byte 0; byte 0 carries into byte 1.
    assert xts.mul_alpha(xts.to_vector(bytes(15) + b"\x80")) == xts.to_vector(b"\x87" + bytes(15))
    assert xts.mul_alpha(xts.to_vector(b"\x80" + bytes(15))) == xts.to_vector(b"\x00\x01" + bytes(14))


def test_data_unit_number_is_little_endian():
    assert xts.dun_vector(1) == 1 << 120
    assert xts.dun_vector(0x0102) == 0x0201 << 112


@pytest.mark.parametrize("seed", range(3))
def test_unit_roundtrip(seed):
    rng = random.Random(200 + seed)
    key1, key2, number = rng.getrandbits(128), rng.getrandbits(128), rng.getrandbits(128)
    plain = bytes(rng.getrandbits(8) for _ in range(xts.UNIT_BYTES))
    cipher = xts.crypt_unit(key1, key2, number, plain)
    assert cipher != plain
    assert xts.crypt_unit(key1, key2, number, cipher, decrypt=True) == plain
    assert xts.crypt_unit(key1, key2, number + 1, cipher, decrypt=True) != plain


def test_unit_blocks_use_own_tweak():
    rng = random.Random(300)
    key1, key2, number = rng.getrandbits(128), rng.getrandbits(128), rng.getrandbits(128)
    plain = bytes(16) * xts.UNIT_BLOCKS
    cipher = xts.crypt_unit(key1, key2, number, plain)
    blocks = {cipher[16 * j:16 * j + 16] for j in range(xts.UNIT_BLOCKS)}
    assert len(blocks) == xts.UNIT_BLOCKS
    tweak = xts.tweak0(key2, number)
    block = sm4.encrypt(key1, tweak) ^ tweak
    assert cipher[:16] == xts.from_vector(block)

# ----------------------------------------------------------------------------
# Streams and outcomes
# ----------------------------------------------------------------------------


def test_beat_byte_order():
    block = xts.to_vector(bytes(range(16)))
    beat0, beat1 = stream.beats_from_block(block)
    assert beat0 == 0x0706050403020100
    assert beat1 == 0x0F0E0D0C0B0A0908
    assert stream.block_from_beats(beat0, beat1) == block


def loaded_engine(rng, ctx, enabled=True):
    engine = stream.Engine()
    key1, key2 = rng.getrandbits(128), rng.getrandbits(128)
    words = keys.load_words(ctx, False, key1, rng) + keys.load_words(ctx, True, key2, rng)
    keys.apply_loads(engine, keys.parse_loads(words))
    engine.context(ctx).enabled = enabled
    return engine, key1, key2


def random_unit(rng):
    return rng.getrandbits(128), bytes(rng.getrandbits(8) for _ in range(xts.UNIT_BYTES))


def test_processed_unit():
    rng = random.Random(400)
    engine, key1, key2 = loaded_engine(rng, 6)
    number, data = random_unit(rng)
    (out,) = engine.run(stream.unit_beats(6, True, number, data))
    assert not out.error
    assert out.data == xts.crypt_unit(key1, key2, number, data, decrypt=True)
    beats = out.beats()
    assert len(beats) == 512
    assert [b.last for b in beats].count(True) == 1 and beats[-1].last
    assert {b.user for b in beats} == {0x16}


@pytest.mark.parametrize("case", ["disabled", "no_data_key", "no_tweak_key", "short", "long"])
def test_refused_unit(case):
    rng = random.Random(500)
    engine, _, _ = loaded_engine(rng, 1, enabled=(case != "disabled"))
    if case == "no_data_key":
        engine.context(1).key1 = None
    if case == "no_tweak_key":
        engine.context(1).key2 = None
    number, data = random_unit(rng)
    last_at = {"short": 40, "long": 0}.get(case, stream.UNIT_BEATS)
    beats = stream.unit_beats(1, False, number, data, last_at)
    if case == "short":
        beats = beats[:40]
    (out,) = engine.run(beats)
    assert out.error
    assert out.data == bytes(xts.UNIT_BYTES)
    assert {b.user for b in out.beats()} == {0x21}


def test_framing_error_ends_unit():
    rng = random.Random(600)
    engine, key1, key2 = loaded_engine(rng, 2)
    number, data = random_unit(rng)
    short = stream.unit_beats(2, False, number, data, 10)[:10]
    good = stream.unit_beats(2, False, number, data)
    first, second = engine.run(short + good)
    assert first.error
    assert not second.error
    assert second.data == xts.crypt_unit(key1, key2, number, data)

    long = stream.unit_beats(2, False, number, data, 0)
    first, second = engine.run(long + good)
    assert first.error and not second.error


def test_dropped_block():
    rng = random.Random(700)
    engine, key1, key2 = loaded_engine(rng, 8)
    number, data = random_unit(rng)
    (out,) = engine.run(stream.unit_beats(8, False, number, data), {0: (3, 200)})
    expected = bytearray(xts.crypt_unit(key1, key2, number, data))
    expected[48:64] = bytes(16)
    expected[3200:3216] = bytes(16)
    assert out.error
    assert out.data == bytes(expected)
    assert {b.user for b in out.beats()} == {0x28}


def test_lane_result():
    rng = random.Random(800)
    round_keys = sm4.expand_key(rng.getrandbits(128))
    block = rng.getrandbits(128)
    data, error = stream.lane_result(round_keys, block, False)
    assert not error and data == sm4.crypt_round_keys(round_keys, block)
    assert stream.lane_result(round_keys, block, True, mismatch=True) == (0, True)

# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------


def test_load_words_share_format():
    rng = random.Random(900)
    key = rng.getrandbits(128)
    words = keys.load_words(11, True, key, rng)
    assert len(words) == 12 and [w.last for w in words] == [False] * 11 + [True]
    shares = [sm4.join_words(w.data for w in words[4 * s:4 * s + 4]) for s in range(3)]
    assert shares[0] ^ shares[1] ^ shares[2] == key
    assert key not in shares


def test_parse_loads():
    rng = random.Random(901)
    key = rng.getrandbits(128)
    good = keys.load_words(3, False, key, rng)
    early = keys.load_words(3, True, key, rng)[:5]
    early[-1].last = True
    late = keys.load_words(3, True, key, rng)
    late[-1].last = False
    junk = [keys.KeyWord(1, 3, False, False), keys.KeyWord(2, 3, False, True)]
    loads = keys.parse_loads(good + early + late + junk + good)
    assert [(l.ctx, l.tweak, l.key) for l in loads] == [
        (3, False, key), (3, True, None), (3, True, None), (3, False, key)]


def test_discarded_load_clears_key():
    rng = random.Random(902)
    engine, _, _ = loaded_engine(rng, 4)
    words = keys.load_words(4, False, rng.getrandbits(128), rng)[:6]
    words[-1].last = True
    keys.apply_loads(engine, keys.parse_loads(words))
    number, data = random_unit(rng)
    (out,) = engine.run(stream.unit_beats(4, False, number, data))
    assert out.error


def test_lane_writes():
    rng = random.Random(903)
    key = rng.getrandbits(128)
    writes = keys.lane_writes(5, key, rng)
    assert [a for a, _ in writes] == list(range(160, 192))
    assert [keys.lane_round_key(d) for _, d in writes] == sm4.expand_key(key)
    assert all((d & 0xFFFFFFFF) != keys.lane_round_key(d) for _, d in writes)

# ----------------------------------------------------------------------------
# Mask generators
# ----------------------------------------------------------------------------


def test_mask_reset_outputs():
    generator = maskgen.MaskGenerator()
    assert generator.masks()[0] == 0x6A09E667F3BCC908 ^ 0xBB67AE8584CAA73B
    assert len(set(generator.masks())) == maskgen.GENERATORS


def test_mask_step_keeps_samples_apart():
    rng = random.Random(24)
    states = {maskgen.step(rng.getrandbits(128)) for _ in range(2000)}
    assert len(states) == 2000
    assert maskgen.step(0) == 0


def _gf2_rank(rows):
    rank = 0
    rows = list(rows)
    while rows:
        pivot = rows.pop()
        if pivot == 0:
            continue
        rank += 1
        top = pivot.bit_length() - 1
        rows = [row ^ pivot if (row >> top) & 1 else row for row in rows]
    return rank


def _mask_bits(state, cycles, pick):
    bits = 0
    for cycle in range(cycles):
        bits = (bits << pick[1]) | ((maskgen.output(state) >> pick[0]) & ((1 << pick[1]) - 1))
        state = maskgen.step(state)
    return bits


# The generator is linear, so the 256 mask bits of a block's split (the top
# byte of 32 words) and of a tweak load (4 whole words) are linear functions
# of the 128 state bits, with rank 128, and satisfy 128 independent linear
# relations. The Block Specification states this limit, and the test holds
# its figure.
def test_mask_bits_of_a_split_and_a_load_have_rank_128():
    basis = [1 << bit for bit in range(128)]
    split = [_mask_bits(state, 32, (56, 8)) for state in basis]
    load = [_mask_bits(state, 4, (0, 64)) for state in basis]
    assert _gf2_rank(split) == 128
    assert _gf2_rank(load) == 128
    assert _gf2_rank(basis) == 128
    assert _gf2_rank([1, 2, 3]) == 2


def test_mask_seed_word_places():
    for k in range(2 * maskgen.SEEDED_WORDS):
        seeded = maskgen.MaskGenerator()
        plain = maskgen.MaskGenerator()
        for _ in range(k):
            seeded.clock(0)
            plain.clock()
        seeded.clock(0x80000001)
        plain.clock()
        generator = (k // 4) % 5
        difference = [a ^ b for a, b in zip(seeded.states, plain.states)]
        assert difference[generator] == 0x80000001 << (32 * (k % 4))
        assert sum(1 for d in difference if d) == 1
    assert seeded.seeded

# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------


def test_committed_cases_are_current():
    folder = os.path.join(ROOT, "tests", "cases")
    for name, text in gen_cases.generate().items():
        with open(os.path.join(folder, name)) as handle:
            assert handle.read() == text, name


def test_committed_sm4_blocks():
    with open(os.path.join(ROOT, "tests", "cases", "sm4_blocks.txt")) as handle:
        rows = [line.split() for line in handle if not line.startswith("#")]
    assert len(rows) == 16
    for key, plain, cipher in rows:
        assert sm4.decrypt(int(key, 16), int(cipher, 16)) == int(plain, 16)
