# --------------------------------------------------------------------------
# gds_merge.py   GDS of gaida_dnc from its DEF and the cell layouts
# --------------------------------------------------------------------------
# Run by the layout viewer in batch mode:
#   klayout -zz -r flow/gds_merge.py -rd tech=T.lyt -rd lefs='A B' -rd gds='C D' -rd design=F.def -rd out=F.gds
# The LEF files are given in full, because the kit's technology file finds
# them relative to the DEF and the vias would otherwise be lost. Macros
# without a layout keep their LEF outline and pins.

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layout_files = gds.split()
config.macro_resolution_mode = 1
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)

top = layout.top_cell()
empty = [c.name for c in layout.each_cell() if c.is_empty() and c.cell_index() != top.cell_index()]
print(f"gds_merge: top {top.name}, {layout.cells()} cells, {len(empty)} without a layout: {' '.join(sorted(empty)[:8])}")
layout.write(out)
