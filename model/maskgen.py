# ----------------------------------------------------------------------------
# maskgen.py
# Mask generators and their seeding
# ----------------------------------------------------------------------------

MASK64 = (1 << 64) - 1
GENERATORS = 5
WORDS_PER_STATE = 4
SEEDED_WORDS = GENERATORS * WORDS_PER_STATE

# s1 in the high half, s0 in the low half
RESET_STATES = (
    0x6A09E667F3BCC908_BB67AE8584CAA73B,
    0x3C6EF372FE94F82B_A54FF53A5F1D36F1,
    0x510E527FADE682D1_9B05688C2B3E6C1F,
    0x1F83D9ABFB41BD6B_5BE0CD19137E2179,
    0xCBBB9D5DC1059ED8_629A292A367CD507,
)


def rotl(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK64


def step(state):
    low = state & MASK64
    high = state >> 64
    mixed = high ^ low
    new_low = rotl(low, 24) ^ mixed ^ ((mixed << 16) & MASK64)
    new_high = rotl(mixed, 37)
    return (new_high << 64) | new_low


def output(state):
    return (state >> 64) ^ (state & MASK64)


class MaskGenerator:
    """The five generators, clocked once for each cycle with seed_ready high"""

    def __init__(self):
        self.states = list(RESET_STATES)
        self.words = 0

    def masks(self):
        return [output(state) for state in self.states]

    @property
    def seeded(self):
        return self.words >= SEEDED_WORDS

    def clock(self, word=None):
        self.states = [step(state) for state in self.states]
        if word is not None:
            generator = (self.words // WORDS_PER_STATE) % GENERATORS
            slot = self.words % WORDS_PER_STATE
            self.states[generator] ^= (word & 0xFFFFFFFF) << (32 * slot)
            self.words += 1
