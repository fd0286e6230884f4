# ----------------------------------------------------------------------------
# leakage.py
# First-order leakage of the masked S-box
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import sys
import time
from fractions import Fraction

import numpy as np

from .sm4 import SBOX

# ----------------------------------------------------------------------------
# Field arithmetic
# ----------------------------------------------------------------------------

# The functions below follow the RTL functions of the same names bit for bit.
# They take integers or integer arrays and fill the tables further down.

A1_ROW = (0x26, 0x72, 0xA4, 0x18, 0x57, 0x40, 0x84, 0x7F)
A2_ROW = (0x55, 0x41, 0x76, 0xD1, 0x8A, 0x2A, 0x03, 0x2F)
C1 = 0xEA
C2 = 0xD3


def parity8(x):
    x = x ^ (x >> 4)
    x = x ^ (x >> 2)
    x = x ^ (x >> 1)
    return x & 1


def affine(rows, x):
    y = 0
    for i, row in enumerate(rows):
        y = y | (parity8(row & x) << i)
    return y


def gf4_mul(a, b):
    a1, a0 = (a >> 1) & 1, a & 1
    b1, b0 = (b >> 1) & 1, b & 1
    high = (a1 & b1) ^ (a1 & b0) ^ (a0 & b1)
    low = (a1 & b1) ^ (a0 & b0)
    return (high << 1) | low


def gf4_square(a):
    a1, a0 = (a >> 1) & 1, a & 1
    return (a1 << 1) | (a1 ^ a0)


def gf4_nu_square(a):
    return ((a & 1) << 1) | ((a >> 1) & 1)


def gf4_nu_mul(a):
    a1, a0 = (a >> 1) & 1, a & 1
    return ((a1 ^ a0) << 1) | a1


def gf16_mul(a, b):
    high = gf4_mul(a >> 2, b >> 2)
    mixed = gf4_mul(a >> 2, b & 3) ^ gf4_mul(a & 3, b >> 2)
    low = gf4_mul(a & 3, b & 3)
    return ((high ^ mixed) << 2) | (gf4_nu_mul(high) ^ low)


def gf16_square(a):
    return (gf4_square(a >> 2) << 2) | (gf4_nu_square(a >> 2) ^ gf4_square(a & 3))


def gf16_lambda_square(a):
    return gf16_mul(9, gf16_square(a))


def norm8_quad(x):
    return gf16_lambda_square(x >> 4) ^ gf16_mul(x >> 4, x & 15) ^ gf16_square(x & 15)


def norm8_cross(x, y):
    return gf16_mul(x >> 4, y & 15) ^ gf16_mul(x & 15, y >> 4)


def norm4_quad(x):
    return gf4_nu_square(x >> 2) ^ gf4_mul(x >> 2, x & 3) ^ gf4_square(x & 3)


def norm4_cross(x, y):
    return gf4_mul(x >> 2, y & 3) ^ gf4_mul(x & 3, y >> 2)


def scale4(d, g):
    return (gf4_mul(d >> 2, g) << 2) | gf4_mul((d >> 2) ^ (d & 3), g)


def scale8(a, d):
    return (gf16_mul(a >> 4, d) << 4) | gf16_mul((a >> 4) ^ (a & 15), d)


def gf256_mul(a, b):
    high = gf16_mul(a >> 4, b >> 4)
    mixed = gf16_mul(a >> 4, b & 15) ^ gf16_mul(a & 15, b >> 4)
    low = gf16_mul(a & 15, b & 15)
    return ((high ^ mixed) << 4) | (gf16_mul(9, high) ^ low)


def conjugate4(d):
    return (d & 0xC) | (((d >> 2) ^ d) & 3)


def conjugate8(a):
    return (a & 0xF0) | (((a >> 4) ^ a) & 15)


# Release 2.0 corrections. THETA lies outside the subfield that holds the
# scalar shares, and OMEGA is W, a cube root of unity.
THETA3 = 0x4
THETA4 = 0x10
OMEGA = 0x2


def correct3(d, e):
    return gf16_mul(conjugate4(d), THETA3 ^ gf4_mul(OMEGA, gf4_square(e)))


def correct4(a, v):
    return gf256_mul(conjugate8(a), THETA4 ^ gf16_mul(OMEGA, v))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def _table(function, bits):
    return np.asarray(function(np.arange(1 << bits, dtype=np.int64)), dtype=np.uint8)


MAP_IN = np.stack([_table(lambda x: affine(A1_ROW, x) ^ (C1 if i == 0 else 0), 8) for i in range(3)])
MAP_OUT = np.stack([_table(lambda x: affine(A2_ROW, x) ^ (C2 if i == 0 else 0), 8) for i in range(3)])
NORM8_QUAD = _table(norm8_quad, 8)
NORM8_CROSS = _table(lambda v: norm8_cross(v >> 8, v & 255), 16)
NORM4_QUAD = _table(norm4_quad, 4)
NORM4_CROSS = _table(lambda v: norm4_cross(v >> 4, v & 15), 8)
GF4_SQUARE = _table(gf4_square, 2)
SCALE4 = _table(lambda v: scale4(v >> 2, v & 3), 6)
SCALE8 = _table(lambda v: scale8(v >> 4, v & 15), 12)
GF4_MUL = _table(lambda v: gf4_mul(v >> 2, v & 3), 4)
GF16_MUL = _table(lambda v: gf16_mul(v >> 4, v & 15), 8)
GF256_MUL = _table(lambda v: gf256_mul(v >> 8, v & 255), 16)
CONJUGATE4 = _table(conjugate4, 4)
CONJUGATE8 = _table(conjugate8, 8)


