import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["R", "L", "SL"]
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefs += [os.path.join(platform, "lef", "fakeram_32x46.lef")]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]
# the kit has no layout of the SRAM, which stays an empty cell as in the platform's own flow
empty_allowed = ("fakeram_32x46",)
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}

if len(sys.argv) != 3:
    sys.exit("usage: gds.py DEF GDS")
def_file, gds_file = sys.argv[1:]

# layer map from the kit's technology file, with every LEF by its full path: the file's own LEF path
# counts from the folder of the DEF, and a DEF read without the technology LEF loses its vias with only a warning
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# cells by name from the kit's layouts
for path in cell_layouts:
    layout.read(path)

used = sorted({layout.cell(index).name for index in top.called_cells()})
empty = [name for name in used if layout.cell(name).is_empty()]
missing = [name for name in empty if name not in empty_allowed]
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

cuts = []
for name, number in cut_layers.items():
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        sys.exit(f"gds: no {name} cuts in {top.name}")
    cuts.append(name)

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds: {top.name} with {len(used)} cells and vias, cuts on {' '.join(cuts)}, empty {' '.join(empty) or 'none'}")
