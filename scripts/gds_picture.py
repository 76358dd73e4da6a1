import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

SRAM = re.compile(r"^fake(ram|regfile)")

# LAYERS
# Fill colour of each layer drawn, by its name in the platform's layer properties. M1 stands for the cells, and the
# threshold layers mark LVT and SLVT cells over it. M4 is the one wiring layer drawn: every layer above it covers the
# partitions at this scale, and the top's M6 buses and its M7 to M9 grid hide what the partitions hold.
FILLS = {
    "M1 drawing": 0x404040,
    "LVT drawing": 0x40a040,
    "SLVT drawing": 0xe03030,
    "M4 drawing": 0x6080d0,
}
OUTLINE = 0xffdc00
SRAM_OUTLINE = 0xffffff


def fail(text):
    print(f"gds_picture: {text}")
    sys.exit(2)


# SRAM OUTLINES
# The SRAMs' GDS cells are empty stubs, so each gets its outline from the platform's LEF on a layer of its own.
def add_sram_outlines(layout, platform):
    layer = layout.layer(db.LayerInfo("SRAM"))
    for cell in layout.each_cell():
        if not (SRAM.match(cell.name) and cell.is_empty()):
            continue
        path = os.path.join(platform, "lef", f"{cell.name}.lef")
        try:
            with open(path) as file:
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.MULTILINE)
        except OSError:
            fail(f"no LEF {path} for the SRAM {cell.name}")
        if not size:
            fail(f"{path} gives no SIZE")
        cell.shapes(layer).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))


# The die area's layer in the platform's LEF and DEF layer map, which outlines the block and each partition
def die_area_layer(platform):
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        text = ElementTree.parse(path).getroot().findtext("reader-options/lefdef/layer-map") or ""
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map in {path}: {error}")
    found = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    if not found:
        fail(f"{path} maps no DIEAREA")
    return f"{found.group(1)}/{found.group(2)}"


def outline(view, source, colour, width):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.dither_pattern = 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


# MAIN
# The image is drawn at three times its final width, so that wires finer than a pixel blend with the cells below
# when it is scaled down.
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--width", type=int, default=2700)
options = parser.parse_args()

if not os.path.isfile(options.gds):
    fail(f"no {options.gds}")
view = lay.LayoutView()
view.load_layout(options.gds, True)
layout = view.cellview(0).layout()
view.load_layer_props(os.path.join(options.platform, "KLayout", "asap7.lyp"))
add_sram_outlines(layout, options.platform)

# VISIBLE LAYERS
drawn = set()
entry = view.begin_layers()
while not entry.at_end():
    node = entry.current()
    name = re.sub(r"^\d+\s*/\s*\d+\s+", "", node.name)
    node.visible = name in FILLS
    if node.visible:
        node.fill_color = FILLS[name]
        node.frame_color = FILLS[name]
        node.dither_pattern = 0
        drawn.add(name)
    entry.next()
if drawn != set(FILLS):
    fail(f"the layer properties have no {' or '.join(sorted(set(FILLS) - drawn))}")
outline(view, die_area_layer(options.platform), OUTLINE, 6)
outline(view, "SRAM", SRAM_OUTLINE, 3)

# IMAGE
# Three levels reach the shapes of the cells inside each partition.
view.max_hier_levels = 3
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
area = view.cellview(0).cell.dbbox().enlarged(2, 2)
height = round(options.width * area.height() / area.width())
view.save_image_with_options(options.png, options.width, height, 0, 3, 0, area, False)
print(f"gds_picture: {options.png}, {options.width} x {height} px, {area.width():.1f} x {area.height():.1f} um")
