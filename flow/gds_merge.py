# --------------------------------------------------------------------------
# gds_merge.py   GDS of gaida_dnc from its DEF and the cell layouts
# --------------------------------------------------------------------------
# Run by the layout viewer in batch mode:
#   klayout -zz -r flow/gds_merge.py -rd tech=T.lyt -rd lefs='A B' -rd gds='C D' -rd macros='M N'
#           -rd design=F.def -rd out=F.gds
# Every path is given in full, because the kit's technology file finds
# files relative to the DEF, and vias and macros would otherwise be lost.

import os
import sys

import pya


def fail(message):
    # The viewer's batch mode ends with status 0 on SystemExit, so the
    # process is ended here with status 1.
    sys.stderr.write(f"gds_merge: {message}\n")
    sys.stderr.flush()
    os._exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layout_files = gds.split()
config.read_lef_with_def = False

# Standard cells come from their own layouts, which their LEF names as
# foreign cells.
config.macro_resolution_mode = 0
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The kit ships no layout for its SRAM macros. They stay empty cells under
# the kit's names, for the top level to merge the SRAM supplier's layout.
# Any other cell without a layout fails the stream.
boxes = set(macros.split())
empty = {c.name for c in layout.each_cell() if c.is_empty() and c.cell_index() != top.cell_index()}
used = {layout.cell(i.cell_index).name for i in top.each_inst()}
print(f"gds_merge: top {top.name}, {layout.cells()} cells, {len(empty & boxes)} empty macro cells: "
      f"{' '.join(sorted(empty & boxes))}")
if empty - boxes:
    fail(f"no layout for {' '.join(sorted(empty - boxes))}")
if boxes - used:
    fail(f"macro {' '.join(sorted(boxes - used))} is not placed")
if (boxes & used) - empty:
    fail(f"macro {' '.join(sorted((boxes & used) - empty))} has shapes, where the kit has no layout")
layout.write(out)

# A relative LEF path is read from the DEF's folder and is lost with a
# warning only, so a missing or empty result fails here.
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    fail(f"{out} was not written")
