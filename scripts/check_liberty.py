#!/usr/bin/env python3
# ============================================================================
# check_liberty.py : timing views against the routed level at its pins
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Wrapper: one instance of the view's cell, every pin brought out
# ----------------------------------------------------------------------------

def read_view_pins(path):
    text = Path(path).read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, one expected")
    types = {}
    for name, body in re.findall(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text, re.M):
        values = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", body))
        types[name] = (int(values["bit_from"]), int(values["bit_to"]))
    buses = {}
    for match in re.finditer(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)',
                             text, re.M):
        name, kind, direction = match.groups()
        if kind not in types:
            raise InputError(f"{path}: bus {name} has no type {kind}")
        buses[name] = (direction, types[kind])
    scalars = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        name, direction = match.groups()
        if "[" not in name:
            scalars[name] = direction
    if not buses and not scalars:
        raise InputError(f"{path}: no pins read")
    return cells[0], buses, scalars


def write_wrapper(lib, out):
    cell, buses, scalars = read_view_pins(lib)
    ports = []
    declarations = []
    connections = []
    for name, (direction, (first, last)) in sorted(buses.items()):
        ports.append(name)
        declarations.append(f"  {direction} [{first}:{last}] {name};")
        connections.append(f"    .{name}({name})")
    for name, direction in sorted(scalars.items()):
        ports.append(name)
        declarations.append(f"  {direction} {name};")
        connections.append(f"    .{name}({name})")
    text = [f"module {cell}_wrapper ({', '.join(ports)});"]
    text.extend(declarations)
    text.append(f"  {cell} u_view (")
    text.append(",\n".join(connections))
    text.append("  );")
    text.append("endmodule")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(text) + "\n")
    print(f"wrapper of {cell}: {len(buses)} buses and {len(scalars)} pins in {out}")
    return 0


# ----------------------------------------------------------------------------
# Judge: each arc of the view against the same arc timed on the layout
# ----------------------------------------------------------------------------

KINDS = {("in", "max"): "setup", ("in", "min"): "hold", ("out", "max"): "clock to output, max",
         ("out", "min"): "clock to output, min"}


def read_arcs(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end of arcs":
        raise InputError(f"{path}: missing or not complete")
    arcs = {}
    for line in lines[:-1]:
        words = line.split("\t")
        if words[0] != "arc":
            continue
        _, direction, pin, clock, side, value, through = words
        arcs[(direction, pin, clock, side)] = (None if value == "none" else float(value), through)
    if not arcs:
        raise InputError(f"{path}: no arcs")
    return arcs


def judge(args):
    reference = read_arcs(args.reference)
    model = read_arcs(args.model)
    handoff = read_arcs(args.handoff_reference) if args.handoff_reference else {}
    rows = []
    worst = 0.0
    failed = 0
    for key in reference:
        direction, pin, clock, side = key
        want, through = reference[key]
        have, _ = model.get(key, (None, ""))
        allowed = max(args.tolerance_ps, args.tolerance_pct / 100.0 * abs(want)) if want is not None else 0.0
        if want is None or have is None:
            verdict, gap = "FAIL", None
        else:
            gap = have - want
            verdict = "PASS" if abs(gap) <= allowed else "FAIL"
            worst = max(worst, abs(gap))
        failed += verdict == "FAIL"
        second, _ = handoff.get(key, (None, ""))
        rows.append((args.level, args.corner, KINDS[(direction, side)], pin, clock,
                     "none" if want is None else f"{want:.1f}", "none" if have is None else f"{have:.1f}",
                     "-" if gap is None else f"{gap:+.1f}", f"{allowed:.1f}", verdict,
                     "-" if second is None or have is None else f"{have - second:+.1f}", through))
    text = ["\t".join(("level", "corner", "arc", "pin", "clock", "layout_ps", "view_ps", "difference_ps",
                       "tolerance_ps", "result", "difference_handoff_spef_ps", "register"))]
    text.extend("\t".join(row) for row in rows)
    summary = (f"RESULT liberty {args.level} {args.corner} {'FAIL' if failed else 'PASS'} "
               f"{len(rows)} arcs, {failed} outside tolerance, largest difference {worst:.1f} ps")
    text.append(summary)
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Timing views against the routed level at its pins.")
    sub = parser.add_subparsers(dest="action", required=True)
    wrapper = sub.add_parser("wrapper", help="netlist with one instance of the view's cell")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--out", required=True)
    verdict = sub.add_parser("judge", help="view arcs against layout arcs")
    verdict.add_argument("--reference", required=True, help="arcs timed on the routed level")
    verdict.add_argument("--model", required=True, help="arcs timed on the view")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--corner", required=True)
    verdict.add_argument("--tolerance-ps", type=float, required=True)
    verdict.add_argument("--tolerance-pct", type=float, required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--handoff-reference", help="arcs timed on the routed level with the hand-off SPEF, shown only")
    args = parser.parse_args()
    if args.action == "wrapper":
        return write_wrapper(args.lib, args.out)
    return judge(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"liberty check: input not read: {error}")
        sys.exit(2)
