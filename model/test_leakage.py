# ----------------------------------------------------------------------------
# test_leakage.py
# Tests of the masked S-box share model
# ----------------------------------------------------------------------------

from fractions import Fraction

import numpy as np

from . import leakage, sm4

JOBS = 3
FEW_SECRETS = (0x00, 0x75)

# ----------------------------------------------------------------------------
# Share model
# ----------------------------------------------------------------------------


def test_shares_give_sbox_for_every_sharing():
    seed = np.arange(1 << 24, dtype=np.int64)
    secret = (seed >> 16).astype(np.uint8)
    free1 = (seed & 255).astype(np.uint8)
    free2 = ((seed >> 8) & 255).astype(np.uint8)
    fresh = np.random.default_rng(7).integers(0, 1 << leakage.FRESH_BITS, seed.size)
    out = leakage.ShareModel().sbox([secret ^ free1 ^ free2, free1, free2], fresh)
    assert np.array_equal(out, np.frombuffer(sm4.SBOX, dtype=np.uint8)[secret])


def test_fresh_bits_enter_last_in_their_own_stage():
    assert leakage.check_fresh_use(leakage.ShareModel()) == []


def _pipeline_trace(cycles, seed):
    rng = np.random.default_rng(seed)
    model = leakage.ShareModel()
    values = {name: [np.uint8(0)] * 3 for name in leakage.GROUPS}
    records = []
    for _ in range(cycles):
        values["in_share"] = [np.uint8(v) for v in rng.integers(0, 256, 3)]
        fresh = int(rng.integers(0, 1 << leakage.FRESH_BITS))
        records.append({name: [int(v) for v in shares] for name, shares in values.items()} | {"fresh": fresh})
        after = {}
        for stage in range(1, leakage.STAGES + 1):
            after.update(model.step(stage, values, fresh))
        values.update(after)
    return records


def test_trace_check_passes_on_model_trace_and_fails_on_corrupted_one():
    records = _pipeline_trace(40, 3)
    assert leakage.check_trace(records) == []
    records[20]["stage3_inverse"][1] ^= 4
    errors = leakage.check_trace(records)
    assert any("stage3_inverse" in error for error in errors)

# ----------------------------------------------------------------------------
# Leakage computation
# ----------------------------------------------------------------------------


def test_two_input_shares_show_nothing():
    classes = leakage.probe_classes(stages=[1], pairs=False)
    results = leakage.Analysis(secrets=range(256), jobs=JOBS).run(classes)
    assert all(result.distance == 0 and result.exact for result in results)


def test_all_three_input_shares_show_the_secret():
    probe = tuple(("in_share", share, 0) for share in range(3))
    classes = [leakage.ProbeClass("bit 0 of every input share", 0, 1, [probe])]
    result = leakage.Analysis(secrets=(0x00, 0x01), jobs=1).run(classes)[0]
    assert result.distance == 1


def test_stage2_cones_distance():
    classes = leakage.probe_classes(stages=[2], pairs=False)
    result = leakage.Analysis(secrets=(0x03, 0x75), jobs=1).run(classes)[0]
    assert result.distance == Fraction(73, 1024)


def test_stage4_cones_show_nothing_with_stage3_refresh():
    classes = leakage.probe_classes(stages=[4], pairs=False)
    analysis = leakage.Analysis(secrets=FEW_SECRETS, jobs=JOBS)
    assert analysis.stage3_reduction()
    results = analysis.run(classes)
    assert all(result.distance == 0 and result.exact for result in results)


def test_stage4_cones_leak_without_stage3_refresh():
    classes = leakage.probe_classes(stages=[4], pairs=False)
    model = leakage.ShareModel(tied=leakage.STAGE_FRESH[3])
    analysis = leakage.Analysis(model, secrets=FEW_SECRETS, jobs=JOBS)
    assert not analysis.stage3_reduction()
    results = analysis.run(classes)
    assert all(result.distance > 0 for result in results)
