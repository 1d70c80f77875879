# ============================================================================
# filter.py : bit-exact reference model of the port filter
# ============================================================================

from model import arith
from model import dfg
from model import formats

DEFAULT_CFG = dict(r=8192, q_angle=64, q_phase=4096, q_freq=16)

# default prior at scale step 0
DEFAULT_STATE = [1 << 15, 0, 0, 0, 0]
DEFAULT_VARIANCE = [49152, 49152, 49152, 49152, 842]

UPDATE = dfg.build_update()
SEED = dfg.build_seed()


# ----------------------------------------------------------------------------
# constants that follow the scale step h
# ----------------------------------------------------------------------------

def scaled_constant(value, h):
    shift = 2 * h - 8
    return arith.sat(value << shift if shift >= 0 else arith.round_shift(value, -shift))


def scaled_constants(cfg, h):
    return dict(Rh=scaled_constant(cfg["r"], h), Qa=scaled_constant(cfg["q_angle"], h),
                Qp=scaled_constant(cfg["q_phase"], h), Qw=scaled_constant(cfg["q_freq"], h))


# ----------------------------------------------------------------------------
# prior load
# ----------------------------------------------------------------------------

def float_to_filter(code, h):
    num, exp = formats.float_value(code)
    if num == 0:
        return 0
    return arith.round_shift(num, -(exp + 2 * h - 2 * dfg.H_MAX))