def _index(high, low, low_bits):
    return (np.asarray(high, dtype=np.intp) << low_bits) | np.asarray(low, dtype=np.intp)


def _mask(fresh, shift, width, i):
    """Share i of the sharing of zero (m1, m2, m1 xor m2) held in the fresh bits."""
    fresh = np.asarray(fresh, dtype=np.int64)
    first = (fresh >> shift) & ((1 << width) - 1)
    second = (fresh >> (shift + width)) & ((1 << width) - 1)
    return (first, second, first ^ second)[i].astype(np.uint8)

# ----------------------------------------------------------------------------
# Share functions
# ----------------------------------------------------------------------------

# Each function gives share i of one register from the words listed for it in
# the sharing's registers (share offsets taken modulo 3) and the fresh bits of
# the cycle. Both releases have the same registers, and stage3_inverse holds
# the GF(16) inverse shares in release 1.3 and the v shares in release 2.0.


def _stage1_a(i, words, fresh):
    return MAP_IN[i][words[0]]


def _norm8(i, words):
    high = MAP_IN[(i + 1) % 3][words[0]]
    low = MAP_IN[(i + 2) % 3][words[1]]
    return NORM8_QUAD[high] ^ NORM8_CROSS[_index(high, low, 8)]


def _norm4(words):
    return NORM4_QUAD[words[0]] ^ NORM4_CROSS[_index(words[0], words[1], 4)]


def _inverse4(words):
    d_next, d_last = words[0], words[1]
    g_next, g_last = GF4_SQUARE[words[2]], GF4_SQUARE[words[3]]
    return (SCALE4[_index(d_next, g_next, 2)] ^ SCALE4[_index(d_next, g_last, 2)]
            ^ SCALE4[_index(d_last, g_next, 2)])


def _inverse8(words):
    a_next, a_last, v_next, v_last = words
    return (SCALE8[_index(a_next, v_next, 4)] ^ SCALE8[_index(a_next, v_last, 4)]
            ^ SCALE8[_index(a_last, v_next, 4)])


def _copy(i, words, fresh):
    return np.asarray(words[0], dtype=np.uint8)


# Release 1.3

def _stage1_d_1_3(i, words, fresh):
    value = _norm8(i, words)
    if i < 2:
        value = value ^ (np.asarray(fresh) & 3).astype(np.uint8)
    return value


def _stage2_e_1_3(i, words, fresh):
    return _norm4(words) ^ _mask(fresh, 2, 2, i)


def _stage3_inverse_1_3(i, words, fresh):
    return _inverse4(words) ^ _mask(fresh, 6, 4, i)


def _stage4_out_1_3(i, words, fresh):
    return MAP_OUT[i][_inverse8(words)]


# Release 2.0

def _stage1_d_2_0(i, words, fresh):
    return _norm8(i, words) ^ _mask(fresh, 0, 4, i)


def _stage2_e_2_0(i, words, fresh):
    return _norm4(words) ^ _mask(fresh, 8, 2, i)


# The products and their corrections c3 and c4 are gathered by share, as the
# RTL writes them: with b = conj(a), b1 v1 + b1 v2 + b2 v1 + c(a1, v1) + c(a2, v2)
# is b1 (W^2 v1 + v2) + b2 (v1 + W v2) + theta (b1 + b2).

def _stage3_inverse_2_0(i, words, fresh):
    d_next, d_last, e_next, e_last = words
    g_next, g_last = GF4_SQUARE[e_next], GF4_SQUARE[e_last]
    first = GF4_MUL[_index(OMEGA ^ 1, g_next, 2)] ^ g_last
    second = g_next ^ GF4_MUL[_index(OMEGA, g_last, 2)]
    theta = GF16_MUL[_index(THETA3, CONJUGATE4[d_next] ^ CONJUGATE4[d_last], 4)]
    return SCALE4[_index(d_next, first, 2)] ^ SCALE4[_index(d_last, second, 2)] ^ theta


def _stage4_out_2_0(i, words, fresh):
    a_next, a_last, v_next, v_last = words
    first = GF16_MUL[_index(OMEGA ^ 1, v_next, 4)] ^ v_last
    second = v_next ^ GF16_MUL[_index(OMEGA, v_last, 4)]
    theta = GF256_MUL[_index(THETA4, CONJUGATE8[a_next] ^ CONJUGATE8[a_last], 8)]
    value = SCALE8[_index(a_next, first, 4)] ^ SCALE8[_index(a_last, second, 4)] ^ theta
    return MAP_OUT[i][value]


class Register:

    def __init__(self, name, stage, width, sources, function):
        self.name = name
        self.stage = stage
        self.width = width
        self.sources = sources
        self.function = function


def _registers(stage1_d, stage2_e, stage3_inverse, stage4_out):
    return (
        Register("stage1_a", 1, 8, (("in_share", 0),), _stage1_a),
        Register("stage1_d", 1, 4, (("in_share", 1), ("in_share", 2)), stage1_d),
        Register("stage2_a", 2, 8, (("stage1_a", 0),), _copy),
        Register("stage2_d", 2, 4, (("stage1_d", 0),), _copy),
        Register("stage2_e", 2, 2, (("stage1_d", 1), ("stage1_d", 2)), stage2_e),
        Register("stage3_a", 3, 8, (("stage2_a", 0),), _copy),
        Register("stage3_inverse", 3, 4, (("stage2_d", 1), ("stage2_d", 2),
                                          ("stage2_e", 1), ("stage2_e", 2)), stage3_inverse),
        Register("stage4_out", 4, 8, (("stage3_a", 1), ("stage3_a", 2),
                                      ("stage3_inverse", 1), ("stage3_inverse", 2)), stage4_out),
    )


