#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace and shift every scan chain of a netlist
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

BENCH_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIB_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
VT_NAMES = ["RVT", "LVT", "SLVT"]
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.insts = []
        self.loads = {}
        self.aliases = {}


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def normal_net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0]
    return text


def read_netlists(paths):
    modules = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            header, _, rest = body.partition(";")
            module = Module(header.split("(")[0].strip())
            modules[module.name] = module
            for statement in rest.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                match = declaration.match(statement)
                if match:
                    width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                    for name in match.group(5).split(","):
                        module.ports[normal_net(name)] = (match.group(1), width)
                    continue
                if statement.startswith("wire") or statement.startswith("reg"):
                    continue
                if statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    module.aliases.setdefault(normal_net(right), []).append(normal_net(left))
                    continue
                match = instance.match(statement)
                if not match:
                    raise SystemExit(f"{path}: unparsed statement in {module.name}: {statement[:120]}")
                pins = {pin: net.strip() for pin, net in connection.findall(match.group(3)) if net.strip()}
                module.insts.append((match.group(1), normal_net(match.group(2)), pins))

    # bus pins of a partition bit by bit, and the load list of every net
    for module in modules.values():
        for cell, name, pins in module.insts:
            child = modules.get(cell)
            for pin in list(pins):
                if child is None or pin not in child.ports or child.ports[pin][1] is None:
                    pins[pin] = normal_net(pins[pin])
                    continue
                bits = list(reversed(bit_names(child, pin)))
                text = pins.pop(pin)
                if text.startswith("{"):
                    items = [normal_net(item) for item in text.strip("{}").split(",")]
                else:
                    base = normal_net(text)
                    items = [bit.replace(pin, base, 1) for bit in bits]
                if len(items) != len(bits):
                    raise SystemExit(f"{module.name}: {name}.{pin} has {len(items)} bits, not {len(bits)}")
                pins.update(zip(bits, items))
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append(((cell, name, pins), pin))
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def bit_names(module, port):
    direction, width = module.ports[port]
    if width is None:
        return [port]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{port}[{i}]" for i in range(low, high + step, step)]


def terminals(modules, module, net):
    """What a chain net reaches through buffers and inverters: scan inputs of
    flops and partitions, and output ports. Each with its inversion."""
    found = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        net, inversion, depth = frontier.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        base = net.split("[")[0]
        if base in module.ports and module.ports[base][0] == "output" and base.endswith("scan_out"):
            found.append(("out", net, net, inversion))
        for alias in module.aliases.get(net, []):
            frontier.append((alias, inversion, depth))
        for (cell, name, pins), pin in module.loads.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, pins.get("QN"), inversion))
            elif cell in modules and "scan_in" in pin:
                found.append(("module", name, (cell, pin, pins), inversion))
            elif depth < 8 and pin == "A" and PASS_CELL.match(cell):
                frontier.append((pins.get("Y"), inversion, depth + 1))
            elif depth < 8 and pin == "A" and INVERT_CELL.match(cell):
                frontier.append((pins.get("Y"), inversion ^ 1, depth + 1))
    return found


def trace(modules, module_name, start, memo):
    """Follow one chain from input bit START to an output bit of the module.
    Returns (output bit, flops, inversions)."""
    key = (module_name, start)
    if key in memo:
        return memo[key]
    module = modules[module_name]
    net = start
    flops = 0
    inversions = 0
    while True:
        found = terminals(modules, module, net)
        if not found and flops == 0 and net == start:
            raise ChainError(f"{module_name}: {start} drives no scan flop, so the chain is not stitched")
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, *_ in found) or "nothing"
            raise ChainError(f"{module_name}: chain from {start} after {flops} flops: net {net} reaches {where}")
        kind, name, target, inversion = found[0]
        inversions += inversion
        if kind == "out":
            memo[key] = (name, flops, inversions)
            return memo[key]
        if kind == "flop":
            if flops > 100000:
                raise ChainError(f"{module_name}: chain from {start} does not end")
            flops += 1
            inversions += 1
            net = target
        else:
            cell, pin, pins = target
            inner_out, inner_flops, inner_inversions = trace(modules, cell, pin, memo)
            flops += inner_flops
            inversions += inner_inversions
            net = pins.get(inner_out)
        if net is None:
            raise ChainError(f"{module_name}: chain from {start} ends on an open output after {flops} flops")


class ChainError(Exception):
    pass


def trace_chains(modules, top):
    module = modules[top]
    inputs = [p for p in module.ports if module.ports[p][0] == "input" and re.search(r"scan_in$", p)]
    chains = []
    memo = {}
    for port in sorted(inputs):
        for bit in bit_names(module, port):
            try:
                out, flops, inversions = trace(modules, top, bit, memo)
                chains.append({"in": bit, "out": out, "length": flops, "invert": inversions % 2, "error": ""})
            except ChainError as error:
                expected = bit.replace("scan_in", "scan_out")
                chains.append({"in": bit, "out": expected, "length": 0, "invert": 0, "error": str(error)})
    return chains


