# ============================================================================
# gen_core.py : burst vectors of the filter core from the model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import channel  # noqa: E402
from model import filter as kfilter  # noqa: E402
from model import formats  # noqa: E402

# pace of sym_count: 0 at the capture rate, 1 slow (the core waits for every symbol),
# 2 all symbols there from the start cycle on
PACE_CAPTURE = 0
PACE_SLOW = 1
PACE_READY = 2

# prior source: the word in the file, or the core's own last posterior
PRIOR_WORD = 0
PRIOR_CHAINED = 1


def random_channel(rng):
    return dict(theta=rng.uniform(0, 0.25), psi=rng.uniform(-0.5, 0.5), chi=rng.uniform(-0.5, 0.5),
                phi=rng.uniform(-0.5, 0.5), omega=rng.uniform(-1, 1) * 2.0 ** -13,
                sigma=rng.choice([0.0, 0.3, 1.0, 2.0, 3.0]))


def random_increments(rng):
    gap = rng.randrange(0, 4096)
    return formats.pack_increments([formats.increment(rng.randrange(0, 1024), gap) for _ in range(5)])


def case_line(case):
    fields = ["%x" % case["rate_low"], "%05x" % case["cfg"]["r"], "%04x" % case["cfg"]["q_angle"],
              "%04x" % case["cfg"]["q_phase"], "%04x" % case["cfg"]["q_freq"], "%032x" % case["prior"],
              "%013x" % case["inc"], "%x" % case["source"], "%x" % case["pace"], "%03x" % case["abort"]]
    fields += ["%06x" % word for word in case["symbols"]]
    fields += ["%032x" % case["seed"], "%029x" % case["post_word"], "%04x" % case["quality"]]
    return " ".join(fields)


def make_case(rng, ch, rate_low, cfg, prior, inc, source, pace, abort=0):
    symbols = channel.burst_symbols(ch["theta"], ch["psi"], ch["chi"], ch["phi"], ch["omega"], rate_low,
                                    ch["sigma"], rng.getrandbits(32))
    result = kfilter.run_burst(prior, inc, rate_low, cfg, symbols)
    return dict(rate_low=rate_low, cfg=cfg, prior=prior, inc=inc, source=source, pace=pace, abort=abort,
                symbols=symbols, seed=result["seed"], post_word=result["post_word"], quality=result["quality"])


def cases(seed=1, groups=12):
    rng = random.Random(seed)
    out = []
    for group in range(groups):
        ch = random_channel(rng)
        rate_low = group % 2
        cfg = dict(kfilter.DEFAULT_CFG)
        if group % 3 != 0:
            cfg["r"] = max(256, min(262143, int(8192 * max(ch["sigma"], 0.3) ** 2)))
            cfg["q_angle"] = rng.randrange(0, 65536) if group % 4 == 1 else cfg["q_angle"]
        pace = [PACE_CAPTURE, PACE_CAPTURE, PACE_READY, PACE_SLOW][group % 4]

        # first contact, then a repeat from the saved word, then a chained burst
        first = make_case(rng, ch, rate_low, cfg, 0, random_increments(rng), PRIOR_WORD, pace)
        out.append(first)
        ch["phi"] += rng.uniform(-0.5, 0.5)
        saved = (1 << 127) | (rng.getrandbits(13) << 114) | first["post_word"]
        repeat = make_case(rng, ch, rate_low, cfg, saved, random_increments(rng), PRIOR_WORD, PACE_CAPTURE)
        out.append(repeat)
        ch["omega"] += rng.uniform(-1, 1) * 2.0 ** -16
        chained = (1 << 127) | repeat["post_word"]
        out.append(make_case(rng, ch, rate_low, cfg, chained, random_increments(rng), PRIOR_CHAINED, pace))

    # saved words with extreme variances: a large exponent (scale step 0) and small ones (scale step 7)
    ch = random_channel(rng)
    for codes, rate_low in (([0x3FF] * 5, 0), ([0x0A0] * 5, 1), ([0x2E0, 0, 0x100, 0x3E0, 0x1F], 0)):
        saved = formats.pack_saved(1, 0, 100, 2000, 3000, 4000, -1200, codes)
        out.append(make_case(rng, ch, rate_low, dict(kfilter.DEFAULT_CFG), saved, random_increments(rng),
                             PRIOR_WORD, PACE_CAPTURE))

    # abort in mid-burst at several points, each followed by a normal burst
    for abort in (1, 2, 40, 333, 700, 745, 749):
        ch = random_channel(rng)
        out.append(make_case(rng, ch, abort % 2, dict(kfilter.DEFAULT_CFG), 0, 0, PRIOR_WORD, PACE_CAPTURE,
                             abort))
        out.append(make_case(rng, ch, abort % 2, dict(kfilter.DEFAULT_CFG), 0, 0, PRIOR_WORD, PACE_CAPTURE))

    # Limits of the scale step, each a burst and a repeat from its posterior. The process noise caps
    # the step of a small saved word (at 5, and at 3 with the largest phase noise), the step is
    # refused at step 7 and for the frequency word alone, and a step is taken with a negative
    # phase and frequency covariance. The seeds were picked to reach these cases.
    small = formats.pack_saved(1, 0, 100, 2000, 3000, 4000, -1200, [0x0A0] * 5)
    quiet = dict(r=256, q_angle=0, q_phase=0, q_freq=0)
    limits = [(1, {}, small, 0, False),
              (1, dict(q_phase=65535), small, 1, False),
              (1, quiet, small, 1, False),
              (1, dict(q_freq=65535), 0, 0, False),
              (55, dict(r=256, q_phase=0), 0, 1, True)]
    for seed, changes, prior, rate_low, with_increments in limits:
        step_rng = random.Random(seed)
        ch = random_channel(step_rng)
        cfg = dict(kfilter.DEFAULT_CFG, **changes)
        first = make_case(step_rng, ch, rate_low, cfg, prior, 0, PRIOR_WORD, PACE_CAPTURE)
        inc = random_increments(step_rng) if with_increments else 0
        out.append(first)
        out.append(make_case(step_rng, ch, rate_low, cfg, (1 << 127) | first["post_word"], inc, PRIOR_WORD,
                             PACE_CAPTURE))
    return out


def main(out_dir, seed=1):
    os.makedirs(out_dir, exist_ok=True)
    burst_cases = cases(seed)
    with open(os.path.join(out_dir, "core.hex"), "w") as out:
        for case in burst_cases:
            out.write(case_line(case) + "\n")
    print("%d bursts written to %s" % (len(burst_cases), os.path.join(out_dir, "core.hex")))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "cases", int(sys.argv[2]) if len(sys.argv) > 2 else 1)