STAGES = 4
FRESH_BITS = 14


class Sharing:
    """The share functions of one release, and the fresh bits of each stage."""

    def __init__(self, name, registers, stage_fresh):
        self.name = name
        self.registers = registers
        self.stage_fresh = stage_fresh
        self.by_name = {register.name: register for register in registers}
        self.width = {"in_share": 8}
        self.width.update({register.name: register.width for register in registers})
        self.groups = ("in_share",) + tuple(register.name for register in registers)

    def stage_registers(self, stage):
        return [register for register in self.registers if register.stage == stage]

    def cone_table(self, register, share, fresh=0):
        """Share function over every value of its source words, source 0 highest."""
        widths = [self.width[group] for group, _ in register.sources]
        total = sum(widths)
        index = np.arange(1 << total, dtype=np.int64)
        words = []
        shift = total
        for width in widths:
            shift -= width
            words.append(((index >> shift) & ((1 << width) - 1)).astype(np.uint8))
        return register.function(share, words, fresh), widths

    def cone_support(self, register, share):
        """Source bits on which each bit of the share depends, as (group, share, bit)."""
        table, widths = self.cone_table(register, share)
        index = np.arange(table.size, dtype=np.int64)
        inputs = []
        shift = sum(widths)
        for (group, offset), width in zip(register.sources, widths):
            shift -= width
            for bit in range(width):
                inputs.append((1 << (shift + bit), (group, (share + offset) % 3, bit)))
        support = [set() for _ in range(register.width)]
        for flip, name in inputs:
            change = table ^ table[index ^ flip]
            seen = np.bitwise_or.reduce(change)
            for bit in range(register.width):
                if (seen >> bit) & 1:
                    support[bit].add(name)
        return support

    def fresh_support(self, register, share):
        """Fresh bits on which each bit of the share depends."""
        base, _ = self.cone_table(register, share, 0)
        support = [set() for _ in range(register.width)]
        own = self.stage_fresh[register.stage]
        others, _ = self.cone_table(register, share, ((1 << FRESH_BITS) - 1) & ~own)
        candidates = [bit for bit in range(FRESH_BITS) if (own >> bit) & 1 or np.any(others != base)]
        for bit in candidates:
            table, _ = self.cone_table(register, share, 1 << bit)
            seen = int(np.bitwise_or.reduce(table ^ base))
            for position in range(register.width):
                if (seen >> position) & 1:
                    support[position].add(bit)
        return support


RELEASE_1_3 = Sharing("1.3",
                      _registers(_stage1_d_1_3, _stage2_e_1_3, _stage3_inverse_1_3, _stage4_out_1_3),
                      {1: 0x0003, 2: 0x003C, 3: 0x3FC0, 4: 0x0000})
RELEASE_2_0 = Sharing("2.0",
                      _registers(_stage1_d_2_0, _stage2_e_2_0, _stage3_inverse_2_0, _stage4_out_2_0),
                      {1: 0x00FF, 2: 0x0F00, 3: 0x0000, 4: 0x0000})
SHARINGS = {sharing.name: sharing for sharing in (RELEASE_1_3, RELEASE_2_0)}


def sharing(name):
    if name not in SHARINGS:
        raise ValueError(f"no sharing {name}, known: {', '.join(SHARINGS)}")
    return SHARINGS[name]


# Names of release 1.3, which the trace check and the tests use
REGISTERS = RELEASE_1_3.registers
BY_NAME = RELEASE_1_3.by_name
WIDTH = RELEASE_1_3.width
GROUPS = RELEASE_1_3.groups
STAGE_FRESH = RELEASE_1_3.stage_fresh

# ----------------------------------------------------------------------------
# Share model
# ----------------------------------------------------------------------------


