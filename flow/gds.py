#!/usr/bin/env python3
# ============================================================================
#  gds.py  GDS of the routed layout, with the cells merged in
# ============================================================================

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Layout views of the technology, cells and memories
lef = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]
lefdef.read_lef_with_def = False

# Cells come from the kit's GDS. The kit has no GDS of the memories, so
# their cells stay empty, as in the platform's own flow.
gds = os.path.join(platform, "gds")
lefdef.macro_layout_files = [os.path.join(gds, "asap7sc7p5t_28_L_220121a.gds"),
                             os.path.join(gds, "asap7sc7p5t_28_SL_220121a.gds")]
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: {len(top)} top cells in {def_file}")
missing = sorted({cell.name for cell in layout.each_cell()
                  if cell.is_empty() and not cell.name.startswith("fakeram")})
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing[:8])}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, top cell {top[0].name}, {layout.cells()} cells")
