# ----------------------------------------------------------------------------
# slot_pattern.py
# Admission patterns of a lane with blocks always waiting
# ----------------------------------------------------------------------------

import argparse
import random

# Lane admission as the slot control has it: slot s is offered in the cycles
# congruent to s modulo 5, is free again exactly 160 cycles after its take,
# and the split register is full 32 cycles after the previous take.
SLOTS = 5
BUSY = 160
REFILL = 32


def next_take(free_at, last, earliest=0):
    cycle = max(last + REFILL, earliest)
    while free_at[cycle % SLOTS] > cycle:
        cycle += 1
    free_at[cycle % SLOTS] = cycle + BUSY
    return cycle


def takes(free_at, last, count, earliest=0):
    cycles = []
    for n in range(count):
        last = next_take(free_at, last, earliest if n == 0 else 0)
        cycles.append(last)
    return cycles


def period(cycles, window=100):
    return (cycles[-1] - cycles[-1 - window]) / window


def random_state(rng, free_share=0.4):
    # Each slot is free or busy up to a cycle in its own turn, with the last
    # take at cycle 0
    free_at = []
    for slot in range(SLOTS):
        if rng.random() < free_share:
            free_at.append(-BUSY)
        else:
            cycle = rng.randrange(-40, BUSY)
            free_at.append(cycle - (cycle - slot) % SLOTS)
    return free_at


def patterns(trials, seed):
    """Settled periods from random slot states, with one state for each."""
    rng = random.Random(seed)
    found = {}
    for _ in range(trials):
        state = random_state(rng)
        free_at = list(state)
        cycles = takes(free_at, 0, 400)
        found.setdefault(period(cycles), (state, cycles[-1], free_at))
    return found


def after_pause(free_at, last, pause):
    """Settled period once the lane has taken no block for REFILL + pause cycles."""
    free_at = list(free_at)
    cycles = takes(free_at, last, 400, earliest=last + REFILL + pause)
    return period(cycles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    found = patterns(args.trials, args.seed)
    print(f"settled periods over {args.trials} random slot states (cycles a block):")
    for value in sorted(found):
        _, last, free_at = found[value]
        restored = after_pause(free_at, last, BUSY - REFILL) == REFILL
        print(f"  {value:5.1f}  five blocks in {value * 5:.0f} cycles, "
              f"{'back' if restored else 'not back'} to {REFILL} after {BUSY} cycles without a take")


if __name__ == "__main__":
    main()
