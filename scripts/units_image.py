# Placement picture of the routed block with its cells coloured by unit, without routing.
# `make units-image` runs it and writes doc/images/sra_units.png, which is generated.

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units by instance name prefix, in data-flow order, with their colours
UNITS = [
    ("rx_front", r"u_rx_front\.", "#1f77b4"),
    ("rx_decode", r"u_rx_decode\.", "#aec7e8"),
    ("ingress_store", r"u_ingress_store\.", "#ff7f0e"),
    ("np_tracker", r"u_np_tracker\.", "#d62728"),
    ("dispatch", r"u_dispatch\.", "#ffbb78"),
    ("credit_ctl", r"u_credit_ctl\.", "#8c564b"),
    ("dn_cdc", r"u_dn_cdc\.", "#2ca02c"),
    ("dn_link", r"u_dn_link\.", "#98df8a"),
    ("up_link", r"u_up_link\.", "#9467bd"),
    ("up_cdc", r"u_up_cdc\.", "#c5b0d5"),
    ("read_table", r"u_read_table\.", "#dbdb8d"),
    ("tx_buffer", r"u_tx_buffer\.", "#e377c2"),
    ("tx_out", r"u_tx_out\.", "#f7b6d2"),
    ("ring_node", r"u_ring_node\.", "#17becf"),
    ("OCC, wake, resets", r"u_(occ|wake|lrst|erst|rrst|l_rst|e_rst|rclk_mux)", "#bcbd22"),
]
CLOCK_TREE = ("clock tree", r"(clkbuf|clockgate|sram_clock_buffer|[a-z]+clk_port_buffer)", "#303030")
OTHER = ("other", None, "#b0b0b0")

# Filler, decap and taps carry no logic and are not drawn
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Nets wider than this (resets, scan_en, test_mode) say nothing about a cell's unit
WIDEST_NET = 64


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
    return sizes, blocks


def read_def(path):
    with open(path) as text:
        whole = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", whole).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", whole).groups()]

    start = whole.index("\nCOMPONENTS ")
    end = whole.index("\nEND COMPONENTS", start)
    placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    components = {}
    for statement in whole[start:end].split(";"):
        found = placement.search(statement)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)

    start = whole.index("\nNETS ")
    end = whole.index("\nEND NETS", start)
    pin = re.compile(r"\( (\S+) \S+ \)")
    nets = []
    for statement in whole[start:end].split("\n    - ")[1:]:
        head = statement.split(" + ", 1)[0].split("\n      +", 1)[0]
        cells = [name.replace("\\", "") for name in pin.findall(head) if name != "PIN"]
        nets.append(cells)
    return units, die, components, nets


def assign_units(components, nets, blocks):
    patterns = [(name, re.compile(prefix)) for name, prefix, _ in UNITS]
    clock = re.compile(CLOCK_TREE[1])
    unit = {}
    kind = {}
    for label, pattern in patterns:
        if not any(pattern.match(name) for name in components):
            sys.exit(f"no instance carries the prefix of {label}")
    for name, (master, *_rest) in components.items():
        if PHYSICAL.match(master):
            continue
        if clock.match(name):
            kind[name] = CLOCK_TREE[0]
            continue
        for label, pattern in patterns:
            if pattern.match(name):
                unit[name] = label
                break
        # A macro passes its unit to its neighbours but is drawn apart
        if master not in blocks:
            kind[name] = unit.get(name)

    # Cells that synthesis named by number take the unit that most of their neighbours have,
    # nearest first. Repair buffers carry a unit through but stay grey.
    cell_nets = {}
    usable = [cells for cells in nets if 2 <= len(cells) <= WIDEST_NET]
    for index, cells in enumerate(usable):
        for name in cells:
            if name not in kind or kind[name] != CLOCK_TREE[0]:
                cell_nets.setdefault(name, []).append(index)
    while True:
        scores = {}
        for name, indices in cell_nets.items():
            if name in unit:
                continue
            for index in indices:
                cells = usable[index]
                for other in cells:
                    label = unit.get(other)
                    if label:
                        score = scores.setdefault(name, {})
                        score[label] = score.get(label, 0.0) + 1.0 / (len(cells) - 1)
        if not scores:
            break
        for name, score in scores.items():
            unit[name] = max(sorted(score), key=score.get)

    for name in kind:
        if kind[name] is None and re.match(r"_\d+_$", name) and name in unit:
            kind[name] = unit[name]
    return {name: label or OTHER[0] for name, label in kind.items()}


