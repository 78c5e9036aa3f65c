import glob
import os
import re
import sys

import klayout.db as db

def_file, kit, gds_out = sys.argv[1:4]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "$^")
black_boxes = re.compile(os.environ.get("GDS_BLACK_BOXES") or "$^")

# The platform's technology gives the layer map and the reader's settings. Its LEF path counts from the DEF's
# folder, and a DEF read from elsewhere then loses its vias with only a warning, so the LEF files are named here.
tech = db.Technology()
tech.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
macros = open(os.path.join(kit, "macros.txt")).read().split()
config.lef_files = [os.path.abspath(os.path.join(kit, "lef", name + ".lef"))
                    for name in ["tech", "cells_L", "cells_SL"] + macros]
config.read_lef_with_def = False

# Every cell takes its layout from the GDS files; one without is left empty and must be allowed to be.
# Black boxes go out empty on purpose, whatever abstract the kit holds for them.
config.macro_layout_files = [os.path.abspath(path) for path in sorted(glob.glob(os.path.join(kit, "gds", "*.gds")))
                             if not black_boxes.match(os.path.basename(path)[:-4])]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
empty = sorted(name for name in used if layout.cell(name).is_empty())
refused = [name for name in empty if not allow_empty.match(name) and not black_boxes.match(name)]
if refused:
    sys.exit(f"gds: no layout for {len(refused)} cells, such as {', '.join(refused[:5])}")
if top.is_empty() or not used:
    sys.exit(f"gds: {def_file} gave an empty top cell")

# No dates in the headers, so that a rebuild gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
print(f"gds: {gds_out} holds {top.name} with {top.child_instances()} instances of {len(used)} cells and vias"
      + (f", {len(empty)} of them empty: {', '.join(empty)}" if empty else ""))
