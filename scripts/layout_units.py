#!/usr/bin/env python3
# =============================================================================
# layout_units.py  Final placement coloured by unit, with macros and pins
# =============================================================================

# The PNG that this script writes is generated. Rerun it on the final DEF
# instead of editing the image.

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_input",         0x1f77b4),
    ("u_window",        0xff7f0e),
    ("g_lane",          0xd62728),
    ("u_stats",         0x2ca02c),
    ("u_search",        0x9467bd),
    ("u_merge",         0x8c564b),
    ("u_output",        0xe377c2),
    ("u_ahb",           0xbcbd22),
    ("u_regs",          0x17becf),
    ("u_ctu_buffer",    0x393b79),
    ("u_line_buffer",   0xad494a),
    ("u_up_params",     0x637939),
]
OTHER         = "other"
OTHER_COLOUR  = 0x505050
REPAIR        = "clock and repair"
REPAIR_COLOUR = 0xb0b0b0
INK           = 0x202020
MACRO_FILL    = 0xf4f4f4

PHYSICAL   = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE      = re.compile(r"^spare_(\d+)_")
SPARE_KEY  = "spare group"
SPARE_RING = 2.0
SYNTHESIS  = re.compile(r"^_\d+_(_\d+)?$")
UNIT_NAME  = re.compile(r"^(u_[a-z0-9_]+|g_lane)(\[\d+\])?$")
POWER_NETS = {"VDD", "VSS"}
AHB_PINS   = {"haddr", "hrdata", "hready", "hreadyout", "hresp", "hsel", "hsize", "htrans", "hwdata", "hwrite"}

# Nets wider than this are clocks, resets and enables. Followed, they would
# give every cell the unit of whichever flop is met first.
FANOUT_LIMIT = 16

DBU             = 0.001
IMAGE_WIDTH     = 1000
TEXT_HEIGHT     = 5.0
PIN_TEXT_HEIGHT = 4.0
PIN_MARK        = 2.5
MARGIN          = 24.0


# =============================================================================
# LEF and DEF
# =============================================================================

def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = [float(words[1]), float(words[3]), False]
            elif words[:2] == ["CLASS", "BLOCK"] and macro in sizes:
                sizes[macro][2] = True
    return sizes


