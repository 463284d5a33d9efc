# ==========================================================================
# merge_gds.py  GDS of the routed block with the kit's layouts
# ==========================================================================

import os
import sys

import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# The layout reads the platform's technology and cell LEF, and a macro's
# own LEF where the platform has none. Paths are absolute, because the
# reader otherwise takes them from the DEF's folder and drops the vias.
lef_files = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
             os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
for macro in MACROS:
    platform_lef = os.path.join(PLATFORM, "lef", f"{macro}.lef")
    kit_lef = os.path.join(KIT, "sg13g2_sram", "lef", f"{macro}.lef")
    lef_files.append(platform_lef if os.path.exists(platform_lef) else kit_lef)

gds_files = [os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(KIT, "sg13g2_sram", "gds", f"{macro}.gds") for macro in MACROS]

# def_file and gds_file are given by klayout's -rd options
for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# --------------------------------------------------------------------------
# Routed design
# --------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(PLATFORM, "sg13g2.map")
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# Every cell but the top and the vias holds the LEF abstract. Its shapes
# are cleared, and the kit's GDS fills the cell of the same name.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    abstracts.add(cell.name)

for path in gds_files:
    layout.read(path)

empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    fail(f"no layout for {len(empty)} cells, such as {empty[:5]}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}, top cell {top.name}, {len(abstracts)} cell layouts")
