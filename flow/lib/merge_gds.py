import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
empty_cells = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# DEF READER
# The technology's LEF list counts from the DEF's folder, so the LEF files are
# named here in full; without them the signal vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
cells = pya.Layout()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    cells.read(os.path.join(platform, "gds", name))

macros = set()
for path in options.lefdef_config.lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif empty_cells.fullmatch(cell.name):
        # A macro without a layout stays an empty cell of its own name.
        cell.clear()
    else:
        missing.append(cell.name)
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# PINS
# The level's pin shapes are copied from the pin datatype onto the metal, so
# that the top's wires meet drawn metal at every pin.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(index))

layout.write(gds_path)
print(f"merged {def_path} into {gds_path}: {layout.cells()} cells")
