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


def _index(high, low, low_bits):
    return (np.asarray(high, dtype=np.intp) << low_bits) | np.asarray(low, dtype=np.intp)

# ----------------------------------------------------------------------------
# Share functions
# ----------------------------------------------------------------------------

# Each function gives share i of one register from the words listed for it in
# REGISTERS (share offsets taken modulo 3) and the fresh bits of the cycle.


def _stage1_a(i, words, fresh):
    return MAP_IN[i][words[0]]


def _stage1_d(i, words, fresh):
    high = MAP_IN[(i + 1) % 3][words[0]]
    low = MAP_IN[(i + 2) % 3][words[1]]
    value = NORM8_QUAD[high] ^ NORM8_CROSS[_index(high, low, 8)]
    if i < 2:
        value = value ^ (np.asarray(fresh) & 3).astype(np.uint8)
    return value


def _copy(i, words, fresh):
    return np.asarray(words[0], dtype=np.uint8)


def _stage2_e(i, words, fresh):
    fresh = np.asarray(fresh)
    mask = ((fresh >> 2) & 3, (fresh >> 4) & 3, ((fresh >> 2) ^ (fresh >> 4)) & 3)[i]
    value = NORM4_QUAD[words[0]] ^ NORM4_CROSS[_index(words[0], words[1], 4)]
    return value ^ mask.astype(np.uint8)


def _stage3_inverse(i, words, fresh):
    fresh = np.asarray(fresh)
    mask = ((fresh >> 6) & 15, (fresh >> 10) & 15, ((fresh >> 6) ^ (fresh >> 10)) & 15)[i]
    d_next, d_last = words[0], words[1]
    g_next, g_last = GF4_SQUARE[words[2]], GF4_SQUARE[words[3]]
    value = (SCALE4[_index(d_next, g_next, 2)] ^ SCALE4[_index(d_next, g_last, 2)]
             ^ SCALE4[_index(d_last, g_next, 2)])
    return value ^ mask.astype(np.uint8)


def _stage4_out(i, words, fresh):
    a_next, a_last, v_next, v_last = words
    value = (SCALE8[_index(a_next, v_next, 4)] ^ SCALE8[_index(a_next, v_last, 4)]
             ^ SCALE8[_index(a_last, v_next, 4)])
    return MAP_OUT[i][value]


class Register:

    def __init__(self, name, stage, width, sources, function):
        self.name = name
        self.stage = stage
        self.width = width
        self.sources = sources
        self.function = function


WIDTH = {"in_share": 8}
REGISTERS = (
    Register("stage1_a", 1, 8, (("in_share", 0),), _stage1_a),
    Register("stage1_d", 1, 4, (("in_share", 1), ("in_share", 2)), _stage1_d),
    Register("stage2_a", 2, 8, (("stage1_a", 0),), _copy),
    Register("stage2_d", 2, 4, (("stage1_d", 0),), _copy),
    Register("stage2_e", 2, 2, (("stage1_d", 1), ("stage1_d", 2)), _stage2_e),
    Register("stage3_a", 3, 8, (("stage2_a", 0),), _copy),
    Register("stage3_inverse", 3, 4, (("stage2_d", 1), ("stage2_d", 2),
                                      ("stage2_e", 1), ("stage2_e", 2)), _stage3_inverse),
    Register("stage4_out", 4, 8, (("stage3_a", 1), ("stage3_a", 2),
                                  ("stage3_inverse", 1), ("stage3_inverse", 2)), _stage4_out),
)
WIDTH.update({register.name: register.width for register in REGISTERS})
BY_NAME = {register.name: register for register in REGISTERS}
STAGES = 4
FRESH_BITS = 14

# Fresh bits XORed in by each stage
STAGE_FRESH = {1: 0x0003, 2: 0x003C, 3: 0x3FC0, 4: 0x0000}
GROUPS = ("in_share",) + tuple(register.name for register in REGISTERS)


def stage_registers(stage):
    return [register for register in REGISTERS if register.stage == stage]


# ----------------------------------------------------------------------------
# Share model
# ----------------------------------------------------------------------------


