#!/usr/bin/env python3
# ============================================================================
# check_lef_gds.py : abstract of a level against its GDS
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path, macro_name):
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if words[1] == macro_name:
                macro = {"size": None, "origin": (0.0, 0.0), "foreign": None}
            elif macro is not None:
                break
            continue
        if macro is None:
            continue
        if key == "FOREIGN" and pin is None:
            macro["foreign"] = words[1]
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": "", "rects": []}
        elif pin and key == "USE":
            pins[pin]["use"] = words[1]
        elif pin and key == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and key == "PORT":
            in_port = True
        elif pin and in_port and key == "LAYER":
            layer = words[1]
        elif pin and in_port and key == "RECT":
            if layer is None:
                raise InputError(f"{path}:{number}: RECT before LAYER")
            values = [float(v) for v in words[1:5]]
            pins[pin]["rects"].append((layer, values))
        elif pin and in_port and key in ("POLYGON", "VIA"):
            raise InputError(f"{path}:{number}: pin {pin} has a {key}, which this check does not read")
        elif pin and key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
            layer = None
        elif pin and key == "END" and len(words) == 1:
            in_port = False
        elif key == "END" and len(words) > 1 and words[1] == macro_name:
            break
    if macro is None:
        raise InputError(f"{path}: no MACRO {macro_name}")
    if macro["size"] is None:
        raise InputError(f"{path}: MACRO {macro_name} has no SIZE")
    if not pins:
        raise InputError(f"{path}: MACRO {macro_name} has no pins")
    return macro, pins


# ----------------------------------------------------------------------------
# GDS layers from the KLayout technology's layer map
# ----------------------------------------------------------------------------

def read_layer_map(path):
    text = Path(path).read_text()
    found = dict((name, (int(layer), int(datatype)))
                 for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text))
    if not found:
        raise InputError(f"{path}: no layer map")
    return found


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a LEF abstract against the GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--outline-layer", default="DIEAREA")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=20)
    args = parser.parse_args()

    macro, pins = read_lef(args.lef, args.macro)
    layers = read_layer_map(args.layer_map)
    if not Path(args.gds).is_file():
        raise InputError(f"{args.gds} is missing")
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.macro)
    if cell is None:
        raise InputError(f"{args.gds}: no cell {args.macro}")
    dbu = layout.dbu
    to_dbu = lambda value: round(value / dbu)
    faults = []

    def layer_index(name):
        if name not in layers:
            raise InputError(f"layer {name} is not in the layer map")
        return layout.find_layer(*layers[name])

    # outline
    width, height = macro["size"]
    ox, oy = macro["origin"]
    want = (to_dbu(-ox), to_dbu(-oy), to_dbu(width - ox), to_dbu(height - oy))
    index = layer_index(args.outline_layer)
    outline = cell.bbox_per_layer(index) if index is not None else kdb.Box()
    have = (outline.left, outline.bottom, outline.right, outline.top) if not outline.empty() else None
    if have != want:
        faults.append(f"outline: LEF {width:g} x {height:g} um, GDS {args.outline_layer} "
                      f"{'none' if have is None else f'{outline.width() * dbu:g} x {outline.height() * dbu:g} um'}")
    if macro["foreign"] not in (None, args.macro):
        faults.append(f"FOREIGN names {macro['foreign']}, not {args.macro}")

    # pin shapes and labels on the cell itself, not inside its instances
    shapes = {}
    labels = {}
    for name in sorted({layer for pin in pins.values() for layer, _ in pin["rects"]}):
        for suffix in (".PIN", ".LABEL"):
            index = layer_index(name + suffix)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels.setdefault(name, []).append((text.string, text.x, text.y))
                elif suffix == ".PIN" and (shape.is_box() or shape.is_polygon()):
                    box = shape.bbox()
                    shapes.setdefault(name, set()).add((box.left, box.bottom, box.right, box.top))
    checked = 0
    for pin_name, pin in sorted(pins.items()):
        if not pin["rects"]:
            faults.append(f"pin {pin_name}: no shape in the LEF")
            continue
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            box = (to_dbu(x0 - ox), to_dbu(y0 - oy), to_dbu(x1 - ox), to_dbu(y1 - oy))
            checked += 1
            if box not in shapes.get(layer, set()):
                faults.append(f"pin {pin_name}: {layer} ({x0:g} {y0:g}) ({x1:g} {y1:g}) is no pin shape of the GDS")
        named = [(layer, x, y) for layer, items in labels.items() for text, x, y in items if text == pin_name]
        if not named:
            faults.append(f"pin {pin_name}: no label in the GDS")
            continue
        inside = False
        for layer, x, y in named:
            for rect_layer, (x0, y0, x1, y1) in pin["rects"]:
                if rect_layer == layer and to_dbu(x0 - ox) <= x <= to_dbu(x1 - ox) and to_dbu(y0 - oy) <= y <= to_dbu(y1 - oy):
                    inside = True
        if not inside:
            faults.append(f"pin {pin_name}: its GDS label lies on none of its LEF shapes")
    extra = sorted({text for items in labels.values() for text, _, _ in items} - set(pins))
    for name in extra:
        faults.append(f"label {name} in the GDS is no pin of the LEF")

    lines = [f"LEF: {args.lef}", f"GDS: {args.gds}", f"macro: {args.macro}",
             f"outline: {width:g} x {height:g} um",
             f"pins: {len(pins)} in the LEF, {checked} shapes, "
             f"{sum(len(v) for v in shapes.values())} pin shapes and "
             f"{sum(len(v) for v in labels.values())} labels in the GDS on the same layers"]
    lines.extend(f"fault: {fault}" for fault in faults[:args.limit])
    if len(faults) > args.limit:
        lines.append(f"fault: {len(faults) - args.limit} more")
    lines.append(f"RESULT lef_gds {args.macro} {'FAIL' if faults else 'PASS'} "
                 f"{len(pins)} pins, {checked} shapes, {len(faults)} faults")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, RuntimeError) as error:
        print(f"lef against gds: input not read: {error}")
        sys.exit(2)
