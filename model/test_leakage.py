# ----------------------------------------------------------------------------
# test_leakage.py
# Tests of the masked S-box share model
# ----------------------------------------------------------------------------

from fractions import Fraction

import numpy as np
import pytest

from . import leakage, sm4

JOBS = 3
FEW_SECRETS = (0x00, 0x75)

# ----------------------------------------------------------------------------
# Share model
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("name", ["1.3", "2.0"])
def test_shares_give_sbox_for_every_sharing(name):
    model = leakage.ShareModel(sharing=leakage.sharing(name))
    assert leakage.check_correct(model) == 0


@pytest.mark.parametrize("name", ["1.3", "2.0"])
def test_fresh_bits_enter_last_in_their_own_stage(name):
    assert leakage.check_fresh_use(leakage.ShareModel(sharing=leakage.sharing(name))) == []


def test_wrong_share_function_gives_wrong_sbox():
    register = leakage.RELEASE_2_0.by_name["stage4_out"]
    broken = leakage.Register(register.name, register.stage, register.width, register.sources,
                              lambda i, words, fresh: register.function(i, words, fresh) ^ np.uint8(i == 1))
    registers = tuple(broken if r is register else r for r in leakage.RELEASE_2_0.registers)
    model = leakage.ShareModel(sharing=leakage.Sharing("broken", registers, leakage.RELEASE_2_0.stage_fresh))
    assert leakage.check_correct(model) == 1 << 24


def test_gathered_products_equal_the_corrections():
    words = np.arange(1 << 12, dtype=np.int64)
    d_next, d_last = (words >> 8) & 15, (words >> 4) & 15
    e_next, e_last = (words >> 2) & 3, words & 3
    stage3 = leakage.RELEASE_2_0.by_name["stage3_inverse"]
    gathered = stage3.function(0, [d_next, d_last, e_next, e_last], 0)
    plain = leakage._inverse4([d_next.astype(np.uint8), d_last.astype(np.uint8), e_next.astype(np.uint8),
                               e_last.astype(np.uint8)])
    plain = plain ^ np.array([leakage.correct3(int(a), int(b)) ^ leakage.correct3(int(c), int(e))
                              for a, c, b, e in zip(d_next, d_last, e_next, e_last)], dtype=np.uint8)
    assert np.array_equal(gathered, plain)

    rng = np.random.default_rng(5)
    a_next, a_last = rng.integers(0, 256, 4096), rng.integers(0, 256, 4096)
    v_next, v_last = rng.integers(0, 16, 4096), rng.integers(0, 16, 4096)
    stage4 = leakage.RELEASE_2_0.by_name["stage4_out"]
    gathered = stage4.function(1, [a_next, a_last, v_next, v_last], 0)
    plain = leakage._inverse8([a_next, a_last, v_next, v_last])
    plain = plain ^ np.array([leakage.correct4(int(a), int(v)) ^ leakage.correct4(int(b), int(w))
                              for a, b, v, w in zip(a_next, a_last, v_next, v_last)], dtype=np.uint8)
    assert np.array_equal(gathered, leakage.MAP_OUT[1][plain])


def _pipeline_trace(cycles, seed, model=None):
    rng = np.random.default_rng(seed)
    model = model or leakage.ShareModel()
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


def test_trace_of_one_release_fails_against_the_other():
    model = leakage.ShareModel(sharing=leakage.RELEASE_2_0)
    records = _pipeline_trace(40, 4, model)
    assert leakage.check_trace(records, model) == []
    assert leakage.check_trace(records) != []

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
    assert "stage3_inverse" in analysis.refreshed
    results = analysis.run(classes)
    assert all(result.distance == 0 and result.exact for result in results)


def test_stage4_cones_leak_without_stage3_refresh():
    classes = leakage.probe_classes(stages=[4], pairs=False)
    model = leakage.ShareModel(tied=leakage.STAGE_FRESH[3])
    analysis = leakage.Analysis(model, secrets=FEW_SECRETS, jobs=JOBS)
    assert "stage3_inverse" not in analysis.refreshed
    results = analysis.run(classes)
    assert all(result.distance > 0 for result in results)


# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------


def test_release_2_0_is_refreshed_in_stages_1_and_2_only():
    analysis = leakage.Analysis(leakage.ShareModel(sharing=leakage.RELEASE_2_0), secrets=FEW_SECRETS)
    assert analysis.refreshed == {"stage1_d", "stage2_e"}


def test_release_2_0_stages_are_uniform():
    analysis = leakage.Analysis(leakage.ShareModel(sharing=leakage.RELEASE_2_0), secrets=FEW_SECRETS, jobs=JOBS)
    assert analysis.stages() == {1: True, 2: True, 3: True, 4: True}


def test_release_1_3_stages_1_2_and_4_are_not_uniform():
    analysis = leakage.Analysis(secrets=FEW_SECRETS, jobs=JOBS)
    assert analysis.stages() == {1: False, 2: False, 3: True, 4: False}


def test_release_2_0_cones_and_pairs_show_nothing():
    model = leakage.ShareModel(sharing=leakage.RELEASE_2_0)
    classes = leakage.probe_classes(sharing=model.sharing)
    results = leakage.Analysis(model, secrets=FEW_SECRETS, jobs=JOBS).run(classes)
    assert all(result.distance == 0 and result.exact for result in results)


def test_release_2_0_without_its_stage4_correction_leaks():
    register = leakage.RELEASE_2_0.by_name["stage4_out"]
    plain = leakage.Register(register.name, register.stage, register.width, register.sources,
                             lambda i, words, fresh: leakage.MAP_OUT[i][leakage._inverse8(words)])
    registers = tuple(plain if r is register else r for r in leakage.RELEASE_2_0.registers)
    model = leakage.ShareModel(sharing=leakage.Sharing("plain", registers, leakage.RELEASE_2_0.stage_fresh))
    classes = [probe_class for probe_class in leakage.probe_classes(sharing=model.sharing)
               if probe_class.title == "output share pairs"]
    result = leakage.Analysis(model, secrets=FEW_SECRETS, jobs=JOBS).run(classes)[0]
    assert result.distance > 0
