#!/usr/bin/env python3
# ============================================================================
# interp_table.py : interpolator coefficient table generator
# ============================================================================

# Prints the table of section 5.4 of the datasheet in reStructuredText.
from fractions import Fraction


def round_away(value):
    sign = -1 if value < 0 else 1
    magnitude = abs(value)
    whole = magnitude.numerator // magnitude.denominator
    if magnitude - whole >= Fraction(1, 2):
        whole += 1
    return sign * whole


def row(index):
    mu = Fraction(index, 32)
    taps = [
        -mu * (mu - 1) * (mu - 2) / 6,
        (mu + 1) * (mu - 1) * (mu - 2) / 2,
        -(mu + 1) * mu * (mu - 2) / 2,
        (mu + 1) * mu * (mu - 1) / 6,
    ]
    return [round_away(64 * tap) for tap in taps]


print("   ===== ===== ===== ===== =====")
print("   mu    h0    h1    h2    h3")
print("   ===== ===== ===== ===== =====")
for index in range(32):
    values = row(index)
    print("   " + " ".join(f"{v:<5d}" for v in [index] + values).rstrip())
print("   ===== ===== ===== ===== =====")
