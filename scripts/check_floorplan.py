#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

import def_file

# first matching pattern wins in pin_sides and pin_layers
LEVELS = {
    "wge_tile": {
        # the outline allows 8.6 % of cell area from placement to routing, so the placed tile sits
        # near 52.5 % for the routed tile's 57 %
        "utilization_pct": (50.0, 56.0),
        "pin_sides": [("*", {"west", "east"})],
        "pin_layers": [("feed_*", "M4"), ("*", "M6")],
        "supply_pin_layer": "M6",
        "max_routing_layer": "M6",
        "clock_pin": ("clk", "west"),
        "slvt_max_pct": 28.0,
    },
    "wge": {
        "pin_sides": [("opreq_*", {"north"}), ("opret_*", {"north"}), ("res_*", {"south"}), ("*", {"west"})],
        "pin_layers": [("opreq_*", "M5"), ("opret_*", "M5"), ("res_*", "M5"), ("*", {"M4", "M6"})],
        "supply_pin_layer": "M9",
        "max_routing_layer": "M7",
        "clock_pin": ("clk", "west"),
        "slvt_max_pct": 28.0,
        "region_utilization_pct": (48.0, 56.0),
        "tiles": ("wge_tile", 8, 10.0),
        "srams": ("fakeram_256x128", 4, 12.0),
        "lefs": ["build/wge/tile/wge_tile.lef", "PLATFORM/fakeram_256x128.lef"],
    },
}

FILL = ("FILLER", "DECAP")
TAP = "TAPCELL"


