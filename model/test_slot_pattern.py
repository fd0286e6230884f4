# ----------------------------------------------------------------------------
# test_slot_pattern.py
# Lane admission model against the figures of the specification
# ----------------------------------------------------------------------------

from model import slot_pattern as sp


def test_full_rate_from_free_slots():
    free_at = [-sp.BUSY] * sp.SLOTS
    cycles = sp.takes(free_at, 0, 300)
    assert sp.period(cycles) == 32
    assert all(b - a == 32 for a, b in zip(cycles, cycles[1:]))


def test_slower_patterns():
    found = sp.patterns(4000, 1)
    assert set(found) == {32.0, 33.0, 34.0, 36.0}


def test_pause_of_busy_time_restores():
    for value, (_, last, free_at) in sp.patterns(4000, 1).items():
        assert sp.after_pause(free_at, last, sp.BUSY - sp.REFILL) == 32, value


def test_short_pause_keeps_some_pattern():
    kept = [value for value, (_, last, free_at) in sp.patterns(4000, 1).items()
            if sp.after_pause(free_at, last, 20) != 32]
    assert kept
