#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells, area and flops by unit of a level
# ============================================================================

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

HEADER = ["unit", "module", "cells", "area_um2", "flops"]
ROW = re.compile(r"^( {0,2})(\S+) +(\S+) +(\d+) +(\d+\.\d{3}) +(\d+)$")
TOTAL_KEYS = ("cells", "area", "flops")
OWN = "(own)"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist walk
# ----------------------------------------------------------------------------

def read_kinds(path):
    """Area and kind (flop or logic) of each library cell."""
    kinds = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("flop", "logic"):
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        kinds[fields[0]] = (float(fields[1]), fields[2] == "flop")
    return kinds


def read_totals(path):
    """Cells, area and flops of the whole level, as synthesis counted them."""
    totals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r"^(cells|area|flops) (\d+(?:\.\d+)?)$", line)
        if not match or match.group(1) in totals:
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        totals[match.group(1)] = float(match.group(2))
    missing = [key for key in TOTAL_KEYS if key not in totals]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return totals


def module_name(name):
    """Module of the source behind a variant (m__hash, m$1)."""
    return re.sub(r"(__[0-9a-f]{8})?(\$v?\d+)*$", "", name)


class Tally:
    def __init__(self, modules, kinds):
        self.modules = modules
        self.kinds = kinds
        self.sums = {}

    def own(self, name):
        """Library cells placed directly in a module, and its instances."""
        cells, area, flops = 0, 0.0, 0
        children = []
        for instance, cell in sorted(self.modules[name]["cells"].items()):
            kind = cell["type"]
            if kind in self.kinds:
                cells += 1
                area += self.kinds[kind][0]
                flops += self.kinds[kind][1]
            elif kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox"):
                children.append((instance, kind))
            else:
                raise InputError(f"cell {instance} of {name} is of the unknown type {kind}")
        return (cells, area, flops), children

    def whole(self, name):
        """A module with everything below it."""
        if name not in self.sums:
            (cells, area, flops), children = self.own(name)
            for _, kind in children:
                below = self.whole(kind)
                cells, area, flops = cells + below[0], area + below[1], flops + below[2]
            self.sums[name] = (cells, area, flops)
        return self.sums[name]


def tally_rows(netlist, kinds, top, depth):
    modules = json.loads(Path(netlist).read_text())["modules"]
    if top not in modules:
        raise InputError(f"{netlist}: no module {top}")
    tally = Tally(modules, kinds)
    rows = []

    def add(path, name, level):
        own, children = tally.own(name)
        entries = [(f"{path}.{instance}" if path else instance, kind) for instance, kind in children]
        entries.sort(key=lambda entry: (-tally.whole(entry[1])[0], entry[0]))
        for child_path, kind in entries:
            rows.append((level, child_path, module_name(kind), tally.whole(kind)))
            if level < depth and tally.own(kind)[1]:
                add(child_path, kind, level + 1)
        if entries:
            rows.append((level, f"{path}.{OWN}" if path else OWN, module_name(name), own))

    add("", top, 1)
    return rows


def write_report(rows, totals, notes, out):
    out.write("# cells by unit; the total is that of synthesis, the rows sum the netlist\n")
    for note in notes:
        out.write(f"# {note}\n")
    width = max([len("  " * (level - 1) + path) for level, path, _, _ in rows] + [len("total")]) + 2
    module_width = max([len(module) for _, _, module, _ in rows] + [len("module")]) + 2
    out.write(f"{'unit':<{width}}{'module':<{module_width}}{'cells':>8}{'area_um2':>12}{'flops':>8}\n")
    for level, path, module, (cells, area, flops) in rows:
        name = "  " * (level - 1) + path
        out.write(f"{name:<{width}}{module:<{module_width}}{cells:>8}{area:>12.3f}{flops:>8}\n")
    out.write(f"{'total':<{width}}{'-':<{module_width}}{int(totals['cells']):>8}"
              f"{totals['area']:>12.3f}{int(totals['flops']):>8}\n")


# ----------------------------------------------------------------------------
# Report check
# ----------------------------------------------------------------------------