class ShareModel:
    """The S-box's share functions, with the fresh bits in `tied` held at zero."""

    def __init__(self, tied=0):
        self.tied = tied

    def step(self, stage, values, fresh):
        fresh = np.asarray(fresh, dtype=np.int64) & ~self.tied
        result = {}
        for register in stage_registers(stage):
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

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------


def cone_table(register, share, fresh=0):
    """Share function over every value of its source words, source 0 highest."""
    widths = [WIDTH[group] for group, _ in register.sources]
    total = sum(widths)
    index = np.arange(1 << total, dtype=np.int64)
    words = []
    shift = total
    for width in widths:
        shift -= width
        words.append(((index >> shift) & ((1 << width) - 1)).astype(np.uint8))
    return register.function(share, words, fresh), widths


def cone_support(register, share):
    """Source bits on which each bit of the share depends, as (group, share, bit)."""
    table, widths = cone_table(register, share)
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


def fresh_enters_last(model, register, share):
    """True when the share is its unmasked value XOR a function of the fresh bits alone."""
    base, _ = cone_table(register, share, 0)
    for value in _subset_values(STAGE_FRESH[register.stage] & ~model.tied):
        table, _ = cone_table(register, share, int(value))
        if np.unique(table ^ base).size != 1:
            return False
    return True


def mask_values(model, register, share):
    """Mask XORed into the share for every value of the stage's untied fresh bits."""
    fresh_mask = STAGE_FRESH[register.stage] & ~model.tied
    values = _subset_values(fresh_mask)
    zero_words = [np.zeros(values.size, dtype=np.uint8) for _ in register.sources]
    base = register.function(share, zero_words, 0)
    return register.function(share, zero_words, values & ~model.tied) ^ base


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


def _bit_order(bit):
    return GROUPS.index(bit[0]), bit[1], bit[2]


def _maximal(sets):
    unique = sorted(set(sets), key=len, reverse=True)
    kept = []
    for candidate in unique:
        if not any(candidate < other for other in kept):
            kept.append(candidate)
    return [tuple(sorted(probe, key=_bit_order)) for probe in kept]


def probe_classes(stages=range(1, STAGES + 1), pairs=True):
    classes = []
    for stage in stages:
        bit_sets = []
        word_sets = []
        probes = 0
        for register in stage_registers(stage):
            for share in range(3):
                support = cone_support(register, share)
                bit_sets.extend(frozenset(bits) for bits in support if bits)
                word_sets.append(frozenset().union(*support))
                probes += register.width
        classes.append(ProbeClass(f"stage {stage} cones, bit", stage - 1, probes, _maximal(bit_sets)))
        classes.append(ProbeClass(f"stage {stage} cones, word", stage - 1, 3 * len(stage_registers(stage)),
                                  _maximal(word_sets)))
    if pairs:
        sets = _maximal(frozenset(("stage4_out", share, bit) for share in (first, (first + 1) % 3)
                                  for bit in range(8)) for first in range(3))
        classes.append(ProbeClass("output share pairs", 4, 3, sets))
    return classes

# ----------------------------------------------------------------------------
# Distributions
# ----------------------------------------------------------------------------


def _field(seed, shift, width):
    return ((seed >> shift) & ((1 << width) - 1)).astype(np.uint8)


def _deposit(seed, shift, mask):
    """Spread the seed bits from `shift` up over the set bits of `mask`."""
    fresh = np.zeros(seed.size, dtype=np.int64)
    for bit in range(FRESH_BITS):
        if (mask >> bit) & 1:
            fresh |= ((seed >> shift) & 1) << bit
            shift += 1
    return fresh