def prior_scale(codes):
    top = max((code >> 5) & 31 for code in codes)
    if top > 29:
        return 0
    return min(dfg.H_MAX, (29 - top) // 2)


def noise_scale(cfg):
    """Largest scale step at which every process-noise constant stays below Q_LIMIT."""
    h = dfg.H_MAX
    while h > 0 and any(value >= dfg.Q_LIMIT for key, value in scaled_constants(cfg, h).items() if key != "Rh"):
        h -= 1
    return h


def load(prior_word, inc, cfg=DEFAULT_CFG):
    regs = {}
    saved = formats.unpack_saved(prior_word)
    if not saved["valid"]:
        state = list(DEFAULT_STATE)
        variances = list(DEFAULT_VARIANCE)
        h = 0
    else:
        state = [saved["theta"] << 6, saved["psi"] << 6, saved["chi"] << 6, saved["phase"] << 6, saved["freq"] << 2]
        incs = formats.unpack_increments(inc)
        h = min(prior_scale(saved["variances"] + incs), noise_scale(cfg))
        variances = []
        for code, code_inc in zip(saved["variances"], incs):
            value = arith.sat(float_to_filter(code, h) + float_to_filter(code_inc, h))
            value = min(value, arith.sat(DEFAULT_VARIANCE[len(variances)] << (2 * h)))
            variances.append(max(value, dfg.P_FLOOR))
    for i in range(5):
        regs["x%d" % i] = arith.wrap(state[i])
        for j in range(i, 5):
            regs["P%d%d" % (i, j)] = variances[i] if i == j else 0
    regs["qacc"] = 0
    return regs, h


# ----------------------------------------------------------------------------
# one update
# ----------------------------------------------------------------------------

def predicted_diagonal(regs, h, cfg, rate_low):
    """Four times the diagonal of the time update at scale step h, exactly."""
    q = scaled_constants(cfg, h)
    p34 = regs["P34"] << (3 if rate_low else 2)
    p44 = regs["P44"] << (2 if rate_low else 0)
    return [4 * (regs["P00"] + q["Qa"]), 4 * (regs["P11"] + q["Qa"]), 4 * (regs["P22"] + q["Qa"]),
            4 * (regs["P33"] + q["Qp"]) + p34 + p44, 4 * (regs["P44"] + q["Qw"])]


def renorm_step(regs, h, cfg, rate_low):
    if h >= dfg.H_MAX:
        return 0
    if any(value >= 4 * dfg.STEP_LIMIT for value in predicted_diagonal(regs, h, cfg, rate_low)):
        return 0
    if scaled_constants(cfg, h)["Rh"] >= dfg.RHAT_LIMIT:
        return 0
    return 1


def update_context(regs, h, cfg, rate_low, index, symbol):
    """Operand values that are not results of the graph, and the scale step."""
    first = index == 0
    rho = 0 if first else renorm_step(regs, h, cfg, rate_low)
    env = dict(regs)
    env.update(dfg.CONSTANTS)
    old = scaled_constants(cfg, h)
    new = scaled_constants(cfg, h + rho)
    env.update(Qa=old["Qa"], Qp=old["Qp"], Qw=old["Qw"], Rh=new["Rh"])
    for m, value in enumerate(formats.unpack_symbol(symbol)):
        env["y%d" % m] = value << -dfg.E_NU
    ctx = dict(rate_low=rate_low, first=first, signs=formats.PATTERN[index], rho=rho)
    return env, ctx, h + rho


def execute(op, env, ctx):
    values = [env[s] for s in op.srcs]
    if op.kind == "add":
        env[op.dst] = arith.add(values, op, ctx["rate_low"], ctx["first"], ctx["signs"], ctx["rho"])
    elif op.kind == "mul":
        env[op.dst] = arith.mul(values[0], values[1], op.shift)
    elif op.kind == "recip":
        env[op.dst] = arith.recip(values[0])
    elif op.kind == "sincos":
        env[op.dst[0]], env[op.dst[1]] = arith.sincos(values[0])
    else:
        raise ValueError(op.kind)


def run_update(regs, h, cfg, rate_low, index, symbol, trace=None):
    env, ctx, h_new = update_context(regs, h, cfg, rate_low, index, symbol)
    for op in UPDATE.ops:
        execute(op, env, ctx)
    if trace is not None:
        trace.append(dict(env=env, h=h_new, rho=ctx["rho"]))
    return {reg: env[name] for reg, name in dfg.FINAL.items()}, h_new


# ----------------------------------------------------------------------------
# posterior word, seed and quality
# ----------------------------------------------------------------------------

def post_word(regs, h):
    angles = [((regs["x%d" % i] & arith.MASK) + 32) >> 6 & 0xFFF for i in range(4)]
    freq = max(-32768, min(32767, arith.round_shift(regs["x4"], 2)))
    variances = [formats.float_encode(regs["P%d%d" % (i, i)] << (2 * (dfg.H_MAX - h))) for i in range(5)]
    word = formats.pack_saved(0, 0, angles[0], angles[1], angles[2], angles[3], freq, variances)
    return word & ((1 << 114) - 1)


def quality_of(regs):
    return min(0xFFFF, max(0, regs["qacc"]))


def quality_code(quality):
    return min(15, max(0, 16 - quality.bit_length()))


def seed_word(regs, rate_low, quality):
    env = dict(regs)
    for op in SEED.ops:
        execute(op, env, dict(rate_low=rate_low, first=False, signs=0, rho=0))
    cc, cs, sc, ss = [env[name] for name in dfg.SEED_OUTPUTS]
    jones = [cc, cs, -sc, -ss, sc, -ss, cc, -cs]
    phase = ((regs["x3"] & arith.MASK) + 32) >> 6 & 0xFFF
    freq = arith.round_shift(regs["x4"], 1 if rate_low else 2)
    freq = max(-32768, min(32767, freq))
    return formats.pack_seed(jones, phase, freq, quality_code(quality))


# ----------------------------------------------------------------------------
# burst
# ----------------------------------------------------------------------------

def run_burst(prior_word, inc, rate_low, cfg, symbols, trace=None):
    regs, h = load(prior_word, inc, cfg)
    for index in range(16):
        regs, h = run_update(regs, h, cfg, rate_low, index, symbols[index], trace)
    quality = quality_of(regs)
    return dict(seed=seed_word(regs, rate_low, quality), post_word=post_word(regs, h), quality=quality)


# ----------------------------------------------------------------------------
# the same burst executed from the schedule on physical registers
# ----------------------------------------------------------------------------

def run_burst_scheduled(prior_word, inc, rate_low, cfg, symbols, sched):
    regs, h = load(prior_word, inc, cfg)
    regfile = {("persistent", i): regs[name] for i, name in enumerate(dfg.PERSISTENT)}
    for index in range(16):
        current = {name: regfile[("persistent", i)] for i, name in enumerate(dfg.PERSISTENT)}
        env, ctx, h_new = update_context(current, h, cfg, rate_low, index, symbols[index])
        specials = {name: env[name] for name in ("k_inv2pi", "y0", "y1", "y2", "y3", "Qa", "Qp", "Qw", "Rh")}
        sched.execute(regfile, specials, ctx, execute)
        h = h_new
    regs = {name: regfile[("persistent", i)] for i, name in enumerate(dfg.PERSISTENT)}
    quality = quality_of(regs)
    return dict(seed=seed_word(regs, rate_low, quality), post_word=post_word(regs, h), quality=quality)
