# ============================================================================
# sweep.py : positivity sweep and agreement of graph and schedule
# ============================================================================

import random
import sys

from model import channel
from model import dfg
from model import filter as kfilter
from model import formats
from model import schedule


def random_channel(rng):
    return dict(theta=rng.uniform(0, 0.25), psi=rng.uniform(-0.5, 0.5), chi=rng.uniform(-0.5, 0.5),
                phi=rng.uniform(-0.5, 0.5), omega=rng.uniform(-1, 1) * 2.0 ** -13,
                sigma=rng.choice([0.3, 0.5, 1.0, 2.0, 3.0]))


def burst(rng, ch, rate_low):
    return channel.burst_symbols(ch["theta"], ch["psi"], ch["chi"], ch["phi"], ch["omega"], rate_low,
                                 ch["sigma"], rng.getrandbits(32))


def extremes(trace):
    low_var = None
    low_pivot = None
    for step in trace:
        env = step["env"]
        for i in range(5):
            value = env["Pa%d%d" % (i, i)] - env["pd%d%d_3" % (i, i)]
            low_var = value if low_var is None else min(low_var, value)
        for k in range(4):
            value = env["C%d%d_%d" % (k, k, k)]
            low_pivot = value if low_pivot is None else min(low_pivot, value)
    return low_var, low_pivot


def ranges(trace):
    """Largest time-updated diagonal word, largest covariance sum and the count of either at a limit."""
    top_diag = 0
    top_sum = 0
    at_limit = 0
    for step in trace:
        env = step["env"]
        for name, value in env.items():
            if name[0] == "T" and len(name) == 3:
                if name[1] == name[2]:
                    top_diag = max(top_diag, value)
            elif name[0] == "S" and len(name) == 4:
                top_sum = max(top_sum, abs(value))
            else:
                continue
            if value >= dfg.VMAX or value <= dfg.VMIN:
                at_limit += 1
    return top_diag, top_sum, at_limit


def main(cases=200, seed=1):
    rng = random.Random(seed)
    sched = schedule.build(7)
    low_var = low_pivot = None
    mismatches = 0
    runs = 0
    negative = []
    top_diag = top_sum = 0
    limited = []
    rates = [random.Random(seed + 1).random() < 0.5 for _ in range(cases)]
    for case in range(cases):
        ch = random_channel(rng)
        rate_low = rates[case]
        cfg = dict(kfilter.DEFAULT_CFG)
        cfg["r"] = max(256, int(8192 * ch["sigma"] ** 2))
        prior = 0
        inc = 0
        for repeat in range(3):
            symbols = burst(rng, ch, rate_low)
            trace = []
            result = kfilter.run_burst(prior, inc, rate_low, cfg, symbols, trace)
            other = kfilter.run_burst_scheduled(prior, inc, rate_low, cfg, symbols, sched)
            runs += 1
            if other != result:
                mismatches += 1
            v, p = extremes(trace)
            if v <= 0:
                negative.append((case, repeat, v))
            diag, total, count = ranges(trace)
            top_diag = max(top_diag, diag)
            top_sum = max(top_sum, total)
            if count:
                limited.append((case, repeat, count))
            low_var = v if low_var is None else min(low_var, v)
            low_pivot = p if low_pivot is None else min(low_pivot, p)
            prior = (1 << 127) | result["post_word"]
            rates_inc = [rng.randrange(0, 1024) for _ in range(5)]
            gap = rng.randrange(0, 4096)
            inc = formats.pack_increments([formats.increment(r, gap) for r in rates_inc])
            ch["phi"] += rng.uniform(-0.5, 0.5)
            ch["omega"] += rng.uniform(-1, 1) * 2.0 ** -16
    print("bursts %d, graph/schedule mismatches %d" % (runs, mismatches))
    print("minimum diagonal before floor %d (floor %d)" % (low_var, dfg.P_FLOOR))
    print("minimum pivot %d (floor %d)" % (low_pivot, dfg.PIVOT_FLOOR))
    print("largest time-updated diagonal word %d, largest covariance sum %d (limit %d)" % (top_diag, top_sum, dfg.VMAX))
    print("bursts with a diagonal word at or below zero before the floor: %s" % (negative or "none"))
    print("bursts with a time-updated word or covariance sum at a limit: %s" % (limited or "none"))
    return mismatches == 0 and low_var > 0 and not limited


if __name__ == "__main__":
    sys.exit(0 if main(int(sys.argv[1]) if len(sys.argv) > 1 else 200) else 1)
