# ============================================================================
# dfg.py : dataflow graph of one filter update and of the seed
# ============================================================================

import math

WIDTH = 18
VMAX = (1 << (WIDTH - 1)) - 1
VMIN = -(1 << (WIDTH - 1))
FRACTION = 8

STATES = ["th", "ps", "ch", "ph", "om"]
MEAS = ["xi", "xq", "yi", "yq"]

# exponents of the formats (value = integer * 2^E)
E_ANGLE = -18
E_FREQ = -24
E_TRIG = -16
E_AMP = -13
E_U = -16
E_PROD = -12
E_NU = -11
E_NUHAT = -13
E_G = 7
E_C = 13
E_INV = -25 - E_C
E_F = -12
E_K = -19
E_FREQ_SCALE = -7

AMPLITUDE = 12
P_FLOOR = 64
PIVOT_FLOOR = 256
H_MAX = 7
STEP_LIMIT = 1 << 13
RHAT_LIMIT = 1 << 15
Q_LIMIT = 1 << 15

CONSTANTS = {"k_inv2pi": round(2.0 ** 18 / (2 * math.pi))}

PERSISTENT = (["x%d" % i for i in range(5)]
              + ["P%d%d" % (i, j) for i in range(5) for j in range(i, 5)]
              + ["qacc"])


def pname(i, j):
    return "P%d%d" % (min(i, j), max(i, j))


class Op:
    __slots__ = ("kind", "dst", "srcs", "shift", "terms", "wrap", "floor", "renorm", "absval", "index")

    def __init__(self, kind, dst, srcs=(), shift=0, terms=None, wrap=False, floor=None, renorm=False,
                 absval=False):
        self.kind = kind
        self.dst = dst
        self.srcs = list(srcs)
        self.shift = shift
        self.terms = terms
        self.wrap = wrap
        self.floor = floor
        self.renorm = renorm
        self.absval = absval
        self.index = -1

    def __repr__(self):
        return "%s %s <- %s" % (self.kind, self.dst, self.srcs)


class Term:
    """One operand of an add: value * (+-1) * 2^shift.

    sym selects a sign bit of the preamble symbol (3 = XI .. 0 = YQ) that
    negates the operand when set. rate adds rate * rate_low to the shift.
    tu zeroes the operand in the first update, which has no time update."""
    __slots__ = ("src", "shift", "neg", "sym", "rate", "tu")

    def __init__(self, src, shift=0, neg=False, sym=None, rate=0, tu=False):
        self.src = src
        self.shift = shift
        self.neg = neg
        self.sym = sym
        self.rate = rate
        self.tu = tu


class Graph:
    def __init__(self):
        self.ops = []

    def add(self, dst, terms, wrap=False, floor=None, renorm=False, absval=False):
        terms = [t if isinstance(t, Term) else Term(*t) if isinstance(t, tuple) else Term(t) for t in terms]
        op = Op("add", dst, [t.src for t in terms], terms=terms, wrap=wrap, floor=floor, renorm=renorm,
                absval=absval)
        self._push(op)
        return dst

    def mul(self, dst, a, b, e_a, e_b, e_out):
        shift = e_out - e_a - e_b
        assert 1 <= shift <= 30, (dst, shift)
        self._push(Op("mul", dst, [a, b], shift=shift))
        return dst

    def recip(self, dst, src):
        self._push(Op("recip", dst, [src]))
        return dst

    def sincos(self, cos_dst, sin_dst, src):
        self._push(Op("sincos", (cos_dst, sin_dst), [src]))
        return cos_dst, sin_dst

    def _push(self, op):
        op.index = len(self.ops)
        self.ops.append(op)


# ----------------------------------------------------------------------------
# one full update
# ----------------------------------------------------------------------------

