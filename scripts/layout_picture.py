# ============================================================================
# layout_picture.py : placed cells of the top and its partitions by kind
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

KINDS = [
    # name, colour, frame
    ("partition", 0x1f4e3d, 0x8fd19e),
    ("sram", 0x6b5b00, 0xe0c040),
    ("partition_logic", 0x2e8b57, None),
    ("spine_logic", 0x5a8fd6, None),
    ("port_buffer", 0xff5050, None),
    ("clock", 0xffffff, None),
    ("hold", 0xd070ff, None),
]
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit(f"layout picture: no macro sizes in {lef_files}")
    return sizes


def components(def_file):
    units = None
    die = None
    placed = []
    inside = False
    with open(def_file) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"layout picture: unparsed component line in {def_file}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                placed.append((name, master, int(x), int(y), orient))
    if units is None or die is None or not placed:
        sys.exit(f"layout picture: {def_file} has no units, die area or components")
    return units, die, placed


def kind_of(name, master, top):
    if master == "acq_port":
        return "partition"
    if master.startswith("fakeram"):
        return "sram"
    if name.startswith(("port_buffer_", "input", "output")):
        return "port_buffer"
    if name.startswith("clkbuf"):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    return "spine_logic" if top else "partition_logic"


def oriented(x, y, width, height, orient, part_width, part_height):
    # a point of the partition in its own frame, placed with the instance's
    # orientation (the top uses N and FN only)
    if orient == "N":
        return x, y
    if orient == "FN":
        return part_width - x - width, y
    sys.exit(f"layout picture: partition orientation {orient} is not drawn")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, (kind, _, _) in enumerate(KINDS)}
    counts = {kind: 0 for kind, _, _ in KINDS}

    def box(kind, x, y, width, height):
        cell.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1

    part_units, part_die, part_cells = components(args.partition_def)
    part_width, part_height = sizes["acq_port"]
    units, die, top_cells = components(args.top_def)
    for name, master, x, y, orient in top_cells:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit(f"layout picture: no size for {master}")
        width, height = sizes[master]
        left, bottom = x / units, y / units
        kind = kind_of(name, master, True)
        box(kind, left, bottom, width, height)
        if kind != "partition":
            continue
        for inner, inner_master, inner_x, inner_y, _ in part_cells:
            if SKIPPED.match(inner_master):
                continue
            inner_width, inner_height = sizes[inner_master]
            px, py = oriented(inner_x / part_units, inner_y / part_units, inner_width, inner_height,
                              orient, part_width, part_height)
            box(kind_of(inner, inner_master, False), left + px, bottom + py, inner_width, inner_height)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, colour, frame in KINDS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layers[kind]}/0@1"
        props.source_layer_index = layers[kind]
        props.fill_color = colour
        props.frame_color = frame if frame is not None else colour
        props.dither_pattern = 0
        props.width = 1 if frame is not None else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    die_box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    view.zoom_box(die_box)
    height = int(args.width * die_box.height() / die_box.width())
    view.save_image(args.out, args.width, height)
    print("layout picture: " + ", ".join(f"{kind} {counts[kind]}" for kind, _, _ in KINDS))
    print(f"layout picture: {args.out}, {args.width} x {height}")


if __name__ == "__main__":
    main()