def cell_sizes(lef_paths):
    sizes = {}
    site = None
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
        found = re.search(r"^SITE\s+asap7sc7p5t\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
    return sizes, site


def side(layout, shape):
    x0, y0, x1, y1 = shape.box
    die_x0, die_y0, die_x1, die_y1 = layout.die
    if x0 == die_x0:
        return "west"
    if x1 == die_x1:
        return "east"
    if y0 == die_y0:
        return "south"
    if y1 == die_y1:
        return "north"
    return "inside"


def first_match(rules, name):
    for pattern, value in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


def setting(config_path, name):
    with open(config_path) as handle:
        found = re.findall(rf"^\s*(?:export\s+)?{name}\s*\??=\s*(\S+)", handle.read(), re.M)
    return found[-1] if found else None


def check_utilization(layout, rules, sizes, site):
    if "utilization_pct" not in rules:
        return []
    core = 0.0
    for x, y, columns, rows, step_x, step_y in layout.rows:
        core += columns * site[0] * rows * site[1]
    used = sum(sizes[master] for master in layout.components.values() if not master.startswith(FILL))
    low, high = rules["utilization_pct"]
    percent = 100.0 * used / core
    print(f"utilization {percent:.1f}% of {core:.0f} um2 core")
    if not low <= percent <= high:
        return [f"utilization {percent:.1f}% outside {low}% to {high}%"]
    return []


def check_pins(layout, rules):
    problems = []
    layer_order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    top = layer_order.index(rules["max_routing_layer"])
    straps = [strap for strap in layout.straps if strap.layer == "M6"]
    for pin in layout.pins.values():
        if not pin.shapes:
            problems.append(f"{pin.name}: not placed")
            continue
        if pin.use in ("POWER", "GROUND"):
            wanted = rules.get("supply_pin_layer")
            if wanted and any(shape.layer != wanted for shape in pin.shapes):
                problems.append(f"{pin.name}: supply pin off {wanted}")
            continue
        for shape in pin.shapes:
            sides = first_match(rules["pin_sides"], pin.name)
            if side(layout, shape) not in sides:
                problems.append(f"{pin.name}: on the {side(layout, shape)} side")
            layer = first_match(rules.get("pin_layers", []), pin.name)
            if layer and shape.layer not in ({layer} if isinstance(layer, str) else layer):
                wanted = layer if isinstance(layer, str) else " or ".join(sorted(layer))
                problems.append(f"{pin.name}: on {shape.layer}, not {wanted}")
            if layer_order.index(shape.layer) > top:
                problems.append(f"{pin.name}: on {shape.layer}, above {rules['max_routing_layer']}")
            if shape.layer == "M6":
                for strap in straps:
                    if shape.box[1] < strap.box[3] and strap.box[1] < shape.box[3]:
                        problems.append(f"{pin.name}: at the height of an M6 supply strap")
                        break
    clock_name, clock_side = rules["clock_pin"]
    clock = layout.pins.get(clock_name)
    if clock and clock.shapes:
        lowest = min(
            (shape.box[1], pin.name)
            for pin in layout.pins.values()
            if pin.use not in ("POWER", "GROUND")
            for shape in pin.shapes
            if side(layout, shape) == clock_side
        )
        if lowest[1] != clock_name:
            problems.append(f"{clock_name}: not the southernmost pin of the {clock_side} edge ({lowest[1]} is)")
    else:
        problems.append(f"{clock_name}: no placed clock pin")
    return problems


def macro_dimensions(lef_paths):
    dimensions = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"CLASS\s+BLOCK", match.group(2)):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                dimensions[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return dimensions


def indexed(layout, master, pattern):
    found = {}
    for name, cell in layout.components.items():
        index = re.search(pattern, name)
        if cell == master and index and name in layout.placements:
            found[int(index.group(1))] = name
    return [found[index] for index in sorted(found)]


def check_macros(layout, rules, dimensions):
    """Tiles in one R0 row with plain channels, SRAMs in facing pairs west of them."""
    problems = []
    microns = layout.microns
    tile_master, tile_count, tile_channel = rules["tiles"]
    tiles = indexed(layout, tile_master, r"u_tile(\d+)")
    if len(tiles) != tile_count:
        return [f"{len(tiles)} placed {tile_master} instances, not {tile_count}"]
    tile_width, tile_height = dimensions[tile_master]
    row_y = layout.placements[tiles[0]][1]
    for name in tiles:
        x, y, orientation = layout.placements[name]
        if orientation != "N":
            problems.append(f"{name}: orientation {orientation}, not R0")
        if y != row_y:
            problems.append(f"{name}: at y {microns(y):.3f}, off the tile row at {microns(row_y):.3f} um")
    channels = []
    for west, east in zip(tiles, tiles[1:]):
        west_edge = microns(layout.placements[west][0]) + tile_width
        gap = microns(layout.placements[east][0]) - west_edge
        channels.append((west_edge, west_edge + gap))
        if not 0 < gap <= tile_channel:
            problems.append(f"{west}/{east}: channel of {gap:.3f} um, not within 0 to {tile_channel} um")

    sram_master, sram_count, sram_channel = rules["srams"]
    srams = indexed(layout, sram_master, r"u_sram(\d+)")
    if len(srams) != sram_count:
        problems.append(f"{len(srams)} placed {sram_master} instances, not {sram_count}")
    sram_width = dimensions[sram_master][0]
    region_east = microns(layout.placements[tiles[0]][0])
    for west, east in zip(srams[0::2], srams[1::2]):
        west_x, west_y, west_orientation = layout.placements[west]
        east_x, east_y, east_orientation = layout.placements[east]
        if (west_orientation, east_orientation) != ("FN", "N"):
            problems.append(f"{west}/{east}: orientations {west_orientation} and {east_orientation}, not MY and R0")
        gap = microns(east_x) - microns(west_x) - sram_width
        if not 0 < gap <= sram_channel:
            problems.append(f"{west}/{east}: pin edges {gap:.3f} um apart, not within 0 to {sram_channel} um")
        for name, y in ((west, west_y), (east, east_y)):
            if y < row_y:
                problems.append(f"{name}: reaches into the south strip")
            if microns(layout.placements[name][0]) + sram_width > region_east:
                problems.append(f"{name}: east of the region")

    # channels between tiles hold no cells above the south strip
    for name, master in layout.components.items():
        if master in dimensions or name not in layout.placements or master.startswith(FILL):
            continue
        x, y, orientation = layout.placements[name]
        for west_edge, east_edge in channels:
            if west_edge <= microns(x) < east_edge and y >= row_y:
                problems.append(f"{name}: in the channel at {west_edge:.3f} um")
                break
    return problems


def check_region_utilization(layout, rules, sizes):
    """Cells, taps and macros west of the first tile over the region's full-height area."""
    if "region_utilization_pct" not in rules:
        return []
    tile_master = rules["tiles"][0]
    tiles = indexed(layout, tile_master, r"u_tile(\d+)")
    if not tiles:
        return ["no tile instance bounds the region"]
    region_east = layout.placements[tiles[0]][0]
    die_x0, die_y0, die_x1, die_y1 = layout.die
    used = 0.0
    for name, master in layout.components.items():
        placement = layout.placements.get(name)
        if placement and placement[0] < region_east and master != tile_master and not master.startswith(FILL):
            used += sizes[master]
    area = layout.microns(region_east - die_x0) * layout.microns(die_y1 - die_y0)
    percent = 100.0 * used / area
    low, high = rules["region_utilization_pct"]
    print(f"region utilization {percent:.1f}% of {area:.0f} um2")
    if not low <= percent <= high:
        return [f"region utilization {percent:.1f}% outside {low}% to {high}%"]
    return []


def check_cells(layout, rules):
    problems = []
    masters = list(layout.components.values())
    flops = [master for master in masters if master.startswith(("DFF", "SDF"))]
    plain = [master for master in flops if master.startswith("DFF")]
    print(f"{len(flops)} flops, {len(flops) - len(plain)} of them scan flops")
    if not flops:
        problems.append("no flops found")
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops ({plain[0]})")
    logic = [master for master in masters if not master.startswith(FILL + (TAP,))]
    slvt = [master for master in logic if master.endswith("_SL")]
    percent = 100.0 * len(slvt) / max(len(logic), 1)
    print(f"{len(logic)} cells, {percent:.1f}% SLVT")
    if percent > rules["slvt_max_pct"]:
        problems.append(f"SLVT {percent:.1f}% of cells, above {rules['slvt_max_pct']}%")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("layout", help="placed level, DEF or OpenROAD database")
    parser.add_argument("--config", help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF for macros, in place of the level's own")
    arguments = parser.parse_args()

    rules = LEVELS[arguments.level]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = arguments.config or os.path.join(root, "flow", arguments.level, "config.mk")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    macro_lefs = arguments.lef or [os.path.join(root, path.replace("PLATFORM", platform)) for path in rules.get("lefs", [])]
    sizes, site = cell_sizes(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + macro_lefs)
    layout = def_file.load(arguments.layout)

    problems = []
    routing = setting(config, "MAX_ROUTING_LAYER")
    if routing != rules["max_routing_layer"]:
        problems.append(f"MAX_ROUTING_LAYER is {routing} in {config}, not {rules['max_routing_layer']}")
    unknown = sorted({master for master in layout.components.values() if master not in sizes})
    if unknown:
        problems.append(f"no LEF size for {len(unknown)} masters ({unknown[0]})")
    else:
        problems += check_utilization(layout, rules, sizes, site)
        if "tiles" in rules:
            problems += check_region_utilization(layout, rules, sizes)
            problems += check_macros(layout, rules, macro_dimensions(macro_lefs))
    problems += check_pins(layout, rules)
    problems += check_cells(layout, rules)

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{arguments.level}: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
