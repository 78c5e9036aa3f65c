import sys

import klayout.db as db

tech_lef, macro_lef, gds_out = sys.argv[1:4]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef]
# Pins and outline only, because obstructions drawn as metal would short every pin
config.produce_obstructions = False
config.produce_cell_outlines = True
config.cell_outline_layer = "BOUNDARY"
source = db.Layout()
source.read(macro_lef, options)

# GDS numbers of the platform layer map (M1 19, M2 20, M3 30 .. M9 90)
metal = {"M%d" % n: (n * 10 if n > 2 else 18 + n) for n in range(1, 10)}

target = db.Layout()
target.dbu = source.dbu
for cell in source.each_cell():
    copy = target.create_cell(cell.name)
    for index in source.layer_indexes():
        layer, _, purpose = source.get_info(index).name.partition(".")
        if layer == "BOUNDARY":
            numbers = [(100, 0)]
        elif layer in metal and purpose == "PIN":
            numbers = [(metal[layer], 0), (metal[layer], 251)]
        elif layer in metal and purpose == "LABEL":
            numbers = [(metal[layer], 2)]
        else:
            continue
        for number, datatype in numbers:
            copy.shapes(target.layer(number, datatype)).insert(cell.shapes(index))
# No dates in the headers, so that a rebuild gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
target.write(gds_out, options)