class ShareModel:
    """The share functions of a sharing, with the fresh bits in `tied` held at zero."""

    def __init__(self, tied=0, sharing=RELEASE_1_3):
        self.tied = tied
        self.sharing = sharing
        self._fresh = {}

    def step(self, stage, values, fresh):
        fresh = np.asarray(fresh, dtype=np.int64) & ~self.tied
        result = {}
        for register in self.sharing.stage_registers(stage):
            result[register.name] = [
                register.function(i, [values[group][(i + offset) % 3]
                                      for group, offset in register.sources], fresh)
                for i in range(3)]
        return result

    def run(self, shares, fresh, last=STAGES):
        values = {"in_share": [np.asarray(share, dtype=np.uint8) for share in shares]}
        for stage in range(1, last + 1):
            values.update(self.step(stage, values, fresh))
        return values

    def sbox(self, shares, fresh):
        out = self.run(shares, fresh)["stage4_out"]
        return out[0] ^ out[1] ^ out[2]

    def register_fresh(self, register):
        """Untied fresh bits that any share of the register reads."""
        if register.name not in self._fresh:
            bits = 0
            for share in range(3):
                for support in self.sharing.fresh_support(register, share):
                    for bit in support:
                        bits |= 1 << bit
            self._fresh[register.name] = bits & ~self.tied
        return self._fresh[register.name]

    def fresh_enters_last(self, register, share):
        """True when the share is its unmasked value XOR a function of the fresh bits alone."""
        base, _ = self.sharing.cone_table(register, share, 0)
        for value in _subset_values(self.sharing.stage_fresh[register.stage] & ~self.tied):
            table, _ = self.sharing.cone_table(register, share, int(value))
            if np.unique(table ^ base).size != 1:
                return False
        return True

    def mask_values(self, register, share):
        """Mask XORed into the share for every value of the register's untied fresh bits."""
        values = _subset_values(self.register_fresh(register))
        zero_words = [np.zeros(values.size, dtype=np.uint8) for _ in register.sources]
        base = register.function(share, zero_words, 0)
        return register.function(share, zero_words, values) ^ base

    def refreshed(self, register):
        """Whether the register's fresh bits give its shares 1 and 2 uniform and independent.

        That holds when the bits are read by no other register, enter last,
        map one to one onto the masks of shares 1 and 2, and cancel in the XOR
        of the three shares. Given every other value, shares 1 and 2 are then
        uniform, and share 0 is their XOR with the unmasked value.
        """
        bits = self.register_fresh(register)
        if not bits or bin(bits).count("1") != 2 * register.width:
            return False
        for other in self.sharing.registers:
            if other is not register and self.register_fresh(other) & bits:
                return False
        if not all(self.fresh_enters_last(register, share) for share in range(3)):
            return False
        masks = [self.mask_values(register, share).astype(np.int64) for share in range(3)]
        joint = masks[1] << register.width | masks[2]
        return not np.any(masks[0] ^ masks[1] ^ masks[2]) and np.unique(joint).size == 1 << (2 * register.width)


def _subset_values(mask):
    values = [0]
    for bit in range(FRESH_BITS):
        if (mask >> bit) & 1:
            values = values + [v | (1 << bit) for v in values]
    return np.array(sorted(values), dtype=np.int64)

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------


class ProbeClass:

    def __init__(self, title, observed, probes, sets):
        self.title = title
        self.observed = observed
        self.probes = probes
        self.sets = sets


# Probes of equal size are put in the order of their bits, not of their
# hashes, which change from run to run, so that the probe reported for a
# class is the same in every run.
def _maximal(sets, groups):
    unique = sorted(set(sets), key=lambda probe: (-len(probe), sorted(probe)))
    kept = []
    for candidate in unique:
        if not any(candidate < other for other in kept):
            kept.append(candidate)
    return [tuple(sorted(probe, key=lambda bit: (groups.index(bit[0]), bit[1], bit[2]))) for probe in kept]


def probe_classes(stages=range(1, STAGES + 1), pairs=True, sharing=RELEASE_1_3):
    classes = []
    for stage in stages:
        bit_sets = []
        word_sets = []
        probes = 0
        for register in sharing.stage_registers(stage):
            for share in range(3):
                support = sharing.cone_support(register, share)
                bit_sets.extend(frozenset(bits) for bits in support if bits)
                word_sets.append(frozenset().union(*support))
                probes += register.width
        classes.append(ProbeClass(f"stage {stage} cones, bit", stage - 1, probes,
                                  _maximal(bit_sets, sharing.groups)))
        classes.append(ProbeClass(f"stage {stage} cones, word", stage - 1, 3 * len(sharing.stage_registers(stage)),
                                  _maximal(word_sets, sharing.groups)))
    if pairs:
        sets = _maximal((frozenset(("stage4_out", share, bit) for share in (first, (first + 1) % 3)
                                   for bit in range(8)) for first in range(3)), sharing.groups)
        classes.append(ProbeClass("output share pairs", 4, 3, sets))
    return classes

# ----------------------------------------------------------------------------
# Enumeration plans
# ----------------------------------------------------------------------------

# Values are enumerated over seed groups: the two free input shares ("in",
# 16 bits, the third share is the secret XOR the two), single fresh bits, and
# the two free shares of a register that is seeded in place of its cone. A
# register is seeded when its own fresh bits refresh it (ShareModel.refreshed),
# or, for one plan, when its sharing was found uniform for every secret and no
# other value of the plan depends on the seeds of its cone, so that it is
# independent of them. Either way the enumeration stays exact.

SEED_LIMIT = 26


def _seed_width(seed, sharing):
    if seed[0] == "in":
        return 16
    if seed[0] == "fresh":
        return 1
    return 2 * sharing.width[seed[1]]


def _seed_order(seed):
    return ({"in": 0, "fresh": 1, "seed": 2}[seed[0]], str(seed[1:]))


class Plan:

    def __init__(self, seeds, cuts, sharing):
        self.seeds = tuple(sorted(seeds, key=_seed_order))
        self.cuts = frozenset(cuts)
        self.bits = sum(_seed_width(seed, sharing) for seed in self.seeds)

    def key(self):
        return self.seeds, self.cuts


