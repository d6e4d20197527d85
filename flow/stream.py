import collections
import os
import re
import resource
import sys
import time

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
start = time.time()

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    *[f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams],
    platform + "/lef/bondpad_70x70.lef",
]
gds_files = [
    kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    kit + "/sg13g2_io/gds/sg13g2_io.gds",
    *[f"{kit}/sg13g2_sram/gds/{name}.gds" for name in srams],
    platform + "/gds/bondpad_70x70.gds",
]

# The SRAM layouts hold empty placeholder cells of their bit kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                           r"|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print(f"stream: FAIL {message}")
    sys.exit(1)


# expected content, counted from the DEF itself
design = None
component_count = collections.Counter()
via_count = collections.Counter()
via_names = set()
pin_names = set()
section = None
statement = []
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "PINS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            component_count[statement[2]] += 1
        elif section == "VIAS" and statement[0] == "-":
            via_names.add(statement[1])
        elif section == "PINS" and statement[0] == "-":
            pin_names.add(statement[1])
        elif section in ("NETS", "SPECIALNETS"):
            # a via follows a point and may be repeated as an array (DO n BY m)
            for index, word in enumerate(statement):
                if word != ")" or index + 1 >= len(statement):
                    continue
                name = statement[index + 1]
                if name in ("(", "NEW", "+", ";", "RECT", "MASK", "VIRTUAL") or name.startswith("("):
                    continue
                repeat = 1
                if index + 6 < len(statement) and statement[index + 2] == "DO":
                    repeat = int(statement[index + 3]) * int(statement[index + 5])
                via_count[name] += repeat
        statement = []

with open(lef_files[0]) as text:
    via_names.update(match.group(1) for match in re.finditer(r"^\s*VIA\s+(\S+)", text.read(), re.M | re.I))
unknown_vias = set(via_count) - via_names
if design is None:
    fail(f"{def_file} has no DESIGN line")
if unknown_vias:
    fail(f"routing uses vias that no LEF or VIAS section defines: {sorted(unknown_vias)[:5]}")
print(f"stream: {def_file} holds {sum(component_count.values())} components of {len(component_count)} masters, "
      f"{sum(via_count.values())} vias of {len(via_count)} kinds, {len(pin_names)} pins")

# DEF and LEF
technology = db.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = platform + "/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} after reading {def_file}")
print(f"stream: DEF read in {time.time() - start:.0f} s")

# vias as the reader placed them
placed_vias = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed_vias[name[4:]] += instance.size()
missing = {name: count - placed_vias[name] for name, count in via_count.items() if placed_vias[name] != count}
if missing:
    fail(f"via counts differ from the DEF for {len(missing)} kinds, for example {list(missing.items())[:3]}")
cut_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in (19, 29, 49, 66, 125, 133)]
for name in via_count:
    cell = layout.cell("VIA_" + name)
    if all(cell.bbox_per_layer(index).empty() for index in cut_layers):
        fail(f"via {name} has no cut")

# cells from the kit's layouts replace the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# The two SRAM layouts share their bit kit, so a cell that is already read is kept, not added to.
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge_options)

# top cell and its tree only
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# In these pad cells the Metal2 under the bond pad starts 3.91 um into the cell, 1.09 um beside the bond pad's
# edge, which is short of the kit's recommended exit length of 7 um (Pad.fR_M2).  A patch carries it 2 um past
# the cell's edge, where the neighbouring filler or pad has no Metal2.
patched_pads = {"sg13g2_IOPadIn", "sg13g2_IOPadVss", "sg13g2_IOPadIOVss"}
metal2 = result.layer(10, 0)
patches = 0
for instance in result_top.each_inst():
    if instance.cell.name in patched_pads:
        result_top.shapes(metal2).insert(db.DBox(-2.0, 0.0, 3.91, 3.0).transformed(instance.dcplx_trans))
        patches += 1
print(f"stream: {patches} Metal2 patches beside the bond pads")

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, for example {empty[:5]}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    fail(f"orphan cells {orphans[:5]}")

placed_cells = collections.Counter()
for instance in result_top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        placed_cells[instance.cell.name] += instance.size()
if placed_cells != component_count:
    difference = (placed_cells - component_count) + (component_count - placed_cells)
    fail(f"placed cells differ from the DEF components for {len(difference)} masters, "
         f"for example {list(difference.items())[:3]}")

# every pin keeps its label, which the layout versus schematic check needs
labels = set()
for index in result.layer_indexes():
    if result.get_info(index).datatype == 25:
        labels.update(shape.text_string for shape in result_top.shapes(index).each() if shape.is_text())
if labels != pin_names:
    fail(f"pin labels differ from the DEF pins, for example {sorted(labels ^ pin_names)[:5]}")

# die area from the DEF outline layer
outline = result.find_layer(189, 4)
if outline is None or result_top.shapes(outline).is_empty():
    fail("no die area on 189/4")
die = result_top.dbbox_per_layer(outline)

result.write(gds_file)

layers = sorted((result.get_info(index).layer, result.get_info(index).datatype) for index in result.layer_indexes()
                if not result_top.bbox_per_layer(index).empty())
print(f"stream: die {die.left:g} {die.bottom:g} {die.right:g} {die.top:g} um, {len(layers)} layers "
      f"({' '.join(f'{number}/{datatype}' for number, datatype in layers)})")
print(f"stream: {sum(placed_cells.values())} cells of {len(placed_cells)} masters, "
      f"{sum(placed_vias.values())} vias and {len(labels)} pin labels match the DEF")
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print(f"stream: wrote {gds_file} in {time.time() - start:.0f} s, peak {peak:.0f} MB")
