import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
slice_lef = os.path.abspath(os.environ["SLICE_LEF"])
slice_gds = os.environ["SLICE_GDS"]

# DEF READER
# The LEF files are named in full, since the technology's list counts from the
# DEF's folder and the signal vias would be lost without them.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
cell_lefs = [
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + [slice_lef]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# STANDARD CELLS
cells = pya.Layout()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    cells.read(os.path.join(platform, "gds", name))
standard = set()
for path in cell_lefs:
    with open(path) as handle:
        standard.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in standard:
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# SLICE
# The slice's own GDS replaces its abstract. Its standard cells are the top's,
# and its other cells (vias, its top) are renamed so that no name of the top's
# DEF is taken twice.
block = pya.Layout()
block.read(slice_gds)
block_top = block.cell("port_slice")
if block_top is None:
    raise SystemExit(f"{slice_gds} has no cell port_slice")
mapping = pya.LayerMapping()
mapping.create(layout, block)
imported = {}


def import_cell(source):
    if source.cell_index() in imported:
        return imported[source.cell_index()]
    if source.name in standard:
        target = layout.cell(source.name)
        if target is None:
            target = layout.create_cell(source.name)
            target.copy_tree(cells.cell(source.name))
    else:
        target = layout.create_cell(source.name if source is block_top else f"port_slice_{source.name}")
        for layer, index in mapping.table().items():
            target.shapes(index).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = import_cell(block.cell(instance.cell_index)).cell_index()
            target.insert(array)
    imported[source.cell_index()] = target
    return target


abstract = layout.cell("port_slice")
abstract.name = "port_slice_abstract"
merged = import_cell(block_top)
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        array = instance.cell_inst.dup()
        array.cell_index = merged.cell_index()
        top.insert(array)
        instance.delete()
layout.delete_cell(abstract.cell_index())

# PINS
# The top's pin shapes are copied from the pin datatype onto the metal, so that
# the wires meet drawn metal at every pin.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(index))

layout.write(gds_path)
print(f"merged {def_path} and {slice_gds} into {gds_path}: {layout.cells()} cells")