def label(shapes, text, size, x, y, centred, dbu):
    # Font 2 is a plain sans-serif that scales with the text size
    trans = db.Trans(db.Vector(round(x / dbu), round(y / dbu)))
    shape = db.Text(text, trans, round(size / dbu), 2)
    shape.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


def draw(units, die, components, kinds, blocks, sizes, out, width):
    layout = db.Layout()
    dbu = 1.0 / units
    layout.dbu = dbu
    top = layout.create_cell("sra_units")
    entries = UNITS + [CLOCK_TREE, OTHER]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(entries)}
    outline_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # Cells, and the macros as outlines
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            sys.exit(f"no LEF size for {master} ({name})")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + round(w * units), y + round(h * units))
        if name in kinds:
            top.shapes(layers[kinds[name]]).insert(box)
        elif master in blocks:
            top.shapes(macro_layer).insert(box)
            centre = box.center()
            label(top.shapes(text_layer), name.split(".")[-2], 3.5, centre.x * dbu, centre.y * dbu, True, dbu)
    top.shapes(outline_layer).insert(db.Box(die[0], die[1], die[2], die[3]))

    # Legend to the right of the die, one row per entry, with its cell count
    counts = {name: 0 for name, _, _ in entries}
    for kind in kinds.values():
        counts[kind] += 1
    row = 9.0
    left = die[2] * dbu + 10.0
    y = die[3] * dbu - row
    for name, _, _ in entries:
        top.shapes(layers[name]).insert(db.DBox(left, y, left + 6.0, y + 6.0).to_itype(dbu))
        label(top.shapes(text_layer), f"{name} ({counts[name]:,})", 4.5, left + 9.0, y + 3.0, False, dbu)
        y -= row
    top.shapes(macro_layer).insert(db.DBox(left, y, left + 6.0, y + 6.0).to_itype(dbu))
    label(top.shapes(text_layer), "SRAM macro", 4.5, left + 9.0, y + 3.0, False, dbu)

    # Rendering, solid fills on white
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layers[name], colour, colour, 0) for name, _, colour in entries]
    styles += [(outline_layer, None, "#000000", 1), (macro_layer, "#ffffff", "#000000", 1),
               (text_layer, "#000000", "#000000", 0)]
    for layer, fill, frame, dither in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.frame_color = int(frame[1:], 16)
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    # The legend's text is not in the cell's bounding box, so the frame is set here
    frame = db.DBox(die[0] * dbu - 2.0, die[1] * dbu - 2.0, left + 110.0, die[3] * dbu + 2.0)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(out, width, height, 0, 1, 0, frame, False)
    return counts


def mark_generated(path, note):
    # A tEXt chunk after the header says that the file is generated
    with open(path, "rb") as image:
        data = image.read()
    body = b"Comment\0" + note.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header = 8 + 4 + 4 + 13 + 4
    with open(path, "wb") as image:
        image.write(data[:header] + chunk + data[header:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes, blocks = read_lef(args.lef)
    units, die, components, nets = read_def(args.def_file)
    kinds = assign_units(components, nets, blocks)
    if not kinds:
        sys.exit(f"{args.def_file} holds no standard cells")
    named = sum(1 for label in kinds.values() if label not in (CLOCK_TREE[0], OTHER[0]))
    if named < len(kinds) / 2:
        sys.exit(f"only {named} of {len(kinds)} cells could be given a unit")

    counts = draw(units, die, components, kinds, blocks, sizes, args.out, args.width)
    mark_generated(args.out, "Generated by make units-image (scripts/units_image.py) from the routed DEF")
    for name, count in counts.items():
        print(f"{name}: {count}")
    print(f"units-image: {args.out}, {named} of {len(kinds)} cells in a unit")


if __name__ == "__main__":
    main()
