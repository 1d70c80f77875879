# ============================================================================
# gen_ucode.py : control tables of the filter datapath from the schedule
# ============================================================================

import sys

from model import arith
from model import dfg
from model import formats
from model import schedule

N_MUL = 7
OUTPUT = "rtl/port/ekf_ucode_pkg.sv"


def clog2(value):
    return max(1, (value - 1).bit_length())


def bank_sizes(scheds):
    sizes = {}
    for sched in scheds:
        for bank, size in sched.bank_size.items():
            sizes[bank] = max(sizes.get(bank, 0), size)
    return sizes


def global_registers(sched, sizes):
    names = [("persistent", i) for i in range(len(sched.persistent))]
    names += [("special", i) for i in range(len(schedule.SPECIALS))]
    for bank in sorted(sizes):
        names += [(bank, i) for i in range(sizes[bank])]
    return {location: index for index, location in enumerate(names)}


def port_sources(scheds, registers):
    """Operand sources of every port, the update's and the seed's together."""
    ports = {}
    for sched in scheds:
        for key, locations in sched.fan_in().items():
            ports.setdefault(key, set()).update(registers[location] for location in locations)
    return {key: sorted(sources) for key, sources in ports.items()}


def add_amounts(scheds):
    """Distinct operand shifts of every add port, at either rate."""
    amounts = {}
    for sched in scheds:
        for op in sched.graph.ops:
            if op.kind != "add":
                continue
            for position, t in enumerate(op.terms):
                values = amounts.setdefault((sched.unit[op.index], position), set())
                values.update({t.shift + dfg.FRACTION, t.shift + dfg.FRACTION + t.rate})
    return {key: sorted(values) for key, values in amounts.items()}


def mul_shifts(scheds):
    shifts = {}
    for sched in scheds:
        for op in sched.graph.ops:
            if op.kind == "mul":
                shifts.setdefault(sched.unit[op.index], set()).add(op.shift)
    return {key: sorted(values) for key, values in shifts.items()}


def control_rows(sched, registers, fan, n_add, amounts, shifts):
    """Control words of one schedule, one row a cycle."""
    def sel(kind, unit, position, name):
        return fan[(kind, unit, position)].index(registers[sched.location(name)])

    def local(name):
        location = sched.location(name)
        if location[0] == "persistent":
            return location[1] // n_add
        return location[1]

    by_cycle = {}
    for op in sched.graph.ops:
        by_cycle.setdefault(sched.issue[op.index], []).append(op)
    mul_words = []
    add_words = []
    misc_words = []
    for cycle in range(sched.length):
        mul_row = ["'0"] * N_MUL
        add_row = ["'0"] * n_add
        misc = dict(recip="'0", sincos="'0")
        for op in by_cycle.get(cycle, []):
            unit = sched.unit[op.index]
            if op.kind == "mul":
                mul_row[unit] = "'{valid: 1'b1, a: %d, b: %d, shift: %d, dst: %d}" % (
                    sel("mul", unit, 0, op.srcs[0]), sel("mul", unit, 1, op.srcs[1]),
                    shifts[unit].index(op.shift), local(op.dst))
            elif op.kind == "add":
                terms = []
                for position in range(4):
                    if position < len(op.terms):
                        t = op.terms[position]
                        choices = amounts[(unit, position)]
                        base = t.shift + dfg.FRACTION
                        terms.append("'{used: 1'b1, sel: %d, amount: %d, amount_low: %d, neg: 1'b%d, "
                                     "sym_en: 1'b%d, sym: %d, tu: 1'b%d}" % (
                                         sel("add", unit, position, t.src), choices.index(base),
                                         choices.index(base + t.rate), int(t.neg),
                                         int(t.sym is not None), t.sym or 0, int(t.tu)))
                    else:
                        terms.append("'0")
                final = op.dst in sched.final_of
                if final:
                    assert sched.persistent.index(sched.final_of[op.dst]) % n_add == unit
                add_row[unit] = ("'{valid: 1'b1, term: '{%s}, wrap: 1'b%d, floor_en: 1'b%d, renorm: 1'b%d, "
                                 "absval: 1'b%d, to_state: 1'b%d, dst: %d}" % (
                                     ", ".join(reversed(terms)), int(op.wrap), int(op.floor is not None),
                                     int(op.renorm), int(op.absval), int(final), local(op.dst)))
            elif op.kind == "recip":
                misc["recip"] = "'{valid: 1'b1, src: %d, dst: %d}" % (
                    sel("recip", 0, 0, op.srcs[0]), local(op.dst))
            elif op.kind == "sincos":
                misc["sincos"] = "'{valid: 1'b1, src: %d, dst_cos: %d, dst_sin: %d}" % (
                    sel("sincos", 0, 0, op.srcs[0]), local(op.dst[0]), local(op.dst[1]))
        mul_words.append("'{" + ", ".join(mul_row) + "}")
        add_words.append("'{" + ", ".join(add_row) + "}")
        misc_words.append("'{recip: %s, sincos: %s}" % (misc["recip"], misc["sincos"]))
    return mul_words, add_words, misc_words


