# ============================================================================
# first_contact.py : frequency offsets found from the default prior
# ============================================================================

import random
import sys

from model import channel
from model import filter as kfilter
from model import formats

NOISE = 0.8
CHANNELS = 40
OFFSETS = [0.0, 0.25e-3, 0.5e-3, 1e-3, 1.5e-3, 2e-3, 2.5e-3, 3e-3, 4e-3, 5e-3, 7e-3]
TOLERANCE = 2.0 ** -12
BAUD = {False: 25.5e9, True: 12.75e9}


def first_contact(offset, rate_low, theta, psi, chi, phi, seed):
    """Quality code of the seed, and whether its frequency is within TOLERANCE
    of the offset (turns per symbol of the active rate)."""
    # the channel takes turns per high-rate symbol
    omega = offset / 2 if rate_low else offset
    symbols = channel.burst_symbols(theta, psi, chi, phi, omega, rate_low, NOISE, seed)
    result = kfilter.run_burst(0, 0, rate_low, dict(kfilter.DEFAULT_CFG), symbols)
    fields = formats.unpack_seed(result["seed"])
    return fields["code"], abs(fields["freq"] * 2.0 ** -22 - offset) < TOLERANCE


def main():
    print("noise %.1f LSB, found within %.2e turn/symbol, %d random channels at each offset"
          % (NOISE, TOLERANCE, CHANNELS))
    print("%-5s %-12s %-7s %-18s %s" % ("rate", "turn/symbol", "MHz", "prior's channel", "random channels"))
    for rate_low in (False, True):
        for offset in OFFSETS:
            code, found = first_contact(offset, rate_low, 0.125, 0.0, 0.0, 0.0, 1)
            aligned = "code %2d, %s" % (code, "found" if found else "missed")

            # same channels at every offset, half of them with a negative offset
            rng = random.Random(1)
            codes = []
            for index in range(CHANNELS):
                sign = 1 if index % 2 == 0 else -1
                code, found = first_contact(sign * offset, rate_low, rng.uniform(0.0, 0.25), rng.random(),
                                            rng.random(), rng.random(), rng.getrandbits(32))
                if found:
                    codes.append(code)
            spread = ""
            if codes and min(codes) < max(codes):
                spread = " (codes %d to %d)" % (min(codes), max(codes))
            elif codes:
                spread = " (code %d)" % codes[0]
            print("%-5s %-12.5f %-7.1f %-18s %2d found%s" % ("low" if rate_low else "high", offset,
                                                             offset * BAUD[rate_low] / 1e6, aligned, len(codes),
                                                             spread))
    return 0


if __name__ == "__main__":
    sys.exit(main())