def statements(lines):
    """DEF statements of one section, each as its list of words."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    design = {"components": [], "pins": [], "nets": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                for item in statements(stream):
                    place = item.index("PLACED") if "PLACED" in item else item.index("FIXED") if "FIXED" in item else -1
                    if place < 0:
                        continue
                    x, y = float(item[place + 2]) / scale, float(item[place + 3]) / scale
                    design["components"].append((unescape(item[1]), item[2], x, y, item[place + 5]))
            elif words[0] == "PINS":
                for item in statements(stream):
                    design["pins"].append(read_pin(item, scale))
            elif words[0] == "NETS":
                design["nets"] = read_nets(stream)
                break
    if "die" not in design or not design["components"] or not design["nets"]:
        sys.exit(f"layout_units: no die area, components or nets in {path}")
    return design


def read_pin(item, scale):
    name = unescape(item[1])
    special = "SPECIAL" in item
    place = item.index("FIXED") if "FIXED" in item else item.index("PLACED")
    x, y = float(item[place + 2]) / scale, float(item[place + 3]) / scale
    return name, special, x, y


def read_nets(stream):
    """Instance names on every signal net, without the routing."""
    nets = []
    words = None
    for line in stream:
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            words = line.split()
        elif words is not None:
            words.extend(line.split())
        else:
            continue
        if "+" in words or words[-1] == ";":
            head = words[:words.index("+")] if "+" in words else words[:-1]
            name = unescape(head[1])
            members = [unescape(head[index + 1]) for index, word in enumerate(head) if word == "("]
            if name not in POWER_NETS:
                nets.append((name, [member for member in members if member != "PIN"]))
            words = None
    return nets


def unescape(name):
    return name.replace("\\", "")


# =============================================================================
# Units
# =============================================================================

def unit_of(name):
    match = UNIT_NAME.match(name.split(".")[0])
    return match.group(1) if match else None


def assign_units(cells, nets):
    """Unit of every logic cell, from its name or else from its neighbours.

    Synthesis is flat, so only flops and a few named cells keep a unit prefix.
    An unnamed cell takes the unit of the named nets it touches, and failing
    that the unit met most often at the shortest distance through the netlist.
    """
    units = {}
    for name in cells:
        unit = unit_of(name)
        if unit:
            units[name] = unit

    neighbours = defaultdict(list)
    votes = defaultdict(Counter)
    for net, members in nets:
        members = [member for member in members if member in cells]
        if len(members) > FANOUT_LIMIT:
            continue
        net_unit = unit_of(net)
        for member in members:
            if net_unit and SYNTHESIS.match(member):
                votes[member][net_unit] += 1
            neighbours[member].extend(other for other in members if other != member)
    for name, counter in votes.items():
        units.setdefault(name, min(counter, key=lambda unit: (-counter[unit], unit)))

    # Ties go to the first unit by name, so that the picture repeats
    frontier = sorted(units)
    while frontier:
        found = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in units:
                    found[other][units[name]] += 1
        for name, counter in found.items():
            units[name] = min(counter, key=lambda unit: (-counter[unit], unit))
        frontier = sorted(found)
    return {name: unit for name, unit in units.items() if unit_of(name) or SYNTHESIS.match(name)}


def macro_label(name):
    indices = [int(number) for number in re.findall(r"\[(\d+)\]", name)]
    if name.startswith("u_ctu_buffer") and len(indices) == 2:
        return f"CTU\n{'AB'[indices[0]]}{indices[1]}"
    if name.startswith("u_line_buffer") and len(indices) == 2:
        return f"Line\n{'AB'[indices[0]]}{indices[1]}"
    if name.startswith("u_up_params") and len(indices) == 1:
        return f"Up\n{indices[0]}"
    return name.split(".")[0]


# =============================================================================
# Drawing
# =============================================================================

def placed_box(x, y, orient, width, height, _=None):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def text_region(text, height):
    """Text as polygons, centred on x = 0, baseline of the last line at y = 0."""
    generator = db.TextGenerator.default_generator()
    region = db.Region()
    lines = text.split("\n")
    for number, line in enumerate(lines):
        shape = generator.text(line, DBU, height)
        region += shape.moved(-shape.bbox().center().x, round((len(lines) - 1 - number) * 1.4 * height / DBU))
    return region


def place_text(shapes, region, x, y, rotate=False):
    if rotate:
        region = region.transformed(db.Trans(db.Trans.R90))
    shapes.insert(region.moved(round(x / DBU), round(y / DBU)))


def pin_side(x, y, die):
    x0, y0, x1, y1 = die
    return min((abs(x - x0), "W"), (abs(x1 - x), "E"), (abs(y - y0), "S"), (abs(y1 - y), "N"))[1]


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in AHB_PINS:
        return "AHB", base
    return base.split("_")[0], base


def draw(design, sizes, units, output, title):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("units")
    layer_number = iter(range(1, 1000))

    def new_layer():
        return layout.layer(next(layer_number), 0)

    # Classes, grey first so that units are drawn over it
    present = Counter(units.values())
    colours = dict(UNITS)
    classes = {unit: unit for unit in present if unit in colours}
    for unit in present:
        classes.setdefault(unit, OTHER)
    colours[OTHER] = OTHER_COLOUR
    colours[REPAIR] = REPAIR_COLOUR
    order = [REPAIR] + [unit for unit, _ in UNITS] + [OTHER]
    layers = {unit: new_layer() for unit in order}
    ink, macro_fill, macro_edge, die_edge = new_layer(), new_layer(), new_layer(), new_layer()
    spare_fill, spare_edge = new_layer(), new_layer()

    # Cells and macros
    counts = Counter()
    macros = []
    spares = defaultdict(db.DBox)
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL.match(master):
            continue
        box = placed_box(x, y, orient, *sizes[master])
        if sizes[master][2]:
            macros.append((name, box))
            continue
        spare = SPARE.match(name)
        if spare:
            spares[spare.group(1)] += box
            top.shapes(spare_fill).insert(box)
            continue
        if name in units:
            unit = classes[units[name]]
        elif SYNTHESIS.match(name):
            unit = OTHER
        else:
            unit = REPAIR
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box)

    for name, box in macros:
        top.shapes(macro_fill).insert(box)
        top.shapes(macro_edge).insert(box)
        label = text_region(macro_label(name), TEXT_HEIGHT)
        centre = box.center()
        place_text(top.shapes(ink), label, centre.x, centre.y - label.bbox().center().y * DBU)

    # Spare groups, ringed so that they show at the picture's scale
    for box in spares.values():
        top.shapes(spare_edge).insert(box.enlarged(SPARE_RING, SPARE_RING))
    counts[SPARE_KEY] = len(spares)

    # Die and pins
    die = design["die"]
    x0, y0, x1, y1 = die
    top.shapes(die_edge).insert(db.DBox(x0, y0, x1, y1))
    groups = defaultdict(list)
    for name, special, x, y in design["pins"]:
        if special:
            continue
        side = pin_side(x, y, die)
        mark = {"W": db.DBox(x0 - PIN_MARK, y - 0.3, x0, y + 0.3),
                "E": db.DBox(x1, y - 0.3, x1 + PIN_MARK, y + 0.3),
                "S": db.DBox(x - 0.3, y0 - PIN_MARK, x + 0.3, y0),
                "N": db.DBox(x - 0.3, y1, x + 0.3, y1 + PIN_MARK)}[side]
        top.shapes(ink).insert(mark)
        group, base = pin_group(name)
        groups[(side, group)].append((x if side in "SN" else y, base))

    # Pin labels, pushed out a row where they would overlap
    height = PIN_TEXT_HEIGHT
    rows = defaultdict(list)
    for (side, group), places in sorted(groups.items(), key=lambda item: min(p for p, _ in item[1])):
        bases = sorted({base for _, base in places}, key=lambda base: (-sum(b == base for _, b in places), base))
        text = group if group == "AHB" else ", ".join(bases)
        region = text_region(text, height)
        middle = (min(p for p, _ in places) + max(p for p, _ in places)) / 2
        half = region.bbox().width() * DBU / 2 + height
        row = 0
        while any(abs(middle - other) < half + other_half for other, other_half in rows[(side, row)]):
            row += 1
        rows[(side, row)].append((middle, half))
        offset = PIN_MARK + 1.5 + row * 1.6 * height
        if side == "W":
            place_text(top.shapes(ink), region, x0 - offset, middle, rotate=True)
        elif side == "E":
            place_text(top.shapes(ink), region, x1 + offset + height, middle, rotate=True)
        elif side == "S":
            place_text(top.shapes(ink), region, middle, y0 - offset - height)
        else:
            place_text(top.shapes(ink), region, middle, y1 + offset)
    south_rows = 1 + max([row for side, row in rows if side == "S"], default=-1)
    north_rows = 1 + max([row for side, row in rows if side == "N"], default=-1)

    # Key
    entries = [unit for unit in order[1:] if counts[unit]] + [REPAIR] + ([SPARE_KEY] if spares else [])
    columns = 7
    step = (x1 - x0) / columns
    key_top = y0 - PIN_MARK - 4 - south_rows * 1.6 * height - 2 * TEXT_HEIGHT
    for index, unit in enumerate(entries):
        left = x0 + (index % columns) * step
        base = key_top - (index // columns) * 2.2 * TEXT_HEIGHT
        swatch = db.DBox(left, base - 0.4, left + 1.4 * TEXT_HEIGHT, base + TEXT_HEIGHT)
        top.shapes(spare_edge if unit == SPARE_KEY else layers[unit]).insert(swatch)
        label = text_region(unit, TEXT_HEIGHT)
        place_text(top.shapes(ink), label, left + 1.9 * TEXT_HEIGHT + label.bbox().width() * DBU / 2, base)
    bottom = key_top - ((len(entries) - 1) // columns) * 2.2 * TEXT_HEIGHT - MARGIN / 2
    top_edge = y1 + PIN_MARK + 4 + north_rows * 1.6 * height
    if title:
        label = text_region(title, TEXT_HEIGHT * 1.2)
        place_text(top.shapes(ink), label, x0 + label.bbox().width() * DBU / 2, top_edge + 2)
        top_edge += 2 + 2.4 * TEXT_HEIGHT
    top_edge += MARGIN / 4

    # Render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    styles = {layers[unit]: (colours[unit], 0) for unit in order}
    styles.update({macro_fill: (MACRO_FILL, 0), macro_edge: (None, 2), die_edge: (None, 1), ink: (INK, 0),
                   spare_fill: (INK, 0), spare_edge: (None, 2)})
    view.clear_layers()
    for layer in [layers[unit] for unit in order] + [macro_fill, macro_edge, die_edge, spare_fill, spare_edge, ink]:
        fill, width = styles[layer]
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.width = width
        if fill is None:
            node.frame_color = INK
            node.dither_pattern = 1
        else:
            node.frame_color = fill
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    box = db.DBox(x0 - MARGIN, bottom, x1 + MARGIN, top_edge)
    view.save_image_with_options(str(output), IMAGE_WIDTH, round(IMAGE_WIDTH * box.height() / box.width()),
                                 0, 3, 0, box, False)
    return counts


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Final placement coloured by unit")
    parser.add_argument("def_file", help="final DEF (6_final.def)")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell and macro sizes")
    parser.add_argument("--title", default="", help="line above the die")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    logic = {name for name, master, *_ in design["components"] if not PHYSICAL.match(master)}
    missing = sorted({master for name, master, *_ in design["components"]
                      if name in logic and master not in sizes})
    if missing:
        sys.exit(f"layout_units: no LEF size for {', '.join(missing[:5])}")
    units = assign_units(logic, design["nets"])
    counts = draw(design, sizes, units, Path(args.image), args.title)
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:20s} {count:7d}")
    blocks = {name for name, master, *_ in design["components"] if master in sizes and sizes[master][2]}
    named = sum(1 for name in units if unit_of(name) and name not in blocks)
    inferred = sum(1 for name in units if not unit_of(name))
    print(f"{'unit by name':20s} {named:7d}")
    print(f"{'unit by netlist':20s} {inferred:7d}")


if __name__ == "__main__":
    main()
