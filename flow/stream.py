import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
out = os.environ["FLOW_OUT"]
top = "nantahala_dql"

# TECHNOLOGY
# The platform's layer map comes with its KLayout technology. LEF paths are
# given in full, because the technology's own paths count from the DEF's
# folder and vias would be lost without them.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    platform + "/lef/" + name
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_256x32.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(out + "/6_final.def", options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# Every cell but the top and the vias is emptied and refilled from the kit's
# GDS, so that cells stay instances. The SRAMs have no GDS in the kit and
# stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = []
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != top and cell.parent_cells() == 0:
        errors.append("cell %s is not placed" % cell.name)
if errors:
    sys.exit("stream: " + "; ".join(errors))

final.write(out + "/6_final.gds")
print("stream: %s/6_final.gds with %d cells" % (out, final.cells()))