def generate(out):
    sched = schedule.build(N_MUL)
    seed = schedule.build_seed(N_MUL)
    sizes = bank_sizes([sched, seed])
    registers = global_registers(sched, sizes)
    fan = port_sources([sched, seed], registers)
    n_add = sched.n_add
    lines = []
    emit = lines.append

    emit("// " + "=" * 76)
    emit("// ekf_ucode_pkg.sv : control tables of the filter datapath")
    emit("// " + "=" * 76)
    emit("// Generated by model/gen_ucode.py from the schedules of model/schedule.py.")
    emit("// Do not edit: change the graph or the scheduler and generate again.")
    emit("")
    emit("package ekf_ucode_pkg;")
    emit("")
    emit("  localparam int N_MUL      = %d;" % N_MUL)
    emit("  localparam int N_ADD      = %d;" % n_add)
    emit("  localparam int SLOT       = %d;" % sched.length)
    emit("  localparam int TABLE_LEN  = %d;" % (sched.length + seed.length))
    emit("  localparam int N_REG      = %d;" % len(registers))
    emit("")

    # register map
    emit("  // register map: writer class (0 state, 1 special, 2 mul, 3 add, 4 recip, 5 sincos),")
    emit("  // writing unit and index in the unit's bank (state words: index / N_ADD)")
    writer = []
    for location, index in sorted(registers.items(), key=lambda item: item[1]):
        bank, local = location
        if bank == "persistent":
            writer.append((0, local % n_add, local // n_add))
        elif bank == "special":
            writer.append((1, 0, local))
        else:
            kind = bank.rstrip("0123456789")
            unit = int(bank[len(kind):])
            code = {"mul": 2, "add": 3, "recip": 4, "sincos": 5}[kind]
            writer.append((code, unit, local))
    emit("  localparam int REG_CLASS [N_REG] = '{%s};" % ", ".join(str(w[0]) for w in writer))
    emit("  localparam int REG_UNIT  [N_REG] = '{%s};" % ", ".join(str(w[1]) for w in writer))
    emit("  localparam int REG_LOCAL [N_REG] = '{%s};" % ", ".join(str(w[2]) for w in writer))
    emit("")

    # fixed registers
    def state(name):
        return registers[("persistent", sched.persistent.index(name))]

    def special(name):
        return registers[("special", schedule.SPECIALS.index(name))]

    emit("  localparam int STATE_X    [5] = '{%s};" % ", ".join(str(state("x%d" % i)) for i in range(5)))
    emit("  localparam int STATE_DIAG [5] = '{%s};" % ", ".join(str(state("P%d%d" % (i, i))) for i in range(5)))
    emit("  localparam int STATE_P34      = %d;" % state("P34"))
    emit("  localparam int STATE_QACC     = %d;" % state("qacc"))
    emit("  localparam int REG_K_INV2PI   = %d;" % special("k_inv2pi"))
    emit("  localparam int REG_Y      [4] = '{%s};" % ", ".join(str(special("y%d" % m)) for m in range(4)))
    emit("  localparam int REG_QA         = %d;" % special("Qa"))
    emit("  localparam int REG_QP         = %d;" % special("Qp"))
    emit("  localparam int REG_QW         = %d;" % special("Qw"))
    emit("  localparam int REG_RH         = %d;" % special("Rh"))
    emit("  localparam int K_INV2PI       = %d;" % dfg.CONSTANTS["k_inv2pi"])
    emit("  localparam int SEED_REG   [4] = '{%s};" % ", ".join(
        str(registers[seed.location(name)]) for name in dfg.SEED_OUTPUTS))
    emit("")

    # operand sources
    max_fan = max(len(s) for s in fan.values())
    emit("  localparam int MAX_FANIN = %d;" % max_fan)

    def table(kind, units, positions, name):
        rows = []
        counts = []
        for unit in range(units):
            for position in range(positions):
                sources = fan.get((kind, unit, position), [])
                counts.append(str(len(sources)))
                rows.append("'{%s}" % ", ".join(str(s) for s in (sources + [0] * (max_fan - len(sources)))))
        emit("  localparam int %s_FANIN [%d] = '{%s};" % (name, units * positions, ", ".join(counts)))
        emit("  localparam int %s_SRC [%d][MAX_FANIN] = '{" % (name, units * positions))
        emit("    " + ",\n    ".join(rows))
        emit("  };")

    amounts = add_amounts([sched, seed])
    shifts = mul_shifts([sched, seed])
    max_amounts = max(len(v) for v in amounts.values())
    max_shifts = max(len(v) for v in shifts.values())
    emit("  localparam int MAX_AMOUNTS = %d;" % max_amounts)
    emit("  localparam int MAX_SHIFTS  = %d;" % max_shifts)
    rows = []
    counts = []
    for unit in range(n_add):
        for position in range(4):
            values = amounts.get((unit, position), [dfg.FRACTION])
            counts.append(str(len(values)))
            rows.append("'{%s}" % ", ".join(str(v) for v in values + [0] * (max_amounts - len(values))))
    emit("  localparam int ADD_AMOUNT_COUNT [%d] = '{%s};" % (n_add * 4, ", ".join(counts)))
    emit("  localparam int ADD_AMOUNT [%d][MAX_AMOUNTS] = '{%s};" % (n_add * 4, ", ".join(rows)))
    rows = []
    counts = []
    for unit in range(N_MUL):
        values = shifts[unit]
        counts.append(str(len(values)))
        rows.append("'{%s}" % ", ".join(str(v) for v in values + [values[-1]] * (max_shifts - len(values))))
    emit("  localparam int MUL_SHIFT_COUNT [N_MUL] = '{%s};" % ", ".join(counts))
    emit("  localparam int MUL_SHIFT [N_MUL][MAX_SHIFTS] = '{%s};" % ", ".join(rows))
    flags = {}
    for s in (sched, seed):
        for op in s.graph.ops:
            if op.kind == "add":
                f = flags.setdefault(s.unit[op.index], set())
                f.update(name for name, on in (("absval", op.absval), ("floor", op.floor is not None),
                                               ("wrap", op.wrap), ("renorm", op.renorm)) if on)
    for name in ("absval", "floor"):
        emit("  localparam bit ADD_HAS_%s [N_ADD] = '{%s};" % (
            name.upper(), ", ".join("1'b%d" % int(name in flags.get(u, ())) for u in range(n_add))))
    emit("")
    table("mul", N_MUL, 2, "MUL")
    table("add", n_add, 4, "ADD")
    table("recip", 1, 1, "RECIP")
    table("sincos", 1, 1, "SINCOS")
    emit("")

    # control words
    sel_bits = clog2(max_fan)
    dst_bits = clog2(max(max(sizes.values()), (len(sched.persistent) + n_add - 1) // n_add))
    emit("  localparam int SEL_BITS = %d;" % sel_bits)
    emit("  localparam int DST_BITS = %d;" % dst_bits)
    emit("  localparam int AMOUNT_BITS = %d;" % clog2(max_amounts))
    emit("  localparam int SHIFT_BITS = %d;" % clog2(max_shifts))
    emit("")
    emit("  typedef struct packed {")
    emit("    logic                valid;")
    emit("    logic [SEL_BITS-1:0] a;")
    emit("    logic [SEL_BITS-1:0] b;")
    emit("    logic [SHIFT_BITS-1:0] shift;")
    emit("    logic [DST_BITS-1:0] dst;")
    emit("  } mul_ctl_t;")
    emit("")
    emit("  typedef struct packed {")
    emit("    logic                used;")
    emit("    logic [SEL_BITS-1:0] sel;")
    emit("    logic [AMOUNT_BITS-1:0] amount;")
    emit("    logic [AMOUNT_BITS-1:0] amount_low;")
    emit("    logic                neg;")
    emit("    logic                sym_en;")
    emit("    logic [1:0]          sym;")
    emit("    logic                tu;")
    emit("  } term_ctl_t;")
    emit("")
    emit("  typedef struct packed {")
    emit("    logic                valid;")
    emit("    term_ctl_t [3:0]     term;")
    emit("    logic                wrap;")
    emit("    logic                floor_en;")
    emit("    logic                renorm;")
    emit("    logic                absval;")
    emit("    logic                to_state;")
    emit("    logic [DST_BITS-1:0] dst;")
    emit("  } add_ctl_t;")
    emit("")
    emit("  typedef struct packed {")
    emit("    logic                valid;")
    emit("    logic [SEL_BITS-1:0] src;")
    emit("    logic [DST_BITS-1:0] dst;")
    emit("  } recip_ctl_t;")
    emit("")
    emit("  typedef struct packed {")
    emit("    logic                valid;")
    emit("    logic [SEL_BITS-1:0] src;")
    emit("    logic [DST_BITS-1:0] dst_cos;")
    emit("    logic [DST_BITS-1:0] dst_sin;")
    emit("  } sincos_ctl_t;")
    emit("")
    emit("  typedef struct packed {")
    emit("    recip_ctl_t  recip;")
    emit("    sincos_ctl_t sincos;")
    emit("  } misc_ctl_t;")
    emit("")

    mul_words, add_words, misc_words = control_rows(sched, registers, fan, n_add, amounts, shifts)
    seed_mul, seed_add, seed_misc = control_rows(seed, registers, fan, n_add, amounts, shifts)
    depth = 1 << clog2(sched.length + seed.length)
    pad = depth - sched.length - seed.length
    mul_words += ["'{" + ", ".join(["'0"] * N_MUL) + "}"] * pad
    add_words += ["'{" + ", ".join(["'0"] * n_add) + "}"] * pad
    misc_words += ["'{recip: '0, sincos: '0}"] * pad
    emit("  // update cycles 0 to SLOT-1, the seed cycles, then empty rows up to a power of two")
    emit("  // (term 3 comes first in every add word)")
    emit("  localparam int TABLE_DEPTH = %d;" % depth)
    emit("")
    emit("  localparam mul_ctl_t MUL_CTL [TABLE_DEPTH][N_MUL] = '{")
    emit("    " + ",\n    ".join(mul_words[:sched.length] + seed_mul + mul_words[sched.length:]))
    emit("  };")
    emit("")
    emit("  localparam add_ctl_t ADD_CTL [TABLE_DEPTH][N_ADD] = '{")
    emit("    " + ",\n    ".join(add_words[:sched.length] + seed_add + add_words[sched.length:]))
    emit("  };")
    emit("")
    emit("  localparam misc_ctl_t MISC_CTL [TABLE_DEPTH] = '{")
    emit("    " + ",\n    ".join(misc_words[:sched.length] + seed_misc + misc_words[sched.length:]))
    emit("  };")
    emit("")

    # tables
    emit("  localparam logic [15:0] SINE_TABLE [256] = '{")
    emit("    " + ",\n    ".join(", ".join("16'd%d" % v for v in arith.SINE_TABLE[i:i + 8])
                                  for i in range(0, 256, 8)))
    emit("  };")
    emit("")
    emit("  // the same less one, so that a negative value is the inverse of an entry")
    emit("  localparam logic [15:0] SINE_LESS_ONE [256] = '{")
    emit("    " + ",\n    ".join(", ".join("16'd%d" % (v - 1) for v in arith.SINE_TABLE[i:i + 8])
                                  for i in range(0, 256, 8)))
    emit("  };")
    emit("")
    emit("  localparam logic [16:0] RECIP_TABLE [256] = '{")
    emit("    " + ",\n    ".join(", ".join("17'd%d" % v for v in arith.RECIP_TABLE[i:i + 8])
                                  for i in range(0, 256, 8)))
    emit("  };")
    emit("")
    emit("  localparam logic [3:0] PATTERN [16] = '{%s};" % ", ".join("4'h%X" % p for p in formats.PATTERN))
    emit("")
    emit("endpackage")
    out.write("\n".join(lines) + "\n")
    return sched


if __name__ == "__main__":
    with open(sys.argv[1] if len(sys.argv) > 1 else OUTPUT, "w") as handle:
        generate(handle)