def log_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# ----------------------------------------------------------------------------
# Cell models from the Liberty functions
# ----------------------------------------------------------------------------
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def cell_models(work, synth_cmd):
    target = os.path.join(work, "cells", "cells.v")
    if os.path.exists(target) and os.path.getmtime(target) > os.path.getmtime(__file__):
        return target
    folder = os.path.dirname(target)
    os.makedirs(folder, exist_ok=True)
    libs = []
    clock_gates = []
    for group in LIB_GROUPS:
        for vt in VT_NAMES:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*")))
            found = [f for f in found if "FAKE" not in f]
            if not found:
                raise SystemExit(f"no {group} {vt} Liberty file in {LIB_DIR}")
            source = found[0]
            plain = os.path.join(folder, os.path.basename(source).replace(".gz", ""))
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rt") as inp, open(plain, "w") as out:
                text = inp.read()
                out.write(text)
            clock_gates += re.findall(r"cell\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock_gating_integrated_cell", text)
            libs.append(plain)

    # Synthesis reads the Liberty functions but leaves out the clock gates,
    # whose statetable it can't read, so their models are written here.
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}; " for lib in libs)
    script += f"write_verilog -noattr {target}.functions"
    log = os.path.join(folder, "models.log")
    with open(log, "w") as handle:
        status = subprocess.call(synth_cmd + ["-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, TMPDIR="/tmp"))
    if status != 0:
        raise SystemExit(f"cell models failed, see {log}")
    with open(f"{target}.functions") as handle:
        models = handle.read()
    if not clock_gates:
        raise SystemExit("no clock gate found in the Liberty files")
    # A zero-delay netlist without a clock tree reaches its flops in different
    # delta cycles, so each register takes 10 ps to avoid shoot-through.
    models = models.replace(" <= ", " <= #0.01 ")
    with open(target, "w") as handle:
        handle.write("// generated by scripts/scan_shift.py from the ASAP7 Liberty functions\n")
        handle.write("`timescale 1ns / 1ps\n")
        handle.write(models)
        for name in clock_gates:
            if re.search(rf"^module {name}\b", models, re.M):
                continue
            handle.write(CLOCK_GATE.format(name=name))
    os.remove(f"{target}.functions")
    for lib in libs:
        os.remove(lib)
    return target


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Clocks stay low and resets released, as in the shift mode. Every other
# input that is not a chain's follows the bench's noise, which changes at
# both scan_clk edges and between them: nothing may capture it while the
# chains shift.
NOISE = 64


def input_tie(port, bit, noise_bits):
    if re.search(r"clk", port):
        return "1'b0"
    if re.search(r"rst", port):
        return "1'b1"
    noise_bits.append(bit)
    return f"noise[{(len(noise_bits) - 1) % NOISE}]"


def write_wrapper(work, module, chains):
    lines = ["// generated by scripts/scan_shift.py",
             f"module scan_dut (input scan_clk, input scan_en, input test_mode, input [{NOISE - 1}:0] noise,",
             f"                 input [{len(chains) - 1}:0] chain_in, output [{len(chains) - 1}:0] chain_out);"]
    driven = {}
    for index, chain in enumerate(chains):
        driven[chain["in"]] = f"chain_in[{index}]"
        driven[chain["out"]] = f"chain_out[{index}]"
    connections = []
    noise_bits = []
    for port, (direction, width) in module.ports.items():
        bits = bit_names(module, port)
        if port in ("scan_clk", "scan_en", "test_mode"):
            connections.append(f".{port}({port})")
            continue
        if direction == "input":
            values = [driven.get(bit) or input_tie(port, bit, noise_bits) for bit in reversed(bits)]
        else:
            values = []
            for bit in reversed(bits):
                if bit in driven:
                    values.append(driven[bit])
                else:
                    wire = "open_" + re.sub(r"\W", "_", bit)
                    lines.append(f"  wire {wire};")
                    values.append(wire)
        connections.append(f".{port}({{{', '.join(values)}}})" if width else f".{port}({values[0]})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join("    " + c for c in connections))
    lines.append("  );")
    lines.append("endmodule")
    print(f"{len(noise_bits)} functional input bits follow the noise")
    path = os.path.join(work, "scan_dut.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_package(work, chains):
    longest = max(chain["length"] for chain in chains)
    lines = ["// generated by scripts/scan_shift.py",
             "package scan_chains_pkg;",
             f"  localparam int CHAINS = {len(chains)};",
             f"  localparam int LONGEST = {longest};",
             "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
             "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};",
             "endpackage"]
    path = os.path.join(work, "scan_chains_pkg.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def break_netlist(path, work, breakage):
    """A copy of the netlist whose 100th scan input is left open (cut) or
    taken from the flop two places back (move), which shortens its chain,
    or whose 100th scan flop takes D in shift (capture)."""
    with open(path) as handle:
        text = handle.read()
    flop = re.compile(r"SDFH\w+\s+(?:\\\S+|\w+)\s*\(.*?\);", re.S)
    scan_input = re.compile(r"\.SI\(([^()]*)\)")
    by_output = {}
    for match in flop.finditer(text):
        output = re.search(r"\.QN\(([^()]*)\)", match.group(0))
        if output:
            by_output[output.group(1).strip()] = match
    matches = [m for m in flop.finditer(text) if scan_input.search(m.group(0))]
    victim = matches[100]
    cell = victim.group(0)
    if breakage == "capture":
        changed = re.sub(r"\.SE\(([^()]*)\)", ".SE(1'b0)", cell)
    elif breakage == "cut":
        changed = scan_input.sub(".SI()", cell)
    else:
        previous = by_output.get(scan_input.search(cell).group(1).strip())
        if previous is None:
            raise SystemExit("the flop ahead of the broken one is not a scan flop")
        source = scan_input.search(previous.group(0)).group(1)
        changed = scan_input.sub(lambda _: f".SI({source})", cell)
    print(f"broken netlist: {cell.split('(')[0].split()[-1]} {scan_input.search(cell).group(0)} -> "
          f"{scan_input.search(changed).group(0) if breakage == 'move' else '.SE(0)' if breakage == 'capture' else '.SI()'}")
    copy = os.path.join(work, f"broken_{breakage}.v")
    with open(copy, "w") as handle:
        handle.write(text[:victim.start()] + changed + text[victim.end():])
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="four-state simulator command")
    parser.add_argument("--synth", default="yosys", help="Liberty reader for the cell models")
    parser.add_argument("--expect-log", help="layout log with 'scan chain N: M flops' lines")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--chains", default="", help="regular expression on the chains' scan inputs")
    parser.add_argument("--break", dest="breakage", choices=["cut", "move", "capture"],
                        help="run on a copy of the first netlist with one scan input cut or moved, or one flop capturing")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    if args.breakage:
        args.netlist[0] = break_netlist(args.netlist[0], args.work, args.breakage)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"module {args.top} is not in the netlists")
    chains = [chain for chain in trace_chains(modules, args.top) if re.search(args.chains, chain["in"])]
    if not chains:
        raise SystemExit(f"{args.top} has no scan input that matches '{args.chains}'")

    failures = []
    expected = {}
    if args.expect_log:
        expected = log_lengths(args.expect_log)
        if not expected:
            failures.append(f"no chain lengths in {args.expect_log}")
        for index, length in expected.items():
            chain = next((c for c in chains if c["in"] == f"scan_in[{index}]"), None)
            if chain and not chain["error"] and chain["length"] != length:
                failures.append(f"{chain['in']}: netlist has {chain['length']} flops, layout log {length}")

    print(f"{'chain':<16} {'output':<16} {'flops':>6} {'polarity':>9}")
    for chain in chains:
        polarity = "inverted" if chain["invert"] else "true"
        print(f"{chain['in']:<16} {chain['out']:<16} {chain['length']:>6} {polarity:>9}  {chain['error']}")
        if chain["error"]:
            failures.append(chain["error"])
    traced = [c for c in chains if not c["error"]]
    if not traced:
        for failure in failures:
            print("FAIL", failure)
        return 1

    models = cell_models(os.path.dirname(args.work), [args.synth])
    wrapper = write_wrapper(args.work, modules[args.top], chains)
    # A chain that did not trace is still shifted, at the length that the
    # layout log gives it, so that the simulation shows how it fails.
    longest = max(chain["length"] for chain in traced)
    for chain in chains:
        if chain["error"]:
            index = re.search(r"\[(\d+)\]$", chain["in"])
            chain["length"] = expected.get(int(index.group(1)), longest) if index else longest
            chain["invert"] = chain["length"] % 2
    package = write_package(args.work, chains)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([package, models] + [os.path.abspath(n) for n in args.netlist + args.model]
                               + [wrapper, os.path.join(os.path.abspath(BENCH_DIR), "scan_shift_tb.sv")]) + "\n")
    log = os.path.join(args.work, "sim.log")
    command = args.sim.split() + ["-f", files, "--top", "scan_shift_tb", "--seed", args.seed]
    print("run:", " ".join(command), ">", log)
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=args.work)
    with open(log) as handle:
        text = handle.read()
    measured = re.findall(r"^SCAN chain (\d+) .*$", text, re.M)
    for line in re.findall(r"^SCAN .*$", text, re.M):
        print(line)
    if status != 0:
        failures.append(f"simulation exit {status}, see {log}")
    if len(measured) != len(chains):
        failures.append(f"{len(measured)} of {len(chains)} chains reported by the simulation")
    for failure in failures:
        print("FAIL", failure)
    print("scan shift:", "FAIL" if failures else "PASS", f"({len(chains)} chains)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
