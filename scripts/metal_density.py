import argparse
import json
import math
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Global rules by layer, from the kit's SG13G2 layout rules (sections 5.16,
# 5.17, 5.22 and 5.25). The window rule (section 5.18) covers Metal1 to
# Metal5 only.
GLOBAL_RULES = {
    "Metal1": ("M1.j", "M1_j", "M1.k", "M1_k"),
    "Metal2": ("M2.j", "Mn_j", "M2.k", "Mn_k"),
    "Metal3": ("M3.j", "Mn_j", "M3.k", "Mn_k"),
    "Metal4": ("M4.j", "Mn_j", "M4.k", "Mn_k"),
    "Metal5": ("M5.j", "Mn_j", "M5.k", "Mn_k"),
    "TopMetal1": ("TM1.c", "TM1_c", "TM1.d", "TM1_d"),
    "TopMetal2": ("TM2.c", "TM2_c", "TM2.d", "TM2_d"),
}
WINDOW_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"FAIL metal_density: {message}")
    sys.exit(2)


def kit_layers(lyp):
    layers = {}
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            number, datatype = source.split("@")[0].split("/")
            layers[name.strip()] = (int(number), int(datatype))
    return layers


# The deck reads its default values and lets the kit's modified set win.
def kit_rules(tech):
    rules = {}
    for name in ("drc/rule_decks/sg13g2_tech_default.json", "../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
        path = os.path.join(tech, name)
        if os.path.exists(path):
            with open(path) as handle:
                rules.update(json.load(handle).get("drc_rules", {}))
    if not rules:
        fail(f"no density rules under {tech}")
    return rules


def region(layout, top, layers, names, store):
    shapes = db.Region()
    for name in names:
        number, datatype = layers[name]
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index), store)
    return shapes


# Windows start at the die's lower left and step by half a window. A last
# row and column end on the die's top and right edges, as in the kit's deck,
# and a die smaller than a window is one window.
def window_starts(low, high, size, step):
    if high - low <= size:
        return [low]
    count = 1 + math.floor((high - low - size) / step + 1e-9)
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def main():
    parser = argparse.ArgumentParser(description="Metal density of a GDS against the IHP SG13G2 density rules.")
    parser.add_argument("gds")
    parser.add_argument("--layers", nargs="+", default=METALS)
    parser.add_argument("--top", help="top cell, when the GDS has more than one")
    parser.add_argument("--out", help="report file (also printed)")
    arguments = parser.parse_args()

    tech = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
    lyp = os.path.join(tech, "sg13g2.lyp")
    if not os.path.exists(lyp):
        fail(f"no layer properties at {lyp}")
    layers = kit_layers(lyp)
    rules = kit_rules(tech)
    for name in arguments.layers:
        if name not in GLOBAL_RULES or f"{name}.drawing" not in layers:
            fail(f"{name} is not a metal layer of the kit ({', '.join(METALS)})")

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {arguments.gds}, name one with --top")
        top = tops[0]

    # Every cell of the kit carries Metal1, so a GDS without it was written
    # with another layer map. Other layers may be empty (TopMetal2 stays with
    # the chip) and are reported at 0.
    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    if layers["Metal1.drawing"] not in present:
        fail(f"Metal1 ({'/'.join(map(str, layers['Metal1.drawing']))}) has no shapes in {arguments.gds}")

    # Layers are merged in the cell hierarchy, as the deck does in deep mode.
    store = db.DeepShapeStore()

    # DIE
    # A placement boundary drawn in the top cell is the die. Without one the
    # extent of the top cell stands in, as in the deck.
    boundary = db.Region()
    index = layout.find_layer(*layers["prBoundary.drawing"])
    if index is not None:
        boundary = db.Region(top.shapes(index)).merged()
    die_source = "prBoundary"
    if boundary.is_empty():
        boundary = db.Region(top.bbox())
        die_source = "cell extent"
    die = boundary.bbox()
    die_area = boundary.area()
    dbu = layout.dbu

    size = round(rules["MFil_h_w"] / dbu)
    step = size // 2
    windows = []
    for left in window_starts(die.left, die.right, size, step):
        for bottom in window_starts(die.bottom, die.top, size, step):
            window = boundary & db.Region(db.Box(left, bottom, left + size, bottom + size))
            if window.area() > 0:
                windows.append(window)

    # DENSITY BY LAYER
    # Metal is drawing and filler less slits, as the deck counts it.
    rows = []
    failures = 0
    for name in arguments.layers:
        metal = region(layout, top, layers, [f"{name}.drawing", f"{name}.filler"], store)
        metal -= region(layout, top, layers, [f"{name}.slit"], store)
        metal = metal.merged() & boundary
        density = metal.area() / die_area
        window_densities = [(metal & window).area() / window.area() for window in windows]

        low_rule, low_key, high_rule, high_key = GLOBAL_RULES[name]
        marks = []
        if density < rules[low_key]:
            marks.append(f"below {low_rule}")
        if density > rules[high_key]:
            marks.append(f"above {high_rule}")
        window_limits = "-"
        if name in WINDOW_LAYERS:
            number = WINDOW_LAYERS.index(name) + 1
            window_limits = f"{rules['MFil_h'] * 100:.0f}..{rules['MFil_k'] * 100:.0f}"
            if min(window_densities) < rules["MFil_h"]:
                marks.append(f"below M{number}Fil.h")
            if max(window_densities) > rules["MFil_k"]:
                marks.append(f"above M{number}Fil.k")
        if layers[f"{name}.drawing"] not in present:
            marks.append("no shapes")
        failures += bool(marks)
        rows.append(f"{name:<10} {density * 100:8.2f} {min(window_densities) * 100:8.2f} "
                    f"{max(window_densities) * 100:8.2f}   {rules[low_key] * 100:.0f}..{rules[high_key] * 100:.0f}"
                    f"{'':<4} {window_limits:<8} {'ok' if not marks else 'MISS ' + ', '.join(marks)}")

    width = (die.right - die.left) * dbu
    height = (die.top - die.bottom) * dbu
    lines = [
        f"gds {os.path.abspath(arguments.gds)} cell {top.name}",
        f"die {width:.2f} x {height:.2f} um ({die_source}), windows {rules['MFil_h_w']:.0f} um stepped by "
        f"{rules['MFil_h_w'] / 2:.0f} um and clipped to the die: {len(windows)}",
        "",
        f"{'layer':<10} {'global%':>8} {'win_min%':>8} {'win_max%':>8}   {'global':<9} {'window':<8} rules",
        *rows,
        "",
        f"metal_density: {len(rows) - failures} of {len(rows)} layers within the kit's density rules",
    ]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