class Enumeration:
    """Seeds and register values of one observed stage for one secret.

    Seeds are the two free input shares and the untied fresh bits of the
    stages up to the observed one. With `sums` given, stage 3 is seeded by
    its own free shares instead (see Analysis.stage3_reduction).
    """

    def __init__(self, model, observed, sums=None):
        self.model = model
        self.observed = min(observed, 3)
        self.sums = sums
        self.fresh_mask = 0
        for stage in range(1, self.observed + 1):
            self.fresh_mask |= STAGE_FRESH[stage] & ~model.tied
        if self.observed == 3 and sums is not None:
            self.bits = 16 + 8
        else:
            self.bits = 16 + bin(self.fresh_mask).count("1")
        if self.bits > 26:
            raise ValueError(f"{self.bits} seed bits for stage {observed}, too many to enumerate")

    def values(self, secret, last):
        seed = np.arange(1 << self.bits, dtype=np.int64)
        free1 = _field(seed, 0, 8)
        free2 = _field(seed, 8, 8)
        shares = [np.uint8(secret) ^ free1 ^ free2, free1, free2]
        if self.observed == 3 and self.sums is not None:
            copied = self.model.run([shares[0][:1 << 16], free1[:1 << 16], free2[:1 << 16]], 0, last=3)
            values = {"stage3_a": [word[seed & 0xFFFF] for word in copied["stage3_a"]]}
            inverse1 = _field(seed, 16, 4)
            inverse2 = _field(seed, 20, 4)
            values["stage3_inverse"] = [np.uint8(self.sums[secret]) ^ inverse1 ^ inverse2, inverse1, inverse2]
            if last >= 4:
                values.update(self.model.step(4, values, 0))
            return values
        fresh = _deposit(seed, 16, self.fresh_mask)
        return self.model.run(shares, fresh, last=last)


def _compress_table(width, bits):
    value = np.arange(1 << width, dtype=np.int64)
    result = np.zeros(1 << width, dtype=np.int64)
    for position, bit in enumerate(bits):
        result |= ((value >> bit) & 1) << position
    return result


def observation(values, probe):
    """Index of the observed tuple, word by word in GROUPS order."""
    index = None
    words = {}
    for group, share, bit in probe:
        words.setdefault((group, share), []).append(bit)
    for (group, share) in sorted(words, key=lambda key: (GROUPS.index(key[0]), key[1])):
        bits = sorted(words[(group, share)])
        if len(bits) == WIDTH[group]:
            part = values[group][share].astype(np.int64)
        else:
            part = _compress_table(WIDTH[group], bits)[values[group][share]]
        index = part if index is None else (index << len(bits)) | part
    return index

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# Histograms up to this many bins are kept whole for every secret; larger ones
# are compared with the first secret's.
WHOLE_BINS = 1 << 16

_WORK = {}


def _histograms(secret):
    work = _WORK
    enumeration = work["enumeration"]
    values = enumeration.values(secret, work["last"])
    results = []
    for probe in work["probes"]:
        counts = np.bincount(observation(values, probe), minlength=1 << len(probe))
        if counts.size <= WHOLE_BINS:
            results.append(counts)
        else:
            reference = work["references"].get(probe)
            results.append(counts if reference is None else int(np.abs(counts - reference).sum()))
    sums = None
    if work["sums"]:
        stage3 = enumeration.model.step(3, values, 0)["stage3_inverse"]
        sums = np.unique(stage3[0] ^ stage3[1] ^ stage3[2])
    return results, sums


