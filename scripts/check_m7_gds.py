#!/usr/bin/env python3
# =============================================================================
# check_m7_gds.py  Block shapes against reserved M7 tracks in GDS
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

TRACK_OFFSET = 0.016
TRACK_PITCH  = 0.192
TRACK_WIDTH  = 0.032
TRACK_KEEP   = 0.048

CHECKED = {"M7": ["M7", "M7.PIN"], "V6": ["V6"], "V7": ["V7"]}
SHOWN_HITS = 10


class CheckError(Exception):
    pass


# =============================================================================
# Layer map
# =============================================================================

def default_tech():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"


def read_layer_map(tech):
    if not tech.is_file():
        raise CheckError(f"technology file {tech} not found")
    layers = {}
    maps = " ".join(re.findall(r"layer_map\(([^)]*)\)", tech.read_text()))
    for entry in re.findall(r"'([^']*)'", maps):
        name, _, number = entry.partition(":")
        layer, _, datatype = number.strip().partition("/")
        layers[name.strip()] = (int(layer), int(datatype))
    needed = [name for names in CHECKED.values() for name in names] + ["DIEAREA", "BOUNDARY"]
    missing = [name for name in needed if name not in layers]
    if missing:
        raise CheckError(f"{tech}: layer map has no entry for {', '.join(missing)}")
    return layers


# =============================================================================
# Check
# =============================================================================

def top_level_box(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None or cell.shapes(index).is_empty():
        return None
    return db.Region(cell.shapes(index)).bbox()


def run(args, lines):
    tech = Path(args.tech) if args.tech else default_tech()
    layers = read_layer_map(tech)
    lines.append(f"layers    from {tech}")

    gds = Path(args.gds)
    if not gds.is_file():
        raise CheckError(f"GDS {gds} not found")
    layout = db.Layout()
    layout.read(str(gds))
    dbu = layout.dbu
    if not layout.has_cell(args.top):
        raise CheckError(f"{gds}: no cell {args.top}")
    top = layout.cell(args.top)
    lines.append(f"gds       {gds} (top cell {args.top}, dbu {dbu:g} um)")

    # Die outline
    # Only the top cell's own outline shapes count, because every standard
    # cell also carries a BOUNDARY shape.
    die = None
    for name in ("DIEAREA", "BOUNDARY"):
        die = top_level_box(layout, top, layers[name])
        if die is not None:
            source = f"the {name} {layers[name][0]}/{layers[name][1]} shape of the top cell"
            break
    if args.die_x0 is not None:
        if die is None:
            die = top.bbox()
            source = "the top cell bbox"
        die = db.Box(round(args.die_x0 / dbu), die.bottom, die.right, die.top)
        source = f"--die-x0 for the west edge and {source} for the rest"
    if die is None or die.empty():
        raise CheckError("no DIEAREA or BOUNDARY shape in the top cell and no --die-x0")
    lines.append(f"die       {die.to_dtype(dbu)} from {source}")

    # Shapes read
    regions = {}
    counts = []
    for group, names in CHECKED.items():
        region = db.Region()
        for name in names:
            index = layout.find_layer(*layers[name])
            if index is not None:
                region.insert(top.begin_shapes_rec(index))
        regions[group] = region
        counts.append(f"{group} {region.count()}")
    lines.append(f"shapes    {', '.join(counts)}")

    # A block without M7 fails because the M8-to-M5 power stacks always leave
    # M7 pads, so an empty read means a wrong layer map or top cell.
    if regions["M7"].is_empty():
        others = any(not top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes())
        what = "other shapes" if others else "no shapes at all"
        raise CheckError(f"no M7 shape under {args.top}, which holds {what}")

    # Reserved tracks
    pitch  = round(TRACK_PITCH / dbu)
    origin = die.left + round(TRACK_OFFSET / dbu)
    half   = round(TRACK_WIDTH / 2 / dbu)
    keep   = round(TRACK_KEEP / dbu)
    span = die + regions["M7"].bbox() + regions["V6"].bbox() + regions["V7"].bbox()
    tracks = []
    zones = db.Region()
    x = origin
    while x - half < die.right:
        tracks.append(x)
        zones.insert(db.Box(x - keep, span.bottom, x + keep, span.top))
        x += pitch
    lines.append(f"tracks    {len(tracks)} reserved, x {tracks[0] * dbu:.3f} to {tracks[-1] * dbu:.3f} "
                 f"pitch {TRACK_PITCH:.3f}, keep-out {TRACK_KEEP:.3f} each side")

    # Hits
    # A shape that ends exactly at the keep-out edge meets the zone with no
    # area, so only real overlap is a hit.
    hits = []
    for group, region in regions.items():
        merged = region.merged()
        for piece in (merged & zones).each():
            hits.append((group, merged, piece.bbox()))
    hits.sort(key=lambda hit: (hit[2].left, hit[2].bottom))
    lines.append(f"hits      {len(hits)}")
    for group, merged, piece in hits[:SHOWN_HITS]:
        shape = merged.overlapping(db.Region(piece)).bbox().to_dtype(dbu)
        track = origin + round((piece.center().x - origin) / pitch) * pitch
        lines.append(f"  {group} shape {shape} overlaps the keep-out of track {track * dbu:.3f} "
                     f"by {piece.width() * dbu:g}")
    return not hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top", nargs="?", default="sao_engine")
    parser.add_argument("--die-x0", type=float, help="die west edge in um")
    parser.add_argument("--tech", help="KLayout technology file with the layer map")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = []
    try:
        passed = run(args, lines)
    except Exception as error:
        lines.append(f"error     {error}")
        passed = False
    lines.append("PASS" if passed else "FAIL")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        try:
            Path(args.report).write_text(text)
        except OSError as error:
            print(f"error     cannot write report: {error}", file=sys.stderr)
            return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