class Planner:

    def __init__(self, model):
        self.model = model
        self.sharing = model.sharing
        self.refreshed = {register.name for register in self.sharing.registers if model.refreshed(register)}
        self.uniform = set()
        self._fresh = {register.name: model.register_fresh(register) for register in self.sharing.registers}

    def own_fresh(self, name):
        if name in self.refreshed:
            return set()
        return {("fresh", bit) for bit in range(FRESH_BITS) if (self._fresh[name] >> bit) & 1}

    def cone_seeds(self, name, cuts):
        """Seeds on which a register computed from its sources depends."""
        seeds = set(self.own_fresh(name))
        for group, _ in self.sharing.by_name[name].sources:
            seeds |= self.seeds(group, cuts)
        return seeds

    def seeds(self, group, cuts):
        if group == "in_share":
            return {("in",)}
        if group in self.refreshed or group in cuts:
            return {("seed", group)}
        return self.cone_seeds(group, cuts)

    def plan(self, groups, computed=()):
        """Plan for the groups seen; registers in `computed` are taken from their sources."""
        cuts = frozenset()
        while True:
            seeds = self._reached(groups, computed, cuts)
            plan = Plan(seeds, cuts, self.sharing)
            if plan.bits <= SEED_LIMIT:
                return plan
            # A register that the probe does not see is cut first, so that
            # the values seen are computed from their cones where they can be.
            best = None
            for name in sorted(self.uniform - self.refreshed - cuts - set(computed)):
                trial = cuts | {name}
                reached = self._reached(groups, computed, trial)
                if ("seed", name) not in reached:
                    continue
                if self.cone_seeds(name, cuts) & (reached - {("seed", name)}):
                    continue
                candidate = Plan(reached, trial, self.sharing)
                if candidate.bits >= plan.bits:
                    continue
                order = (candidate.bits > SEED_LIMIT, name in groups, candidate.bits)
                if best is None or order < best[0]:
                    best = (order, candidate)
            if best is None:
                raise ValueError(f"{plan.bits} seed bits for {sorted(groups)}, too many to enumerate")
            cuts = best[1].cuts

    def _reached(self, groups, computed, cuts):
        seeds = set()
        for group in groups:
            if group in computed:
                seeds |= self.cone_seeds(group, cuts)
            else:
                seeds |= self.seeds(group, cuts)
        return seeds


class Values:
    """Every share word of a plan for one secret, computed on demand."""

    def __init__(self, planner, plan, secret, unmasked, computed=()):
        self.planner = planner
        self.sharing = planner.sharing
        self.plan = plan
        self.secret = secret
        self.unmasked = unmasked
        self.computed = set(computed)
        self.index = np.arange(1 << plan.bits, dtype=np.int64)
        self.fields = {}
        self.fresh = np.zeros(1, dtype=np.int64)
        shift = 0
        for seed in plan.seeds:
            width = _seed_width(seed, self.sharing)
            if seed[0] == "fresh":
                self.fresh = self.fresh | (((self.index >> shift) & 1) << seed[1])
            else:
                half = width // 2
                self.fields[seed] = (((self.index >> shift) & ((1 << half) - 1)).astype(np.uint8),
                                     ((self.index >> (shift + half)) & ((1 << half) - 1)).astype(np.uint8))
            shift += width
        self.memo = {}

    def word(self, group, share):
        key = (group, share)
        if key not in self.memo:
            self.memo[key] = self._word(group, share)
        return self.memo[key]

    def _word(self, group, share):
        if group == "in_share":
            free1, free2 = self.fields[("in",)]
            return (np.uint8(self.secret) ^ free1 ^ free2, free1, free2)[share]
        seeded = (group in self.planner.refreshed or group in self.plan.cuts) and group not in self.computed
        if seeded:
            free1, free2 = self.fields[("seed", group)]
            return (np.uint8(self.unmasked[group]) ^ free1 ^ free2, free1, free2)[share]
        register = self.sharing.by_name[group]
        words = [self.word(source, (share + offset) % 3) for source, offset in register.sources]
        return register.function(share, words, self.fresh & ~self.planner.model.tied)

    def words(self, group):
        return [self.word(group, share) for share in range(3)]


def observation(values, probe):
    """Index of the observed tuple, word by word in the sharing's group order."""
    sharing = values.sharing
    index = None
    words = {}
    for group, share, bit in probe:
        words.setdefault((group, share), []).append(bit)
    for (group, share) in sorted(words, key=lambda key: (sharing.groups.index(key[0]), key[1])):
        bits = sorted(words[(group, share)])
        word = values.word(group, share)
        if len(bits) == sharing.width[group]:
            part = word.astype(np.int64)
        else:
            part = _compress_table(sharing.width[group], bits)[word]
        index = part if index is None else (index << len(bits)) | part
    return np.broadcast_to(index, values.index.shape)


def _compress_table(width, bits):
    value = np.arange(1 << width, dtype=np.int64)
    result = np.zeros(1 << width, dtype=np.int64)
    for position, bit in enumerate(bits):
        result |= ((value >> bit) & 1) << position
    return result


def _free_shares(values, names):
    """Index of shares 1 and 2 of every register named, and the number of bits."""
    index = np.zeros(values.index.shape, dtype=np.int64)
    bits = 0
    for name in names:
        width = values.sharing.width[name]
        for share in (1, 2):
            index = (index << width) | values.word(name, share).astype(np.int64)
            bits += width
    return index, bits

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# Histograms up to this many bins are kept whole for every secret; larger ones
# are compared with the first secret's.
WHOLE_BINS = 1 << 16

_WORK = {}


def _map(function, secrets, jobs):
    if jobs <= 1 or len(secrets) < 2:
        return [function(secret) for secret in secrets]
    context = multiprocessing.get_context("fork")
    with context.Pool(jobs) as pool:
        return pool.map(function, secrets, chunksize=1)


