import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# SRAM MASTERS
# The level's SRAM is whichever of the kit's macros the DEF places.
with open(def_file) as handle:
    srams = sorted(set(re.findall(r"^\s*- \S+ (RM_IHPSG13_\w+)", handle.read(), re.MULTILINE)))
if not srams:
    raise RuntimeError("no SRAM placed in " + def_file)

# CELL LAYOUTS
macro_layouts = []
for name in ["sg13g2_stdcell.gds"] + [sram + ".gds" for sram in srams]:
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", name))
    macro_layouts.append(library)

# DEF WITH CELLS FROM GDS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name)
                    for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [sram + ".lef" for sram in srams]]
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

# Every placed master must have found its GDS view; an empty one means a missing layout.
top = layout.top_cell()
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

layout.write(gds)
print("wrote %s, top cell %s" % (gds, top.name))