def build_update():
    g = Graph()

    # time update of state and angle sums
    g.add("ph_t", ["x3", Term("x4", 0, rate=1, tu=True)], wrap=True)
    g.add("a1", ["x3", Term("x4", 0, rate=1, tu=True), "x1"], wrap=True)
    g.add("a2", ["x3", Term("x4", 0, rate=1, tu=True), "x2"], wrap=True)
    g.add("a3", ["x3", Term("x4", 0, rate=1, tu=True), Term("x2", neg=True)], wrap=True)
    g.add("a4", ["x3", Term("x4", 0, rate=1, tu=True), Term("x1", neg=True)], wrap=True)

    # time update of the covariance, with the scale step
    g.add("T33", ["P33", Term("P34", 0, rate=1, tu=True), Term("P44", -2, rate=2, tu=True),
                  Term("Qp", tu=True)], renorm=True)
    for i in range(3):
        g.add("T%d3" % i, [pname(i, 3), Term(pname(i, 4), -1, rate=1, tu=True)], renorm=True)
    g.add("T34", ["P34", Term("P44", -1, rate=1, tu=True)], renorm=True)
    for i in range(3):
        g.add("T%d%d" % (i, i), [pname(i, i), Term("Qa", tu=True)], renorm=True)
    g.add("T44", ["P44", Term("Qw", tu=True)], renorm=True)
    for i, j in [(0, 1), (0, 2), (1, 2), (0, 4), (1, 4), (2, 4)]:
        g.add("T%d%d" % (i, j), [pname(i, j)], renorm=True)

    def T(i, j):
        return "T%d%d" % (min(i, j), max(i, j))

    # covariance sums for the two polarizations: psi and chi rows with +-phi
    for j in range(5):
        for col, name in ((1, "p"), (2, "c")):
            g.add("S%d%sp" % (j, name), [T(j, col), T(j, 3)])
            g.add("S%d%sm" % (j, name), [T(j, col), Term(T(j, 3), neg=True)])

    # sine and cosine
    g.sincos("cth", "sth", "x0")
    for k in range(1, 5):
        g.sincos("c%d" % k, "s%d" % k, "a%d" % k)

    # amplitude times cos and sin of theta (12 = 8 + 4)
    for name in ("cth", "sth"):
        g.add("A" + name, [Term(name, 0), Term(name, -1)])

    # u = exp(j alpha) * s  (sx for alpha1 and alpha3, sy for alpha2 and alpha4)
    for k, (re_bit, im_bit) in zip(range(1, 5), [(3, 2), (1, 0), (3, 2), (1, 0)]):
        g.add("u%dr" % k, [Term("c%d" % k, sym=re_bit), Term("s%d" % k, neg=True, sym=im_bit)])
        g.add("u%di" % k, [Term("c%d" % k, sym=im_bit), Term("s%d" % k, sym=re_bit)])

    # p and q products (p1 = A cth u1, p2 = A sth u2, p3 = A sth u3, p4 = A cth u4; q swaps cth and sth)
    amp_p = {1: "Acth", 2: "Asth", 3: "Asth", 4: "Acth"}
    amp_q = {1: "Asth", 2: "Acth", 3: "Acth", 4: "Asth"}
    for k in range(1, 5):
        for part in ("r", "i"):
            g.mul("p%d%s" % (k, part), amp_p[k], "u%d%s" % (k, part), E_AMP, E_U, E_PROD)
            g.mul("q%d%s" % (k, part), amp_q[k], "u%d%s" % (k, part), E_AMP, E_U, E_PROD)

    # innovations: y - h with h_x = p1 - p2, h_y = p3 + p4 (the symbol words are read at E_NU)
    shift_p = E_PROD - E_NU
    g.add("nu0", ["y0", Term("p1r", shift_p, neg=True), Term("p2r", shift_p)])
    g.add("nu1", ["y1", Term("p1i", shift_p, neg=True), Term("p2i", shift_p)])
    g.add("nu2", ["y2", Term("p3r", shift_p, neg=True), Term("p4r", shift_p, neg=True)])
    g.add("nu3", ["y3", Term("p3i", shift_p, neg=True), Term("p4i", shift_p, neg=True)])
    for m in range(4):
        g.mul("nh%d" % m, "nu%d" % m, "k_inv2pi", E_NU, -18, E_NUHAT)

    # quality: absolute innovations, halved running sum
    g.add("qs", [Term("nu%d" % m, -7) for m in range(4)], absval=True)
    g.add("qacc_n", [Term("qacc", -1), "qs"])

    # theta column of H
    g.add("tqxr", ["q1r", "q2r"])
    g.add("tqxi", ["q1i", "q2i"])
    g.add("tqyr", ["q3r", Term("q4r", neg=True)])
    g.add("tqyi", ["q3i", Term("q4i", neg=True)])

    # H row m: (theta, psi, chi) as (value, negated); phi column = sigma (psi + chi)
    hrow = [
        [("tqxr", True), ("p1i", True), ("p2i", False)],
        [("tqxi", True), ("p1r", False), ("p2r", True)],
        [("tqyr", False), ("p4i", False), ("p3i", False)],
        [("tqyi", False), ("p4r", True), ("p3r", True)],
    ]
    sigma = ["p", "p", "m", "m"]

    # G = P H'  (three products per entry)
    for j in range(5):
        for m in range(4):
            srcs = [T(j, 0), "S%dp%s" % (j, sigma[m]), "S%dc%s" % (j, sigma[m])]
            terms = []
            for n, (src, (hname, neg)) in enumerate(zip(srcs, hrow[m])):
                prod = "gp%d%d_%d" % (j, m, n)
                g.mul(prod, src, hname, 0, E_PROD, E_G)
                terms.append(Term(prod, neg=neg))
            g.add("G%d%d_0" % (j, m), terms)

    # C = H G + R  (three products per entry, G of psi and chi combined with +-phi)
    combos = {}
    for n in range(4):
        for sg in ("p", "m"):
            for col, name in ((1, "p"), (2, "c")):
                combos[(n, sg, col)] = "GS%d%s%s" % (n, name, sg)
    needed = set()
    pairs = [(m, n) for m in range(4) for n in range(m, 4)]
    for m, n in pairs:
        needed.add((n, sigma[m]))
    for n, sg in sorted(needed):
        for col, name in ((1, "p"), (2, "c")):
            g.add(combos[(n, sg, col)], ["G%d%d_0" % (col, n), Term("G3%d_0" % n, neg=(sg == "m"))])
    for m, n in pairs:
        srcs = ["G0%d_0" % n, combos[(n, sigma[m], 1)], combos[(n, sigma[m], 2)]]
        terms = []
        for k, (src, (hname, neg)) in enumerate(zip(srcs, hrow[m])):
            prod = "cp%d%d_%d" % (m, n, k)
            g.mul(prod, hname, src, E_PROD, E_G, E_C)
            terms.append(Term(prod, neg=neg))
        if m == n:
            terms.append(Term("Rh"))
        g.add("C%d%d_0" % (m, n), terms)

    def nu_hat(k):
        return "nh0" if k == 0 else "nh%d_%d" % (k, k)

    # four scalar steps on C, G and the innovations
    for k in range(4):
        g.recip("inv%d" % k, "C%d%d_%d" % (k, k, k))
        for m in range(k + 1, 4):
            g.mul("f%d%d" % (k, m), "C%d%d_%d" % (k, m, k), "inv%d" % k, E_C, E_INV, E_F)
        for m in range(k + 1, 4):
            for n in range(m, 4):
                prod = "cu%d_%d%d" % (k, m, n)
                g.mul(prod, "C%d%d_%d" % (k, m, k), "f%d%d" % (k, n), E_C, E_F, E_C)
                g.add("C%d%d_%d" % (m, n, k + 1), ["C%d%d_%d" % (m, n, k), Term(prod, neg=True)])
        for m in range(k + 1, 4):
            prod = "nu%d_%d" % (k, m)
            g.mul(prod, "f%d%d" % (k, m), nu_hat(k), E_F, E_NUHAT, E_NUHAT)
            src = "nh%d" % m if k == 0 else "nh%d_%d" % (m, k)
            g.add("nh%d_%d" % (m, k + 1), [src, Term(prod, neg=True)])
        for j in range(5):
            for m in range(k + 1, 4):
                prod = "gu%d_%d%d" % (k, j, m)
                g.mul(prod, "G%d%d_%d" % (j, k, k), "f%d%d" % (k, m), E_G, E_F, E_G)
                g.add("G%d%d_%d" % (j, m, k + 1), ["G%d%d_%d" % (j, m, k), Term(prod, neg=True)])
        for j in range(5):
            g.mul("K%d%d" % (j, k), "G%d%d_%d" % (j, k, k), "inv%d" % k, E_G, E_INV, E_K)

    # state update
    for j in range(5):
        e_state = E_ANGLE if j < 4 else E_FREQ
        e_extra = 0 if j < 4 else E_FREQ_SCALE
        terms = []
        for k in range(4):
            prod = "xd%d_%d" % (j, k)
            g.mul(prod, "K%d%d" % (j, k), nu_hat(k), E_K, E_NUHAT, e_state - e_extra)
            terms.append(prod)
        base = "ph_t" if j == 3 else "x%d" % j
        g.add("xa%d" % j, [base] + terms[:3], wrap=(j < 4))
        g.add("x%d_n" % j, ["xa%d" % j, terms[3]], wrap=(j < 4))

    # covariance update
    for i in range(5):
        for j in range(i, 5):
            terms = []
            for k in range(4):
                prod = "pd%d%d_%d" % (i, j, k)
                g.mul(prod, "K%d%d" % (i, k), "G%d%d_%d" % (j, k, k), E_K, E_G, 0)
                terms.append(Term(prod, neg=True))
            g.add("Pa%d%d" % (i, j), [T(i, j)] + terms[:3])
            g.add("P%d%d_n" % (i, j), ["Pa%d%d" % (i, j), terms[3]], floor=(P_FLOOR if i == j else None))

    return g


FINAL = dict([("x%d" % i, "x%d_n" % i) for i in range(5)]
             + [("P%d%d" % (i, j), "P%d%d_n" % (i, j)) for i in range(5) for j in range(i, 5)]
             + [("qacc", "qacc_n")])


# ----------------------------------------------------------------------------
# seed formation
# ----------------------------------------------------------------------------

def build_seed():
    g = Graph()
    g.sincos("cth", "sth", "x0")
    g.sincos("cps", "sps", "x1")
    g.sincos("cch", "sch", "x2")
    g.mul("j_cc", "cth", "cps", E_TRIG, E_TRIG, -10)
    g.mul("j_cs", "cth", "sps", E_TRIG, E_TRIG, -10)
    g.mul("j_sc", "sth", "cch", E_TRIG, E_TRIG, -10)
    g.mul("j_ss", "sth", "sch", E_TRIG, E_TRIG, -10)
    return g


SEED_OUTPUTS = ["j_cc", "j_cs", "j_sc", "j_ss"]