def _register_pass(secret):
    """Unmasked value of a register and whether its sharing is uniform, for one secret."""
    work = _WORK
    name = work["name"]
    values = Values(work["planner"], work["plan"], secret, work["unmasked"][secret], computed=(name,))
    shares = values.words(name)
    sums = np.unique(shares[0] ^ shares[1] ^ shares[2])
    uniform = False
    if work["check_uniform"]:
        index, bits = _free_shares(values, (name,))
        counts = np.bincount(index, minlength=1 << bits)
        uniform = bool(counts.min() == counts.max() > 0)
    return [int(value) for value in sums], uniform


def _component_pass(secret):
    work = _WORK
    values = Values(work["planner"], work["plan"], secret, work["unmasked"][secret], computed=work["names"])
    index, bits = _free_shares(values, work["names"])
    counts = np.bincount(index, minlength=1 << bits)
    return bool(counts.min() == counts.max() > 0)


def _histograms(secret):
    work = _WORK
    results = []
    for plan, probes in work["plans"]:
        values = Values(work["planner"], plan, secret, work["unmasked"][secret])
        for probe in probes:
            counts = np.bincount(observation(values, probe), minlength=1 << len(probe))
            if counts.size <= WHOLE_BINS:
                results.append(counts)
            else:
                reference = work["references"].get(probe)
                results.append(counts if reference is None else int(np.abs(counts - reference).sum()))
        del values
    return results


def pair_distance(counts, secrets):
    """Largest distance between two secrets, their pair, and the secret farthest from the mean."""
    counts = np.asarray(counts, dtype=np.int64)
    total = int(counts[0].sum())
    first_row = {}
    for row in range(len(counts)):
        first_row.setdefault(counts[row].tobytes(), row)
    rows = sorted(first_row.values())
    unique = counts[rows]
    best = (0, None)
    for first in range(len(unique) - 1):
        distances = np.abs(unique[first + 1:] - unique[first]).sum(axis=1)
        second = int(np.argmax(distances))
        if distances[second] > best[0]:
            best = (int(distances[second]), (first, first + 1 + second))
    pair = None
    if best[1] is not None:
        pair = tuple(secrets[rows[member]] for member in best[1])
    spread = np.abs(len(secrets) * counts - counts.sum(axis=0)).sum(axis=1)
    worst = secrets[int(np.argmax(spread))] if spread.max() > 0 else None
    return Fraction(best[0], 2 * total), pair, worst


class Result:

    def __init__(self, probe_class, distance, pair, worst, bits, seeds, exact=True):
        self.probe_class = probe_class
        self.distance = distance
        self.pair = pair
        self.worst = worst
        self.bits = bits
        self.seeds = seeds
        self.exact = exact


class Analysis:

    def __init__(self, model=None, secrets=range(256), jobs=1):
        self.model = model or ShareModel()
        self.sharing = self.model.sharing
        self.secrets = list(secrets)
        self.jobs = jobs
        self.planner = Planner(self.model)
        self.unmasked = {secret: {} for secret in self.secrets}
        self.register_uniform = {}
        self.stage_uniform = {}

    @property
    def refreshed(self):
        return self.planner.refreshed

    def _run(self, function, **work):
        _WORK.clear()
        _WORK.update(work)
        return _map(function, self.secrets, self.jobs)

    def registers(self, last=STAGES):
        """Unmasked value and uniformity of every register up to stage `last`, stage by stage."""
        for register in self.sharing.registers:
            name = register.name
            if register.stage > last or name in self.register_uniform:
                continue
            plan = self.planner.plan({group for group, _ in register.sources} | {name}, computed=(name,))
            results = self._run(_register_pass, planner=self.planner, plan=plan, name=name,
                                unmasked=self.unmasked, check_uniform=name not in self.refreshed)
            for secret, (sums, uniform) in zip(self.secrets, results):
                if len(sums) != 1:
                    raise ValueError(f"{name} shares of secret {secret:#04x} sum to {len(sums)} values")
                self.unmasked[secret][name] = sums[0]
            if name in self.refreshed:
                self.register_uniform[name] = True
            else:
                self.register_uniform[name] = all(uniform for _, uniform in results)
                if self.register_uniform[name]:
                    self.planner.uniform.add(name)

    def stages(self):
        """Whether the joint sharing of every stage's registers is uniform for every secret.

        Registers whose cones share no seed are independent, so a stage is
        uniform when each group of registers that do share seeds is. A
        refreshed register is uniform and independent of all others.
        """
        self.registers()
        for stage in range(1, STAGES + 1):
            names = [register.name for register in self.sharing.stage_registers(stage)]
            components = []
            for name in names:
                if name in self.refreshed:
                    continue
                seeds = self.planner.cone_seeds(name, frozenset())
                joined = [component for component in components if component[1] & seeds]
                for component in joined:
                    components.remove(component)
                    seeds |= component[1]
                components.append(([name] + [member for component in joined for member in component[0]], seeds))
            uniform = True
            for members, _ in components:
                if len(members) == 1:
                    uniform = uniform and self.register_uniform[members[0]]
                    continue
                groups = {group for member in members for group, _ in self.sharing.by_name[member].sources}
                plan = self.planner.plan(groups | set(members), computed=tuple(members))
                results = self._run(_component_pass, planner=self.planner, plan=plan, names=tuple(members),
                                    unmasked=self.unmasked)
                uniform = uniform and all(results)
            self.stage_uniform[stage] = uniform
        return self.stage_uniform

    def run(self, classes):
        # A probe of stage k sees registers of stage k-1 at most, and the
        # output pairs are planned from stage 3.
        self.registers(min(max(probe_class.observed for probe_class in classes), STAGES - 1))
        plans = {}
        probe_plan = {}
        for probe_class in classes:
            for probe in probe_class.sets:
                plan = self.planner.plan({group for group, _, _ in probe})
                plans.setdefault(plan.key(), (plan, []))
                if probe not in plans[plan.key()][1]:
                    plans[plan.key()][1].append(probe)
                probe_plan[probe] = plan
        ordered = [(plan, probes) for plan, probes in plans.values()]
        probes = [probe for _, group in ordered for probe in group]

        first_secret = self.secrets[:1]
        _WORK.clear()
        _WORK.update(planner=self.planner, plans=ordered, unmasked=self.unmasked, references={})
        first = _histograms(first_secret[0])
        references = {probe: counts for probe, counts in zip(probes, first) if counts.size > WHOLE_BINS}
        _WORK["references"] = references
        rest = _map(_histograms, self.secrets[1:], self.jobs)
        per_probe = {probe: [first[n]] + [result[n] for result in rest] for n, probe in enumerate(probes)}

        results = []
        for probe_class in classes:
            best = None
            for probe in probe_class.sets:
                data = per_probe[probe]
                if data[0].size <= WHOLE_BINS:
                    distance, pair, worst = pair_distance(data, self.secrets)
                    exact = True
                else:
                    total = int(data[0].sum())
                    away = [0] + data[1:]
                    largest = max(away)
                    distance = Fraction(largest, 2 * total)
                    pair = (self.secrets[0], self.secrets[int(np.argmax(away))]) if largest else None
                    worst = pair[1] if pair else None
                    exact = largest == 0
                candidate = Result(probe_class, distance, pair, worst, len(probe), probe_plan[probe].bits, exact)
                if best is None or candidate.distance > best.distance:
                    best = candidate
            results.append(best)
        return results


