# ----------------------------------------------------------------------------
# slot_pattern.py
# Admission patterns of a lane with blocks always waiting
# ----------------------------------------------------------------------------

import argparse
import random
import sys

# Lane admission as the slot control has it: slot s is offered in the cycles
# congruent to s modulo 5 and is free again exactly 160 cycles after its
# take. A take needs a full split register of 32 mask bytes, which gains one
# byte a cycle. Release 1.2 drops the bytes that arrive while a full
# register waits for a slot's turn. Release 1.3 keeps up to four of them as
# spares, and a take moves them into the emptied register.
SLOTS = 5
BUSY = 160
REFILL = 32
SPARES_12 = 0
SPARES_13 = 4

# Recovery bound of the Block Specification, Section 3.2.1, in cycles from
# the end of the last disturbance
RECOVERY_BOUND = 160


# ------------------------------------------------------------------------------
# Take by take, with blocks always waiting
# ------------------------------------------------------------------------------

def next_take(free_at, last, earliest=0, spares=SPARES_12, carried=0):
    """Cycle of the next take and the spare bytes that it leaves behind."""
    cycle = max(last + REFILL - carried, earliest)
    while free_at[cycle % SLOTS] > cycle:
        cycle += 1
    waited = cycle - (last + REFILL - carried)
    free_at[cycle % SLOTS] = cycle + BUSY
    return cycle, min(spares, max(0, waited))


def takes(free_at, last, count, earliest=0, spares=SPARES_12):
    cycles = []
    carried = 0
    for n in range(count):
        last, carried = next_take(free_at, last, earliest if n == 0 else 0, spares, carried)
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


def patterns(trials, seed, spares=SPARES_12):
    """Settled periods from random slot states, with one state for each."""
    rng = random.Random(seed)
    found = {}
    for _ in range(trials):
        state = random_state(rng)
        free_at = list(state)
        cycles = takes(free_at, 0, 400, spares=spares)
        found.setdefault(period(cycles), (state, cycles[-1], free_at))
    return found


def after_pause(free_at, last, pause):
    """Settled period once the lane has taken no block for REFILL + pause cycles."""
    free_at = list(free_at)
    cycles = takes(free_at, last, 400, earliest=last + REFILL + pause)
    return period(cycles)


# ------------------------------------------------------------------------------
# Cycle by cycle, over every reachable state
# ------------------------------------------------------------------------------

# A state is (wait0, ..., wait4, split, spare). wait_i is the number of
# cycles until the slot offered i cycles from now is free, 0 when it is
# free, split the bytes in the split register and spare the spare bytes.
# Key-write windows, input gaps and the slot that a key write keeps empty
# only withhold takes, so a take withheld in any cycle covers them all, and
# a reset returns to the start state.
START = (0, 0, 0, 0, 0, 0, 0)


def step(state, take, mask, spares):
    """State one cycle on, or None when no take is possible this cycle."""
    wait = state[:SLOTS]
    split, spare = state[SLOTS], state[SLOTS + 1]
    if take:
        if wait[0] or split < REFILL:
            return None
        first = BUSY
        split, spare = spare + mask, 0
    else:
        first = wait[0]
        if split < REFILL:
            split += mask
        else:
            spare = min(spares, spare + mask)
    rest = tuple(max(0, value - 1) for value in wait[1:]) + (max(0, first - 1),)
    return rest + (split, spare)


def reachable(spares, mask_gaps=False):
    """Every state reachable from the start under any withholding of takes."""
    masks = (0, 1) if mask_gaps else (1,)
    seen = {START}
    frontier = [START]
    while frontier:
        following = []
        for state in frontier:
            for take in (0, 1):
                for mask in masks:
                    new = step(state, take, mask, spares)
                    if new is not None and new not in seen:
                        seen.add(new)
                        following.append(new)
        frontier = following
    return seen


def greedy(state, spares):
    """One cycle with a block waiting and no take withheld."""
    new = step(state, 1, 1, spares)
    if new is None:
        return step(state, 0, 1, spares), 0
    return new, 1


def recovery(spares, mask_gaps=False):
    """Settled patterns of every reachable state and the longest way to one.

    Greedy operation is deterministic on a finite set, so every state leads
    into a cycle of states. Each such cycle is returned as its length in
    cycles and its number of takes, with the largest number of cycles that
    any reachable state needs to enter its cycle.
    """
    states = reachable(spares, mask_gaps)
    following = {}
    taken = {}
    for state in states:
        following[state], taken[state] = greedy(state, spares)
        if following[state] not in states:
            raise RuntimeError(f"greedy step leaves the reachable set from {state}")

    distance = {}
    settled = {}
    visiting = set()
    for state in states:
        if state in distance:
            continue
        path = []
        current = state
        while current not in distance and current not in visiting:
            visiting.add(current)
            path.append(current)
            current = following[current]
        if current in visiting:
            loop = path[path.index(current):]
            key = (len(loop), sum(taken[member] for member in loop))
            settled[key] = settled.get(key, 0) + 1
            for member in loop:
                distance[member] = 0
        base = distance[current]
        for member in reversed(path):
            if member not in distance:
                base += 1
                distance[member] = base
        visiting.difference_update(path)
    return {
        "states": len(states),
        "settled": settled,
        "bound": max(distance.values()),
    }


def full_rate(result):
    return all(length == takes_in_loop * REFILL for length, takes_in_loop in result["settled"])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", type=int, default=SPARES_13)
    parser.add_argument("--mask-gaps", action="store_true")
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    found = patterns(args.trials, args.seed, args.spares)
    print(f"settled periods over {args.trials} random slot states with {args.spares} spare bytes (cycles a block):")
    for value in sorted(found):
        print(f"  {value:5.1f}  five blocks in {value * 5:.0f} cycles")

    result = recovery(args.spares, args.mask_gaps)
    print(f"reachable states: {result['states']}{' with mask gaps' if args.mask_gaps else ''}")
    for (length, count), loops in sorted(result["settled"].items()):
        print(f"  settled loop of {length} cycles with {count} takes, {length / count:.1f} cycles a block ({loops} loops)")
    print(f"longest way into a settled loop: {result['bound']} cycles")
    if not full_rate(result):
        print("FAIL: a reachable state settles below one block every 32 cycles")
        return 1
    if result["bound"] > RECOVERY_BOUND:
        print(f"FAIL: recovery takes more than {RECOVERY_BOUND} cycles")
        return 1
    print(f"PASS: every reachable state settles to one block every 32 cycles within {RECOVERY_BOUND} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
