# ----------------------------------------------------------------------------
# test_slot_pattern.py
# Lane admission model against the figures of the specification
# ----------------------------------------------------------------------------

import pytest

from model import slot_pattern as sp


@pytest.fixture(scope="module")
def release_13():
    return sp.recovery(sp.SPARES_13)


@pytest.fixture(scope="module")
def release_12():
    return sp.recovery(sp.SPARES_12)


# Release 1.3: four spare bytes

def test_every_reachable_state_settles_at_full_rate(release_13):
    assert sp.full_rate(release_13)
    assert {length for length, _ in release_13["settled"]} == {32, 160}


def test_recovery_within_bound(release_13):
    assert release_13["bound"] <= sp.RECOVERY_BOUND


def test_random_states_settle_at_full_rate():
    found = sp.patterns(20000, 1, sp.SPARES_13)
    assert set(found) == {32.0}


def test_three_spares_are_not_enough():
    assert not sp.full_rate(sp.recovery(3))


def test_takes_at_least_28_apart():
    # A take leaves at most four spares, so the next needs 28 more bytes.
    for state in sp.reachable(sp.SPARES_13):
        assert state[sp.SLOTS] < sp.REFILL or state[sp.SLOTS + 1] <= 4
    free_at = [-sp.BUSY] * sp.SLOTS
    cycles = sp.takes(free_at, 0, 300, spares=sp.SPARES_13)
    assert min(b - a for a, b in zip(cycles, cycles[1:])) >= 28


# Release 1.2: no spares, so the same check finds the slower patterns

def test_release_12_rule_fails(release_12):
    assert not sp.full_rate(release_12)
    periods = {length / count for length, count in release_12["settled"]}
    assert {33.0, 34.0, 36.0} <= periods


def test_release_12_slower_patterns():
    found = sp.patterns(4000, 1)
    assert set(found) == {32.0, 33.0, 34.0, 36.0}


def test_release_12_pause_of_busy_time_restores():
    for value, (_, last, free_at) in sp.patterns(4000, 1).items():
        assert sp.after_pause(free_at, last, sp.BUSY - sp.REFILL) == 32, value


def test_full_rate_from_free_slots():
    free_at = [-sp.BUSY] * sp.SLOTS
    cycles = sp.takes(free_at, 0, 300)
    assert sp.period(cycles) == 32
    assert all(b - a == 32 for a, b in zip(cycles, cycles[1:]))