def check_fresh_use(model):
    """Registers whose fresh bits are not XORed in last or come from another stage."""
    faults = []
    sharing = model.sharing
    for register in sharing.registers:
        others = ((1 << FRESH_BITS) - 1) & ~sharing.stage_fresh[register.stage]
        for share in range(3):
            base, _ = sharing.cone_table(register, share, 0)
            foreign, _ = sharing.cone_table(register, share, others)
            if np.any(base != foreign):
                faults.append(f"{register.name}[{share}] uses fresh bits of another stage")
            if not model.fresh_enters_last(register, share):
                faults.append(f"{register.name}[{share}] does not XOR its fresh bits in last")
    return faults


def check_correct(model, seed=7):
    """Mismatches against the SM4 S-box over every input sharing, with random fresh bits."""
    index = np.arange(1 << 24, dtype=np.int64)
    secret = (index >> 16).astype(np.uint8)
    free1 = (index & 255).astype(np.uint8)
    free2 = ((index >> 8) & 255).astype(np.uint8)
    fresh = np.random.default_rng(seed).integers(0, 1 << FRESH_BITS, index.size)
    out = model.sbox([secret ^ free1 ^ free2, free1, free2], fresh)
    return int(np.count_nonzero(out != np.frombuffer(SBOX, dtype=np.uint8)[secret]))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

PROBE_TEXT = """\
Probes. A probe on the input of one register bit of stage k is glitch-extended:
it sees every register bit of stage k-1 on which that bit depends (the S-box
input shares for stage 1) and the fresh bits XORed into it. Dependence is that
of the function, the least that any netlist of the cone reads. A word probe
sees the union of these over one share word of a register. An output pair
probe sees two whole output share registers (stage4_out), as a cone of the
next round that reads shares i+1 and i+2 does. The fresh bits XORed into a cone
enter it last and are used nowhere before it, so they are uniform and
independent of the bits it sees and cannot change a distance. They are left
out of the enumeration. Transitions between cycles are not modelled.
Distributions are exact, for every secret, over both free input shares (the
third is the secret XOR the two) and every fresh bit feeding the bits seen.
A register refreshed by its own fresh bits, or found uniform and independent
of the rest of a probe's values, is enumerated over its two free shares in
place of its cone. Distance is the largest total variation distance between
two secrets' joint distributions of the bits seen, over the probes of a class.
The worst secret is the one farthest from the mean distribution over secrets,
for the probe of largest distance."""


def format_secret(secret):
    return "-" if secret is None else f"0x{secret:02x}"


