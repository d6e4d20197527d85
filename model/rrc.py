#!/usr/bin/env python3
"""Integer coefficients of the front end's 33-tap root-raised-cosine filter.

Run it to print the 17 unique taps, or with --sv to print the case table
that rtl/mf_lane.sv carries.
"""

import argparse
import math

ROLL_OFF = 0.35
SAMPLES_PER_SYMBOL = 2
TAPS = 33
COEFFICIENT_BITS = 10


def rrc_value(t, beta):
    """Root-raised-cosine impulse response at t symbol periods from its centre."""
    if abs(t) < 1e-12:
        return 1.0 - beta + 4.0 * beta / math.pi
    if abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-9:
        return (beta / math.sqrt(2.0)) * (
            (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
            + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
    numerator = (math.sin(math.pi * t * (1.0 - beta))
                 + 4.0 * beta * t * math.cos(math.pi * t * (1.0 + beta)))
    denominator = math.pi * t * (1.0 - (4.0 * beta * t) ** 2)
    return numerator / denominator


def coefficients(beta=ROLL_OFF, taps=TAPS, bits=COEFFICIENT_BITS):
    """All taps h[0..taps-1], scaled so that the centre tap is the largest code."""
    centre = (taps - 1) // 2
    real = [rrc_value((n - centre) / SAMPLES_PER_SYMBOL, beta) for n in range(taps)]
    scale = (2 ** (bits - 1) - 1) / max(abs(v) for v in real)
    # round half away from zero, so the table does not depend on float rounding mode
    table = [int(math.copysign(math.floor(abs(v) * scale + 0.5), v)) for v in real]
    assert table == table[::-1]
    return table


def folded(table=None):
    """The 17 unique taps h[0..16]; h[32 - t] equals h[t]."""
    if table is None:
        table = coefficients()
    return table[:(len(table) + 1) // 2]


def sv_case(table):
    lines = []
    for t, value in enumerate(table):
        sign = "-" if value < 0 else ""
        lines.append(f"      5'd{t}: coefficient_next = {sign}10'sd{abs(value)};")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sv", action="store_true", help="print the SystemVerilog case items")
    args = parser.parse_args()
    table = folded()
    if args.sv:
        print(sv_case(table))
    else:
        for t, value in enumerate(table):
            print(t, value)
        print("sum of |h|", sum(abs(v) for v in coefficients()))


if __name__ == "__main__":
    main()
