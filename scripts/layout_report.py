#!/usr/bin/env python3
# ============================================================================
# layout_report.py : cell, channel, pin and M7 figures of the routed levels
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

CHECKS = ["slvt_share", "utilization", "channel_width", "north_pin_order", "m7_reservation"]
LEFT_OUT_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "BLOCK", "COVER", "PAD", "RING"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.vias = {}

    def read(self, path):
        macro = None
        layer = None
        via = None
        via_layer = None
        pin = None
        use = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": "", "size": None, "signals": 0}
                self.macros[words[1]] = macro
                name = words[1]
            elif macro is not None:
                if key == "CLASS":
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif key == "USE" and pin:
                    use = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        macro["signals"] += 1
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == name:
                    macro = None
            elif key == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = {"name": words[1]}
            elif layer is not None:
                if key in ("TYPE", "DIRECTION"):
                    layer[key.lower()] = words[1]
                elif key in ("PITCH", "WIDTH") and key.lower() not in layer:
                    layer[key.lower()] = float(words[1])
                elif key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    self.layers[layer["name"]] = layer
                    layer = None
            elif key == "VIA":
                via = {}
                self.vias[words[1]] = via
                via_name = words[1]
            elif via is not None:
                if key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT" and via_layer:
                    box = [float(v) for v in words[1:5]]
                    via.setdefault(via_layer, []).append(box)
                elif key == "END" and len(words) > 1 and words[1] == via_name:
                    via = None
                    via_layer = None

    def macro(self, master):
        if master not in self.macros:
            raise InputError(f"cell {master} is in none of the LEF files")
        return self.macros[master]

    def left_out(self, master):
        macro = self.macro(master)
        kind = macro["class"].split()
        return bool(set(kind) & LEFT_OUT_CLASSES) or macro["signals"] == 0


