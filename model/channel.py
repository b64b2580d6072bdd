import math
import random

SYMBOL_LEVELS = (-3, -1, 1, 3)
ALPHA = 0.5
SCALE = 6.0
SIGMA = 2.0


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def saturate(value, low, high):
    return max(low, min(high, value))


def ideal_levels(alpha=ALPHA, scale=SCALE):
    """Levels L[p][c] at index 4p + c."""
    return [saturate(round_half_away(scale * (current + alpha * previous)), -64, 63)
            for previous in SYMBOL_LEVELS for current in SYMBOL_LEVELS]


class Channel:
    def __init__(self, seed=1, alpha=ALPHA, scale=SCALE, sigma=SIGMA):
        self.random = random.Random(seed)
        self.alpha = alpha
        self.scale = scale
        self.sigma = sigma
        self.last_symbol = 0  # level index, first symbol sees -3 before it
        self.last_decision = 0
        self.symbols = []  # transmitted level indices

    def slice(self, value):
        if value < -2 * self.scale:
            return 0
        if value < 0:
            return 1
        if value < 2 * self.scale:
            return 2
        return 3

    def beat(self):
        """One beat: 32 samples (6-bit) and 32 DFE decisions (level index)."""
        samples = []
        decisions = []
        for _ in range(32):
            symbol = self.random.randrange(4)
            clean = self.scale * (SYMBOL_LEVELS[symbol]
                                  + self.alpha * SYMBOL_LEVELS[self.last_symbol])
            sample = saturate(round_half_away(clean + self.random.gauss(0.0, self.sigma)), -32, 31)

            # DFE slice on its own last decision
            feedback = self.alpha * self.scale * SYMBOL_LEVELS[self.last_decision]
            decision = self.slice(sample - feedback)

            samples.append(sample)
            decisions.append(decision)
            self.symbols.append(symbol)
            self.last_symbol = symbol
            self.last_decision = decision
        return samples, decisions

    def beats(self, count):
        samples = []
        decisions = []
        for _ in range(count):
            beat_samples, beat_decisions = self.beat()
            samples.append(beat_samples)
            decisions.append(beat_decisions)
        return samples, decisions
