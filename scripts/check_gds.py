import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from fractions import Fraction

import klayout.db as db

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SRAM = re.compile(r"^fake(ram|regfile)")
POWER_NETS = ("VDD", "VSS")
STRAP_LAYERS = ("M7", "M8", "M9")
PARTITIONS = 4

# The DEF reader's transformation for each DEF orientation
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class CannotRun(Exception):
    pass


def master_class(master):
    if SRAM.match(master):
        return "SRAM"
    if not STANDARD_CELL.search(master):
        return "other"
    for prefix, name in (("FILLER", "fill"), ("TAPCELL", "tap"), ("DECAP", "decap")):
        if master.startswith(prefix):
            return name
    return "logic"


# DEF READING
# Only the header, COMPONENTS and SPECIALNETS are read, and the file is left at NETS.
def def_statements(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    section = None
    words = []
    with open(path) as file:
        for line in file:
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if word == ";":
                    if words:
                        yield section, words
                    words = []
                    continue
                if word.endswith(";"):
                    words.append(word[:-1])
                    yield section, words
                    words = []
                    continue
                words.append(word)
                if len(words) == 1 and word in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS", "VIAS"):
                    section = word
                if len(words) == 2 and words[0] == "END":
                    section = None
                    words = []
            if section == "NETS":
                return


def read_def(path):
    design = None
    units = None
    die = None
    components = {}
    straps = []
    for section, words in def_statements(path):
        try:
            if section is None and words[0] == "DESIGN":
                design = words[1]
            elif section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif section is None and words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = component_placement(words)
            elif section == "SPECIALNETS" and words[0] == "-" and words[1] in POWER_NETS:
                straps += special_wires(words)
        except (IndexError, ValueError):
            raise CannotRun(f"{path}: unparsed statement: {' '.join(words[:12])}")
    if not design or not units or not die or not components:
        raise CannotRun(f"{path}: no DESIGN, UNITS, DIEAREA or COMPONENTS")
    return {"design": design, "units": units, "die": die, "components": components, "straps": straps}


def component_placement(words):
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            return master, x, y, words[index + 5]
    return master, None, None, None


# Each wire of a special net as (net, layer, box). Vias and shapes on other layers are passed over.
def special_wires(words):
    net = words[1]
    wires = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if word == "SHIELD":
                index += 1
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            while index < len(words) and words[index] == "+":
                index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 1
            points = []
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                coordinates = words[index + 1:end]
                x = points[-1][0] if coordinates[0] == "*" else int(coordinates[0])
                y = points[-1][1] if coordinates[1] == "*" else int(coordinates[1])
                if len(coordinates) > 2:
                    raise CannotRun(f"wire extension in special net {net} is not read")
                points.append((x, y))
                index = end + 1
            if layer in STRAP_LAYERS:
                for start, finish in zip(points, points[1:]):
                    wires.append((net, layer, segment_box(start, finish, width)))
        elif word == "RECT" and words[index + 1] in STRAP_LAYERS:
            numbers = [int(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
            wires.append((net, words[index + 1], tuple(numbers)))
            index += 10
        else:
            index += 1
    return wires


# A special wire ends at its points, without extension
def segment_box(start, finish, width):
    half = Fraction(width, 2)
    left, right = sorted((start[0], finish[0]))
    bottom, top = sorted((start[1], finish[1]))
    if bottom == top:
        return left, bottom - half, right, top + half
    return left - half, bottom, right + half, top


# LAYER NUMBERS
# The platform's KLayout technology maps the LEF and DEF layer names to GDS layers.
def layer_numbers(platform):
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        text = ElementTree.parse(path).getroot().findtext("reader-options/lefdef/layer-map")
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer map in {path}: {error}")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text or ""):
        layers[name] = (int(layer), int(datatype))
    if not all(name in layers for name in STRAP_LAYERS):
        raise CannotRun(f"{path} maps no {' or '.join(STRAP_LAYERS)}")
    return layers


# GDS READING
# Only the strap layers are read, so the cells below keep their hierarchy and no geometry.
def read_gds(path, layers):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    mapping = db.LayerMap()
    for index, name in enumerate(STRAP_LAYERS):
        mapping.map(db.LayerInfo(*layers[name]), index)
    options.layer_map = mapping
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return layout


def gds_units(value, scale):
    value = value * scale
    if value.denominator != 1:
        raise CannotRun("a DEF coordinate falls between database units of the GDS")
    return int(value)


def child_counts(cell):
    counts = Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.cell_inst.size()
    return counts


# PARTITION CONTENTS
# The partition's cell holds each master exactly as often as its routed DEF places it.
def check_partition(layout, lane):
    misses = []
    cell = layout.cell(lane["design"])
    if cell is None:
        return [f"the GDS has no cell {lane['design']}"]
    expected = Counter(master for master, *_ in lane["components"].values())
    found = Counter({name: count for name, count in child_counts(cell).items()
                     if name in expected or master_class(name) != "other"})
    if not found:
        return [f"{lane['design']} holds no cells or SRAMs, as an abstract would"]
    for group in ("logic", "fill", "tap", "decap", "SRAM", "other"):
        wanted = sum(count for name, count in expected.items() if master_class(name) == group)
        held = sum(count for name, count in found.items() if master_class(name) == group)
        if wanted or held:
            print(f"  {group:6s} DEF {wanted:7d}  GDS {held:7d}")
    for name in sorted(set(expected) | set(found)):
        if expected[name] != found[name]:
            misses.append(f"{lane['design']} holds {found[name]} {name}, its DEF places {expected[name]}")
    return misses


def placement(trans, dbu):
    turn = trans.s_trans().to_s().split()[0]
    return f"{turn} at ({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f})"


# PARTITION PLACEMENT
# Each partition in the top's DEF has an instance in the top cell whose outline lands where the DEF places it.
def check_placements(layout, top, lane, scale):
    misses = []
    top_cell = layout.cell(top["design"])
    lane_cell = layout.cell(lane["design"])
    if top_cell is None or lane_cell is None:
        return [f"the GDS has no cell {top['design']} or {lane['design']}"]
    outline = db.Box(*[gds_units(value, scale) for value in lane["die"]])
    wanted = {name: entry for name, entry in top["components"].items() if entry[0] == lane["design"]}
    placed = []
    for instance in top_cell.each_inst():
        if instance.cell_index == lane_cell.cell_index():
            placed += list(instance.cell_inst.each_cplx_trans())
    print(f"  {lane['design']}: {len(wanted)} instances in the DEF, {len(placed)} in {top['design']}")
    if len(placed) != len(wanted) or len(wanted) != PARTITIONS:
        misses.append(f"{lane['design']} is placed {len(placed)} times in the GDS and {len(wanted)} times in the DEF")
    for name in sorted(wanted):
        master, x, y, orientation = wanted[name]
        if orientation not in ORIENTATIONS:
            raise CannotRun(f"{name} has no placement in the top's DEF")
        turned = ORIENTATIONS[orientation] * outline
        expected = db.ICplxTrans(db.Trans(ORIENTATIONS[orientation], gds_units(x, scale) - turned.left,
                                          gds_units(y, scale) - turned.bottom))
        state = "pass" if expected in placed else "MISS"
        print(f"  {name:8s} {orientation:2s} ({x / top['units']:.3f}, {y / top['units']:.3f}) um  {state}")
        if state == "MISS":
            held = ", ".join(placement(trans, layout.dbu) for trans in placed)
            misses.append(f"{name} should be {placement(expected, layout.dbu)} in the GDS, which places "
                          f"{lane['design']} {held}")
    return misses


# POWER STRAPS
# Every VDD and VSS wire on the strap layers in the top's DEF is covered by the top cell's own shapes. The wires stay
# apart, so that the ones that overlap an uncovered area can be named.
def check_straps(layout, top, layers, scale):
    misses = []
    top_cell = layout.cell(top["design"])
    for name in STRAP_LAYERS:
        index = layout.find_layer(db.LayerInfo(*layers[name]))
        drawn = db.Region(top_cell.shapes(index)) if index is not None else db.Region()
        for net in POWER_NETS:
            wires = db.Region()
            wires.merged_semantics = False
            for wire_net, layer, box in top["straps"]:
                if wire_net == net and layer == name:
                    wires.insert(db.Box(*[gds_units(value, scale) for value in box]))
            missed = wires.overlapping(wires.merged() - drawn)
            print(f"  {net} {name}: {wires.count()} wires in the DEF, {wires.count() - missed.count()} found in the GDS")
            for polygon in missed.each():
                misses.append(f"{net} {name} wire {polygon.bbox().to_dtype(layout.dbu)} um is not in {top['design']}")
        if not any(layer == name for _, layer, _ in top["straps"]):
            misses.append(f"the top's DEF has no VDD or VSS wire on {name}")
    return misses


# MAIN
# Exit 0 when everything is found, 1 on any miss, 2 when the check can't run.
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top_def")
parser.add_argument("lane_def")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
options = parser.parse_args()

try:
    layers = layer_numbers(options.platform)
    top = read_def(options.top_def)
    lane = read_def(options.lane_def)
    layout = read_gds(options.gds, layers)
    if layout.cell(top["design"]) is None:
        raise CannotRun(f"{options.gds} has no cell {top['design']}")
    if top["units"] != lane["units"]:
        raise CannotRun(f"the DEFs have {top['units']} and {lane['units']} units a micron")
    scale = Fraction(round(1 / layout.dbu), top["units"])
    print(f"{options.gds}: {layout.cells()} cells, database unit {layout.dbu} um")
    print(f"{lane['design']} contents against {options.lane_def}:")
    misses = check_partition(layout, lane)
    print(f"{lane['design']} placements against {options.top_def}:")
    misses += check_placements(layout, top, lane, scale)
    print(f"Power straps of {top['design']} on " + ", ".join(f"{name} {layers[name][0]}/{layers[name][1]}"
                                                          for name in STRAP_LAYERS) + ":")
    misses += check_straps(layout, top, layers, scale)
except CannotRun as error:
    print(f"check_gds: cannot run: {error}")
    sys.exit(2)

for miss in misses:
    print(f"MISS: {miss}")
if misses:
    print(f"check_gds: {len(misses)} misses")
    sys.exit(1)
print("check_gds: pass")