# ----------------------------------------------------------------------------
# DEF, read in one pass; nets are read only for the shapes on one layer
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class Layout:
    def __init__(self, path, library, shapes_layer=None):
        self.path = path
        self.library = library
        self.shapes_layer = shapes_layer
        self.scale = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.def_vias = {}
        self.shapes = []
        self.wire_counts = {"special": 0, "signal": 0, "via": 0}
        self.seen = set()
        self.declared = {}
        self.read()

    def dbu(self, value):
        return float(value) / self.scale

    def read(self):
        if not Path(self.path).exists():
            raise InputError(f"{self.path} is missing")
        section = None
        entry = []
        route = None
        with open(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    section = self.header(stripped)
                    continue
                if stripped.startswith("END ") and stripped.split()[1] == section:
                    if section in ("COMPONENTS", "PINS", "VIAS") and entry:
                        self.entry(section, " ".join(entry))
                    section = None
                    entry = []
                    route = None
                    continue
                if section in ("COMPONENTS", "PINS", "VIAS", "BLOCKAGES"):
                    entry.append(stripped)
                    if stripped.endswith(";"):
                        self.entry(section, " ".join(entry))
                        entry = []
                elif section in ("NETS", "SPECIALNETS") and self.shapes_layer:
                    route = self.route_line(stripped, section == "SPECIALNETS", route)
        if self.scale is None or self.die is None:
            raise InputError(f"{self.path}: no UNITS or DIEAREA")
        if "COMPONENTS" not in self.seen:
            raise InputError(f"{self.path}: no COMPONENTS section")
        if self.declared.get("COMPONENTS") != len(self.components):
            raise InputError(f"{self.path}: {self.declared.get('COMPONENTS')} components declared, "
                             f"{len(self.components)} read")
        if "PINS" in self.declared and self.declared["PINS"] != len(self.pins):
            raise InputError(f"{self.path}: {self.declared['PINS']} pins declared, {len(self.pins)} read")
        if self.shapes_layer and "NETS" not in self.seen:
            raise InputError(f"{self.path}: no NETS section")

    def header(self, line):
        words = line.split()
        if not words:
            return None
        if words[0] == "UNITS":
            self.scale = float(words[3])
        elif words[0] == "DIEAREA":
            values = [int(v) for v in re.findall(r"-?\d+", line)]
            self.die = [values[0], values[1], values[2], values[3]]
        elif words[0] == "ROW":
            match = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if not match:
                raise InputError(f"{self.path}: row not understood: {line}")
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x, y, x + count * step))
        elif words[0] == "TRACKS":
            match = re.match(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if not match:
                raise InputError(f"{self.path}: tracks not understood: {line}")
            axis, start, count, step, layer = match.groups()
            self.tracks.setdefault((layer, axis), (int(start), int(count), int(step)))
        elif words[0] in ("COMPONENTS", "PINS", "VIAS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) >= 2:
            self.seen.add(words[0])
            self.declared[words[0]] = int(words[1])
            return words[0]
        return None

    def entry(self, section, text):
        text = " ".join(text.split())
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", text)
            if not match:
                raise InputError(f"{self.path}: component not understood: {text[:100]}")
            name, master, status, x, y, orient = match.groups()
            self.components[name] = (master, None if x is None else int(x), None if y is None else int(y), orient)
        elif section == "PINS":
            name = text.split()[1]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            supply = "USE POWER" in text or "USE GROUND" in text
            self.pins[name] = {"place": None if not place else (int(place.group(2)), int(place.group(3))),
                               "layers": sorted({shape[0] for shape in shapes}), "supply": supply}
        elif section == "BLOCKAGES":
            match = re.match(r"^- LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layer, *box = match.groups()
                self.blockages.append((layer, [int(v) for v in box]))
        elif section == "VIAS":
            self.def_via(text)

    # generated vias: a cut array with enclosures, or rectangles
    def def_via(self, text):
        name = text.split()[1]
        shapes = {}
        for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            shapes.setdefault(layer, []).append([int(v) for v in box])
        if "VIARULE" in text:
            def numbers(key, count):
                match = re.search(r"\+ " + key + r" " + r" ".join([r"(-?\d+)"] * count), text)
                return [int(v) for v in match.groups()] if match else None
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            cut = numbers("CUTSIZE", 2)
            spacing = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = numbers("ROWCOL", 2) or [1, 1]
            origin = numbers("ORIGIN", 2) or [0, 0]
            offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
            if not (layers and cut and spacing and enclosure):
                raise InputError(f"{self.path}: via not understood: {text[:120]}")
            rows, columns = rowcol
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for index, layer in ((0, layers.group(1)), (1, layers.group(3))):
                ex, ey = enclosure[2 * index], enclosure[2 * index + 1]
                ox, oy = offset[2 * index] + origin[0], offset[2 * index + 1] + origin[1]
                shapes.setdefault(layer, []).append([ox - width / 2 - ex, oy - height / 2 - ey,
                                                     ox + width / 2 + ex, oy + height / 2 + ey])
        self.def_vias[name] = shapes

    def via_shapes(self, name, layer):
        if name in self.def_vias:
            return self.def_vias[name].get(layer, [])
        if name in self.library.vias:
            return [[v * self.scale for v in box] for box in self.library.vias[name].get(layer, [])]
        raise InputError(f"{self.path}: via {name} is neither in the DEF nor in the LEF files")

    # One routing statement a line, as the database writes them. Wires of the
    # chosen layer and vias with a shape on it are kept.
    def route_line(self, line, special, route):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            return route
        start = None
        for keyword in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if keyword in words[:3]:
                start = words.index(keyword)
                break
        if start is None:
            if words[0] != "(" or route is None:
                return None
            position = 0
        else:
            position = start + 1
            if words[start] == "SHIELD":
                position += 1
            route = {"layer": words[position], "width": None, "last": None, "special": special}
            position += 1
            if special and position < len(words) and re.match(r"^\d+$", words[position]):
                route["width"] = int(words[position])
                position += 1
        layer = route["layer"]
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                last = route["last"]
                x = int(values[0]) if values[0] != "*" else last[0]
                y = int(values[1]) if values[1] != "*" else last[1]
                if last is not None and layer == self.shapes_layer and (x, y) != tuple(last):
                    self.wire(route, last, (x, y))
                route["last"] = (x, y)
                position = close + 1
            elif word == "RECT" and words[position + 1] != "(":
                first = words.index(")", position)
                close = words.index(")", first + 1)
                numbers = [int(v) for v in words[position + 2:close + 1] if re.match(r"^-?\d+$", v)]
                if words[position + 1] == self.shapes_layer and len(numbers) == 4:
                    self.add_shape(numbers, special)
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                dx0, dy0, dx1, dy1 = (int(v) for v in words[position + 2:close])
                if layer == self.shapes_layer and route["last"] is not None:
                    x, y = route["last"]
                    self.add_shape([x + dx0, y + dy0, x + dx1, y + dy1], special)
                position = close + 1
            elif word in ("+", "SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE", "VIRTUAL", "USE", ";"):
                if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE", "USE"):
                    position += 1
                position += 1
            elif re.match(r"^[A-Za-z_][\w\[\]./$-]*$", word) and route["last"] is not None:
                boxes = self.via_shapes(word, self.shapes_layer)
                x, y = route["last"]
                for box in boxes:
                    self.add_shape([x + box[0], y + box[1], x + box[2], y + box[3]], special)
                if boxes:
                    self.wire_counts["via"] += 1
                position += 1
            else:
                position += 1
        return route

    def wire(self, route, start, end):
        if route["width"]:
            half = route["width"] / 2
            extension = 0
        else:
            half = self.library.layers[self.shapes_layer]["width"] * self.scale / 2
            extension = half
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        if x0 == x1:
            box = [x0 - half, y0 - extension, x1 + half, y1 + extension]
        else:
            box = [x0 - extension, y0 - half, x1 + extension, y1 + half]
        self.add_shape(box, route["special"])
        self.wire_counts["special" if route["special"] else "signal"] += 1

    def add_shape(self, box, special):
        self.shapes.append(box)

    def core_box(self):
        if not self.rows:
            raise InputError(f"{self.path}: no rows")
        heights = sorted({row[1] for row in self.rows})
        steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
        if not steps:
            raise InputError(f"{self.path}: fewer than two rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + min(steps))

    def macro_box(self, name):
        master, x, y, orient = self.components[name]
        if x is None:
            raise InputError(f"{self.path}: {name} is not placed")
        width, height = self.library.macro(master)["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * self.scale), y + round(height * self.scale))


# ----------------------------------------------------------------------------
# Measurements; each returns its lines, a verdict and a one-line figure
# ----------------------------------------------------------------------------

VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def vt_counts(layout):
    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = {}
    blocks = {}
    for name, (master, *_rest) in layout.components.items():
        if layout.library.left_out(master):
            kind = layout.library.macro(master)["class"] or "no class"
            if "BLOCK" in kind.split():
                blocks[master] = blocks.get(master, 0) + 1
            else:
                left_out[master] = left_out.get(master, 0) + 1
            continue
        match = VT.search(master)
        if not match:
            raise InputError(f"{layout.path}: cell {master} of {name} has no threshold flavour")
        counts[match.group(1)] += 1
    return counts, left_out, blocks


def measure_slvt(port, top, limit):
    port_counts, port_out, _ = vt_counts(port)
    top_counts, top_out, blocks = vt_counts(top)
    copies = blocks.get("acq_port", 0)
    if copies == 0:
        raise InputError(f"{top.path}: no acq_port instance")
    whole = {vt: top_counts[vt] + copies * port_counts[vt] for vt in port_counts}
    rows = [("acq_port", port_counts), ("aladfar_acq own", top_counts), (f"whole design (top + {copies} x acq_port)", whole)]
    lines = ["Cells by threshold flavour. Fill, decap, tap and end cells (LEF classes CORE SPACER,",
             "CORE WELLTAP, ENDCAP) and cells without signal pins are left out, and so are the",
             "partitions and SRAMs at the top (class BLOCK).", ""]
    lines.append(f"{'Level':<36} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'Total':>8} {'SLVT %':>7}")
    worst = 0.0
    for label, counts in rows:
        total = sum(counts.values())
        if total == 0:
            raise InputError(f"{label}: no cells counted")
        share = 100.0 * counts["SL"] / total
        worst = max(worst, share)
        lines.append(f"{label:<36} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {total:>8} {share:>7.2f}")
    lines.append("")
    for label, out in (("acq_port", port_out), ("aladfar_acq", top_out)):
        lines.append(f"left out at {label}: " + ", ".join(f"{count} {master}" for master, count in sorted(out.items())))
    ok = worst <= limit
    return lines, ok, f"worst SLVT share {worst:.2f}% (limit {limit:g}%)"


def utilization(layout):
    x0, y0, x1, y1 = layout.core_box()
    area = 0.0
    for master, *_rest in layout.components.values():
        macro = layout.library.macro(master)
        kind = macro["class"].split()
        if "SPACER" in kind or "BLOCK" in kind:
            continue
        width, height = macro["size"]
        area += width * height
    core = (x1 - x0) * (y1 - y0) / layout.scale / layout.scale
    return 100.0 * area / core, area, core


def measure_utilization(stages, aim, tolerance):
    lines = ["Standard-cell area of the partition over its core (rows), taps counted, fill and",
             "decap left out.", "",
             f"{'Stage':<44} {'Cells (um2)':>12} {'Core (um2)':>12} {'Utilization':>12}"]
    figures = {}
    for label, layout in stages:
        percent, area, core = utilization(layout)
        figures[label] = percent
        lines.append(f"{label:<44} {area:>12.1f} {core:>12.1f} {percent:>11.1f}%")
    start = figures[stages[0][0]]
    ok = abs(start - aim) <= tolerance
    lines.append("")
    lines.append(f"start against the aim of {aim:g}% +- {tolerance:g}%: {start:.1f}%")
    final = figures[stages[-1][0]]
    return lines, ok, f"start {start:.1f}% (aim {aim:g}% +- {tolerance:g}%), final {final:.1f}%"


def measure_channels(top, limit):
    macros = []
    for name, (master, *_rest) in top.components.items():
        if "BLOCK" in top.library.macro(master)["class"].split():
            macros.append((name, master, top.macro_box(name)))
    if len(macros) < 2:
        raise InputError(f"{top.path}: fewer than two macros")
    gaps = []
    for name, master, box in macros:
        east = None
        north = None
        for other, _, other_box in macros:
            if other == name:
                continue
            x_overlap = min(box[2], other_box[2]) - max(box[0], other_box[0])
            y_overlap = min(box[3], other_box[3]) - max(box[1], other_box[1])
            if x_overlap > 0 and y_overlap > 0:
                raise InputError(f"{name} and {other} overlap")
            if y_overlap > 0 and other_box[0] >= box[2]:
                if east is None or other_box[0] < east[1]:
                    east = (other, other_box[0])
            if x_overlap > 0 and other_box[1] >= box[3]:
                if north is None or other_box[1] < north[1]:
                    north = (other, other_box[1])
        if east:
            gaps.append((name, east[0], "east", (east[1] - box[2]) / top.scale, box[2] / top.scale))
        if north:
            gaps.append((name, north[0], "north", (north[1] - box[3]) / top.scale, box[3] / top.scale))
    lines = ["Gaps between neighbouring macros (partitions and SRAMs) of the top, from the",
             "placed outlines of the DEF and the LEF sizes. A neighbour overlaps in the other axis.", "",
             f"{'From':<16} {'To':<16} {'Side':<6} {'Edge at (um)':>13} {'Gap (um)':>9}"]
    for name, other, side, gap, edge in sorted(gaps, key=lambda g: (g[4], g[2])):
        lines.append(f"{name:<16} {other:<16} {side:<6} {edge:>13.3f} {gap:>9.3f}")
    widest = max(gap[3] for gap in gaps)
    ok = widest <= limit + 1e-6
    return lines, ok, f"widest channel {widest:.3f} um over {len(gaps)} gaps (limit {limit:g} um)"


def rtl_ports(path):
    ports = {}
    text = Path(path).read_text()
    for direction, width, name in re.findall(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", text):
        bits = 1
        if width:
            high, low = (int(v) for v in re.findall(r"\d+", width))
            bits = abs(high - low) + 1
        ports[name] = bits
    if not ports:
        raise InputError(f"{path}: no ports read")
    return ports


def measure_north(top, rtl, order, centre, tolerance):
    ports = rtl_ports(rtl)
    die_x0, die_y0, die_x1, die_y1 = top.die
    expected = {}
    for name, bits in ports.items():
        match = re.match(r"^p(\d+)_(\w+)$", name)
        if match and match.group(2) in order + centre:
            expected[name] = (int(match.group(1)), match.group(2), bits)
    if not expected:
        raise InputError(f"{rtl}: no port pins of the north groups")
    north = []
    problems = []
    for name, pin in top.pins.items():
        if pin["supply"] or pin["place"] is None:
            continue
        x, y = pin["place"]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        if min(distances, key=distances.get) != "north":
            continue
        match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
        base, bit = match.group(1), int(match.group(2) or 0)
        if base not in expected:
            problems.append(f"{name} is on the north edge but in no north group")
            continue
        north.append((x, name, base, bit))
    found = {}
    for _, name, base, bit in north:
        found.setdefault(base, set()).add(bit)
    for base, (_, _, bits) in sorted(expected.items()):
        missing = set(range(bits)) - found.get(base, set())
        if missing:
            problems.append(f"{base}: {len(missing)} of {bits} pins are not on the north edge")
    north.sort()

    # ports west to east, each in one group
    sequence = [expected[base][0] for _, _, base, _ in north]
    for first, second in zip(sequence, sequence[1:]):
        if second < first:
            problems.append(f"port {second} follows port {first} from west to east")
            break

    # inside a port: the data pins in order, the clocks together at the centre
    instances = {}
    for name, (master, *_rest) in top.components.items():
        match = re.match(r"^u_port(\d+)$", name)
        if match:
            instances[int(match.group(1))] = top.macro_box(name)
    table = []
    for port in sorted({expected[base][0] for base in expected}):
        pins = [(x, base, bit) for x, _, base, bit in north if expected[base][0] == port]
        if not pins:
            continue
        data = [(expected[base][1], bit) for x, base, bit in pins if expected[base][1] in order]
        wanted = sorted(data, key=lambda item: (order.index(item[0]), item[1]))
        if data != wanted:
            first = next(i for i, (a, b) in enumerate(zip(data, wanted)) if a != b)
            problems.append(f"port {port}: {data[first][0]}[{data[first][1]}] stands where "
                            f"{wanted[first][0]}[{wanted[first][1]}] belongs")
        clocks = [(x, expected[base][1]) for x, base, bit in pins if expected[base][1] in centre]
        if [name for _, name in clocks] != centre:
            problems.append(f"port {port}: clocks in the order {[name for _, name in clocks]}, not {centre}")
        elif port in instances:
            box = instances[port]
            middle = (box[0] + box[2]) / 2
            offset = (sum(x for x, _ in clocks) / len(clocks) - middle) / top.scale
            if abs(offset) > tolerance:
                problems.append(f"port {port}: clocks {offset:.3f} um from the centre of u_port{port}")
            inside = all(box[0] <= x <= box[2] for x, _, _ in pins)
            if not inside:
                problems.append(f"port {port}: pins reach beyond the outline of u_port{port}")
        else:
            problems.append(f"port {port}: no instance u_port{port}")
        run = None
        for x, base, bit in pins:
            if run and run[0] == base and bit == run[2] + 1:
                run[2], run[4] = bit, x
            else:
                if run:
                    table.append(run)
                run = [base, bit, bit, x, x]
        table.append(run)

    lines = ["North pins of the top from west to east, grouped into runs of one bus. The",
             f"expected order inside a port is {', '.join(order)} (lowest bit first), with",
             f"{' and '.join(centre)} side by side at the centre of the port's partition",
             f"(within {tolerance:g} um), which the partition's own north pins fix.", "",
             f"{'Port':<5} {'Pins':<22} {'Count':>6} {'West x (um)':>12} {'East x (um)':>12}"]
    for base, low, high, west, east in table:
        port = expected[base][0]
        label = base if expected[base][2] == 1 else f"{base}[{low}:{high}]"
        lines.append(f"{port:<5} {label:<22} {high - low + 1:>6} {west / top.scale:>12.3f} {east / top.scale:>12.3f}")
    lines.append("")
    lines.extend(f"fault: {problem}" for problem in problems)
    ok = not problems
    return lines, ok, f"{len(north)} north pins in {len(table)} runs, {len(problems)} faults"


def measure_m7(top, layer, share_limit):
    if (layer, "X") not in top.tracks:
        raise InputError(f"{top.path}: no vertical tracks of {layer}")
    if top.library.layers.get(layer, {}).get("direction") != "VERTICAL":
        raise InputError(f"{layer} is not a vertical layer in the LEF")
    start, count, step = top.tracks[(layer, "X")]
    height = top.die[3] - top.die[1]
    covered = [[] for _ in range(count)]
    for x0, y0, x1, y1 in top.shapes:
        first = max(0, math.ceil((x0 - start) / step))
        last = min(count - 1, math.floor((x1 - start) / step))
        for index in range(first, last + 1):
            covered[index].append((max(y0, top.die[1]), min(y1, top.die[3])))
    free_tracks = 0
    free_length = 0.0
    for spans in covered:
        if not spans:
            free_tracks += 1
            free_length += height
            continue
        spans.sort()
        used = 0
        reach = None
        for y0, y1 in spans:
            if reach is None or y0 > reach:
                used += y1 - y0
                reach = y1
            elif y1 > reach:
                used += y1 - reach
                reach = y1
        free_length += max(0.0, height - used)
    reserved = set()
    for blockage_layer, (x0, y0, x1, y1) in top.blockages:
        if blockage_layer != layer:
            continue
        first = max(0, math.ceil((x0 - start) / step))
        last = min(count - 1, math.floor((x1 - start) / step))
        reserved.update(range(first, last + 1))
    intruded = sum(1 for index in reserved if covered[index])
    share = free_tracks / count
    length_share = free_length / (count * height)
    lines = [f"{layer} tracks of the top from the routed DEF ({count} tracks, pitch {step / top.scale:.3f} um).",
             f"A track is taken where any {layer} wire or via of a signal or supply net covers it anywhere",
             "along the die height.", "",
             f"{'Figure':<48} {'Value':>12}",
             f"{'tracks':<48} {count:>12}",
             f"{'tracks free over the whole height':<48} {free_tracks:>12}",
             f"{'share of tracks free':<48} {100 * share:>11.2f}%",
             f"{'share of track length free':<48} {100 * length_share:>11.2f}%",
             f"{'tracks under the reserved stripes (blockages)':<48} {len(reserved):>12}",
             f"{'share of tracks under the reserved stripes':<48} {100 * len(reserved) / count:>11.2f}%",
             f"{'reserved tracks that carry a wire':<48} {intruded:>12}",
             f"{'signal wire segments on ' + layer:<48} {top.wire_counts['signal']:>12}",
             f"{'supply wire segments on ' + layer:<48} {top.wire_counts['special']:>12}",
             f"{'vias with a shape on ' + layer:<48} {top.wire_counts['via']:>12}"]
    ok = share >= share_limit
    return lines, ok, f"{100 * share:.2f}% of {layer} tracks free (at least {100 * share_limit:.2f}%), {intruded} reserved tracks taken"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def judge(report, key):
    path = Path(report)
    if not path.exists():
        print(f"{key}: report {report} is missing")
        return 1
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end of layout report":
        print(f"{key}: report {report} is not complete")
        return 1
    results = [line for line in lines if line.startswith(f"RESULT {key} ")]
    if len(results) != 1:
        print(f"{key}: report {report} has no section for it")
        return 1
    print(results[0])
    return 0 if results[0].split()[2] == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Layout figures of the routed levels and their checks.")
    parser.add_argument("--judge", metavar="CHECK", choices=CHECKS)
    parser.add_argument("--report", help="report to judge")
    parser.add_argument("--checks", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--top-def")
    parser.add_argument("--port-def")
    parser.add_argument("--port-start-def")
    parser.add_argument("--port-place-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rtl")
    parser.add_argument("--out")
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--utilization-aim", type=float, default=58.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--north-order", nargs="+", default=["rx_sym", "rx_valid", "rx_sob", "rx_sob_lane"])
    parser.add_argument("--north-centre", nargs="+", default=["clk_rx_h", "clk_rx_l"])
    parser.add_argument("--centre-tolerance", type=float, default=1.0)
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--free-share", type=float, default=1.0 / 3.0)
    args = parser.parse_args()

    if args.judge:
        return judge(args.report, args.judge)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if out.exists():
        out.unlink()
    library = Library()
    for lef in args.lef:
        if not Path(lef).exists():
            raise InputError(f"{lef} is missing")
        library.read(lef)

    checks = set(args.checks)
    top = None
    port = None
    if checks & {"slvt_share", "channel_width", "north_pin_order", "m7_reservation"}:
        top = Layout(args.top_def, library, args.reserved_layer if "m7_reservation" in checks else None)
    if checks & {"slvt_share", "utilization"}:
        port = Layout(args.port_def, library)

    sections = []
    if "slvt_share" in checks:
        sections.append(("slvt_share", "SLVT share", measure_slvt(port, top, args.slvt_limit)))
    if "utilization" in checks:
        stages = [(f"start, scan flops in ({Path(args.port_start_def).name})", Layout(args.port_start_def, library)),
                  (f"placed ({Path(args.port_place_def).name})", Layout(args.port_place_def, library)),
                  (f"final ({Path(args.port_def).name})", port)]
        sections.append(("utilization", "Partition utilization",
                         measure_utilization(stages, args.utilization_aim, args.utilization_tolerance)))
    if "channel_width" in checks:
        sections.append(("channel_width", "Channels at the top", measure_channels(top, args.channel_limit)))
    if "north_pin_order" in checks:
        sections.append(("north_pin_order", "North-edge pin order",
                         measure_north(top, args.rtl, args.north_order, args.north_centre, args.centre_tolerance)))
    if "m7_reservation" in checks:
        sections.append(("m7_reservation", f"{args.reserved_layer} reservation",
                         measure_m7(top, args.reserved_layer, args.free_share)))

    text = ["# Generated by scripts/layout_report.py; do not edit.", ""]
    inputs = [("top DEF", args.top_def), ("partition DEF", args.port_def), ("partition start DEF", args.port_start_def),
              ("partition placed DEF", args.port_place_def), ("top RTL", args.rtl)]
    text.extend(f"{label + ':':<22} {value}" for label, value in inputs if value)
    text.append("")
    failed = 0
    for number, (key, title, (lines, ok, figure)) in enumerate(sections, 1):
        heading = f"{number} {title}"
        text.extend([heading, "=" * len(heading), ""])
        text.extend(lines)
        text.append("")
        text.append(f"RESULT {key} {'PASS' if ok else 'FAIL'} {figure}")
        text.append("")
        failed += not ok
    text.append("end of layout report")
    partial = out.with_suffix(".part")
    partial.write_text("\n".join(text) + "\n")
    partial.rename(out)
    print("\n".join(text))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"layout report: {error}", file=sys.stderr)
        sys.exit(2)