def read_report(path):
    """Notes, rows (depth, unit, module, cells, area, flops) and the total."""
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise InputError(f"{path}: report missing or empty")
    notes, rows, total, header = [], [], None, False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# ") and not header:
            notes.append(line[2:])
            continue
        if not header:
            if line.split() != HEADER:
                raise InputError(f"{path}:{number}: unparsed line, not the header: {line!r}")
            header = True
            continue
        match = ROW.match(line)
        if not match or total is not None:
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        indent, unit, module, cells, area, flops = match.groups()
        entry = (len(indent) // 2 + 1, unit, module, int(cells), float(area), int(flops))
        if unit == "total" and not indent:
            total = entry
        else:
            rows.append(entry)
    if not header or total is None or not rows:
        raise InputError(f"{path}: no header, unit rows or total")
    return notes, rows, total


def check_sums(label, parts, whole):
    """Cells and flops exactly, area within the rounding of its rows."""
    errors = []
    cells = sum(part[3] for part in parts)
    area = sum(part[4] for part in parts)
    flops = sum(part[5] for part in parts)
    tolerance = 0.0005 * (len(parts) + 1) + 1e-9
    if cells != whole[3]:
        errors.append(f"{label}: cells sum to {cells}, not {whole[3]}")
    if abs(area - whole[4]) > tolerance:
        errors.append(f"{label}: area sums to {area:.3f}, not {whole[4]:.3f}")
    if flops != whole[5]:
        errors.append(f"{label}: flops sum to {flops}, not {whole[5]}")
    return errors


def check_report(path):
    _, rows, total = read_report(path)
    errors = []
    if rows[0][0] != 1:
        errors.append(f"{path}: the first row is not a unit of the top")
    for before, row in zip(rows, rows[1:]):
        if row[0] > before[0] + 1:
            errors.append(f"{path}: {row[1]} lies two levels below {before[1]}")
    errors += check_sums("units against the total", [row for row in rows if row[0] == 1], total)
    for index, row in enumerate(rows):
        children = []
        for below in rows[index + 1:]:
            if below[0] <= row[0]:
                break
            if below[0] == row[0] + 1:
                children.append(below)
        if children:
            errors += check_sums(f"parts of {row[1]}", children, row)
    return errors


# ----------------------------------------------------------------------------
# RST table
# ----------------------------------------------------------------------------

def rst_table(path, target):
    notes, rows, total = read_report(path)
    level = next((note.split(None, 1)[1] for note in notes if note.startswith("level ")), "the level")
    run = next((note.split(None, 1)[1] for note in notes if note.startswith("run ")), "")
    title = f"{level} cells by unit"
    units = [row for row in rows if row[0] == 1]
    largest = max(units, key=lambda row: row[3])
    text = (f"The level was synthesized with every module kept ({run}). Each row holds the "
            "library cells of one instance and of everything below it. Rows with a dotted path "
            "split a unit into its instances and the logic of its own module (own). The share is "
            "of the total cells. The units sum to the total exactly, and their areas within "
            "rounding. ")
    if "hierarchy across" in run:
        text += ("Logic was optimized across the borders and then grouped into the modules, "
                 "so logic that several modules share falls to the module above them. ")
    else:
        text += ("The total lies above that of the flat netlist, because logic is not "
                 "optimized across the kept borders. ")
    text += "The following table gives the counts."

    lines = [
        f".. Generated by scripts/unit_counts.py ({target}) from the synthesis with",
        "   the hierarchy kept; do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Hierarchical synthesis",
        "========================",
        "",
    ]
    lines += textwrap.wrap(text, 76) + [""]
    columns = ["Unit", "Module", "Cells", "Share", "Area (um2)", "Flops"]
    body = []
    for depth, unit, module, cells, area, flops in rows:
        name = unit
        body.append([name, module, f"{cells:,}", f"{100.0 * cells / total[3]:.1f}%", f"{area:,.1f}", f"{flops:,}"])
    body.append(["Total", "", f"{total[3]:,}", "100.0%", f"{total[4]:,.1f}", f"{total[5]:,}"])
    widths = [max(len(columns[i]), *(len(line[i]) for line in body)) for i in range(len(columns))]
    rule = " ".join("=" * width for width in widths)

    def format_line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines += [rule, format_line(columns), rule]
    lines += [format_line(line) for line in body]
    lines += [rule, ""]
    lines += textwrap.wrap(f"The largest unit is {largest[1]} ({largest[2]}), with {largest[3]:,} "
                           f"cells or {100.0 * largest[3] / total[3]:.1f}% of the level.", 76)
    lines.append("")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="cells by unit of a level")
    commands = parser.add_subparsers(dest="command", required=True)

    tally = commands.add_parser("tally", help="write the report from the netlist")
    tally.add_argument("--netlist", required=True, help="hierarchical netlist as JSON")
    tally.add_argument("--kinds", required=True, help="library cells: name, area, flop or logic")
    tally.add_argument("--totals", required=True, help="cells, area and flops of the level")
    tally.add_argument("--top", required=True)
    tally.add_argument("--depth", type=int, default=2)
    tally.add_argument("--note", action="append", default=[], help="line for the report head")

    check = commands.add_parser("check", help="judge a report")
    check.add_argument("report")

    rst = commands.add_parser("rst", help="write the report as an RST table")
    rst.add_argument("report")
    rst.add_argument("--target", required=True, help="make target named in the head")
    rst.add_argument("-o", "--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "tally":
            rows = tally_rows(args.netlist, read_kinds(args.kinds), args.top, args.depth)
            write_report(rows, read_totals(args.totals), [f"level {args.top}"] + args.note, sys.stdout)
            return 0
        errors = check_report(args.report)
        for error in errors:
            print(f"RESULT units FAIL {error}")
        if errors:
            return 1
        if args.command == "check":
            print(f"RESULT units PASS {args.report}")
            return 0
        Path(args.out).write_text(rst_table(args.report, args.target))
        return 0
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"RESULT units FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