def _map(function, secrets, jobs):
    if jobs <= 1 or len(secrets) < 2:
        return [function(secret) for secret in secrets]
    context = multiprocessing.get_context("fork")
    with context.Pool(jobs) as pool:
        return pool.map(function, secrets, chunksize=1)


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
        self.secrets = list(secrets)
        self.jobs = jobs
        self.sums = None
        self._reduction = None

    def stage3_reduction(self):
        """Whether stage 3 can be seeded by two free inverse shares.

        This holds when the stage 3 fresh bits enter last, map one to one onto
        the masks of inverse shares 1 and 2, and cancel in the XOR of the three
        shares. Given everything before stage 3, inverse shares 1 and 2 are then
        uniform and share 0 is their XOR with the XOR of the unmasked shares,
        which must be one value per secret (checked over every seed of stage 2).
        """
        if self._reduction is None:
            register = BY_NAME["stage3_inverse"]
            masks = [mask_values(self.model, register, share).astype(np.int64) for share in range(3)]
            joint = masks[1] << 4 | masks[2]
            self._reduction = (all(fresh_enters_last(self.model, register, share) for share in range(3))
                               and not np.any(masks[0] ^ masks[1] ^ masks[2])
                               and np.unique(joint).size == 256)
        return self._reduction

    def run(self, classes):
        passes = {}
        for probe_class in classes:
            passes.setdefault(min(probe_class.observed, 3), []).append(probe_class)
        results = {}
        for observed in sorted(passes):
            group = passes[observed]
            last = max(probe_class.observed for probe_class in group)
            for result in self.run_pass(group, observed, last):
                results[id(result.probe_class)] = result
        return [results[id(probe_class)] for probe_class in classes]

    def run_pass(self, classes, observed, last):
        sums = None
        if observed == 3 and self.stage3_reduction():
            if self.sums is None:
                self.run_pass(probe_classes(stages=[3], pairs=False), 2, 2)
            if self.sums is None:
                raise ValueError("the unmasked inverse shares do not sum to one value per secret")
            sums = self.sums
        enumeration = Enumeration(self.model, observed, sums)
        probes = sorted({probe for probe_class in classes for probe in probe_class.sets})
        _WORK.clear()
        _WORK.update(enumeration=enumeration, last=last, probes=probes, references={},
                     sums=observed == 2)
        first, first_sums = _histograms(self.secrets[0])
        _WORK["references"] = {probe: counts for probe, counts in zip(probes, first)
                               if counts.size > WHOLE_BINS}
        rest = _map(_histograms, self.secrets[1:], self.jobs)
        per_probe = {probe: [first[n]] + [result[0][n] for result in rest] for n, probe in enumerate(probes)}
        if observed == 2:
            self.sums = self._collect_sums([first_sums] + [result[1] for result in rest])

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
                candidate = Result(probe_class, distance, pair, worst, len(probe),
                                   enumeration.bits, exact)
                if best is None or candidate.distance > best.distance:
                    best = candidate
            results.append(best)
        return results

    def _collect_sums(self, sums):
        collected = {}
        for secret, values in zip(self.secrets, sums):
            if values.size != 1:
                return None
            collected[secret] = int(values[0])
        return collected


def check_fresh_use(model):
    """Registers whose fresh bits are not XORed in last or come from another stage."""
    faults = []
    for register in REGISTERS:
        others = ((1 << FRESH_BITS) - 1) & ~STAGE_FRESH[register.stage]
        for share in range(3):
            base, _ = cone_table(register, share, 0)
            foreign, _ = cone_table(register, share, others)
            if np.any(base != foreign):
                faults.append(f"{register.name}[{share}] uses fresh bits of another stage")
            if not fresh_enters_last(model, register, share):
                faults.append(f"{register.name}[{share}] does not XOR its fresh bits in last")
    return faults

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
Distance is the largest total variation distance between two secrets' joint
distributions of the bits seen, over the probes of a class. The worst secret is
the one farthest from the mean distribution over secrets, for the probe of
largest distance."""


def format_secret(secret):
    return "-" if secret is None else f"0x{secret:02x}"


def report(results, seconds, stage3_seeded):
    lines = [PROBE_TEXT, ""]
    if stage3_seeded:
        lines.append("Stage 3 is seeded by its two free inverse shares. The stage 3 fresh bits map one to")
        lines.append("one onto the masks of inverse shares 1 and 2, and the unmasked shares sum to one")
        lines.append("value per secret.")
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
    parser.add_argument("--trace", help="check a bench trace of the RTL against the share functions")
    args = parser.parse_args(argv)

    if args.trace:
        with open(args.trace) as handle:
            records = parse_trace(handle)
        if len(records) < 8:
            print(f"trace {args.trace}: FAIL: {len(records)} cycles")
            return 1
        errors = check_trace(records)
        for error in errors[:20]:
            print(error)
        print(f"trace {args.trace}: {len(records)} cycles, {len(errors)} mismatches: "
              f"{'FAIL' if errors else 'PASS'}")
        return 1 if errors else 0

    start = time.time()
    model = ShareModel()
    faults = check_fresh_use(model)
    if faults:
        print("\n".join(faults))
        return 1
    analysis = Analysis(model, jobs=args.jobs)
    results = analysis.run(probe_classes())
    print(report(results, time.time() - start, analysis.sums is not None))
    return 0


if __name__ == "__main__":
    sys.exit(main())