def report(analysis, results, seconds, mismatches):
    sharing = analysis.sharing
    lines = [f"Sharing of release {sharing.name}", "", PROBE_TEXT, ""]
    lines.append(f"Output shares against the SM4 S-box over all 2^24 input sharings: {mismatches} mismatches.")
    refreshed = ", ".join(name for name in sharing.by_name if name in analysis.refreshed) or "none"
    lines.append(f"Registers refreshed by their own fresh bits: {refreshed}.")
    lines.append("")
    lines.append("Uniformity of each stage's output sharing, for every secret:")
    header = f"{'stage':5s} {'registers':44s} {'uniform':7s}"
    lines.append(header)
    lines.append("-" * len(header))
    for stage in range(1, STAGES + 1):
        names = [register.name for register in sharing.stage_registers(stage)]
        flags = [f"{name}{'' if analysis.register_uniform[name] else '*'}" for name in names]
        lines.append(f"{stage:<5d} {' '.join(flags):44s} {'yes' if analysis.stage_uniform[stage] else 'no':7s}")
    lines.append("A register marked * is not uniform on its own.")
    lines.append("")
    header = (f"{'probe class':26s} {'probes':>6s} {'bits seen':>9s} {'seeds':>6s} {'distance':>9s} "
              f"{'exact':>14s}  {'pair':9s}  {'worst':5s}")
    lines.append(header)
    lines.append("-" * len(header))
    for result in results:
        distance = f"{float(result.distance):.4f}" if result.distance else "0"
        exact = f"{result.distance.numerator}/{result.distance.denominator}" if result.distance else "0"
        if not result.exact:
            distance = ">=" + distance
            exact = ">=" + exact
        pair = "-" if result.pair is None else f"{format_secret(result.pair[0])} {format_secret(result.pair[1])}"
        lines.append(f"{result.probe_class.title:26s} {result.probe_class.probes:6d} {result.bits:9d} "
                     f"{'2^' + str(result.seeds):>6s} {distance:>9s} {exact:>14s}  {pair:9s}  "
                     f"{format_secret(result.worst)}")
    lines.append("")
    lines.append(f"{len(results)} probe classes in {seconds:.1f} s")
    return "\n".join(lines)

# ----------------------------------------------------------------------------
# RTL trace
# ----------------------------------------------------------------------------

TRACE_FIELDS = ("in_share", "fresh", "stage1_a", "stage1_d", "stage2_a", "stage2_d", "stage2_e",
                "stage3_a", "stage3_inverse", "stage4_out")


def parse_trace(lines):
    records = []
    for line in lines:
        if not line.startswith("TRACE "):
            continue
        fields = dict(item.split("=") for item in line.split()[1:])
        record = {"fresh": int(fields["fresh"], 16)}
        for name in TRACE_FIELDS:
            if name == "fresh":
                continue
            packed = int(fields[name], 16)
            width = WIDTH[name]
            record[name] = [(packed >> (width * share)) & ((1 << width) - 1) for share in range(3)]
        records.append(record)
    return records


def check_trace(records, model=None):
    """Each cycle's registers against the share functions of the cycle before."""
    model = model or ShareModel()
    errors = []
    for cycle in range(len(records) - 1):
        now, after = records[cycle], records[cycle + 1]
        for stage in range(1, STAGES + 1):
            values = model.step(stage, {name: [np.uint8(v) for v in now[name]] for name in GROUPS
                                        if name in now}, now["fresh"])
            for name, shares in values.items():
                got = after[name]
                want = [int(share) for share in shares]
                if got != want:
                    errors.append(f"cycle {cycle + 1}: {name} is {got}, model gives {want}")
        if cycle + 4 < len(records):
            secret = now["in_share"][0] ^ now["in_share"][1] ^ now["in_share"][2]
            out = records[cycle + 4]["stage4_out"]
            if out[0] ^ out[1] ^ out[2] != SBOX[secret]:
                errors.append(f"cycle {cycle + 4}: output shares sum to {out[0] ^ out[1] ^ out[2]:#04x}, "
                              f"S-box of {secret:#04x} is {SBOX[secret]:#04x}")
    return errors

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main(argv=None):
    parser = argparse.ArgumentParser(description="First-order leakage of the masked S-box")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--sharing", default="1.3", choices=sorted(SHARINGS),
                        help="release whose S-box sharing is modelled")
    parser.add_argument("--trace", help="check a bench trace of the RTL against the share functions")
    parser.add_argument("--expect", help="file of report lines that the result must contain, in order")
    args = parser.parse_args(argv)
    model = ShareModel(sharing=sharing(args.sharing))

    if args.trace:
        with open(args.trace) as handle:
            records = parse_trace(handle)
        if len(records) < 8:
            print(f"trace {args.trace}: FAIL: {len(records)} cycles")
            return 1
        errors = check_trace(records, model)
        for error in errors[:20]:
            print(error)
        print(f"trace {args.trace}: {len(records)} cycles, {len(errors)} mismatches against "
              f"the sharing of release {args.sharing}: {'FAIL' if errors else 'PASS'}")
        return 1 if errors else 0

    start = time.time()
    faults = check_fresh_use(model)
    mismatches = check_correct(model)
    if mismatches:
        faults.append(f"{mismatches} input sharings give a wrong S-box output")
    if faults:
        print("\n".join(faults))
        return 1
    analysis = Analysis(model, jobs=args.jobs)
    analysis.stages()
    results = analysis.run(probe_classes(sharing=model.sharing))
    text = report(analysis, results, time.time() - start, mismatches)
    print(text)
    if args.expect:
        with open(args.expect) as handle:
            missing = expected_lines(text, handle.read())
        for line in missing:
            print(f"expected, not found: {line}")
        print(f"{args.expect}: {'FAIL' if missing else 'PASS'}")
        return 1 if missing else 0
    return 0


def expected_lines(text, expected):
    """Lines of `expected` that `text` lacks, compared in order with spaces collapsed.

    Lines of `expected` that begin with # are comments.
    """
    found = [" ".join(line.split()) for line in text.splitlines()]
    missing = []
    position = 0
    for line in expected.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        if line in found[position:]:
            position = found.index(line, position) + 1
        else:
            missing.append(line)
    return missing


if __name__ == "__main__":
    sys.exit(main())
