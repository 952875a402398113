# ----------------------------------------------------------------------------
# merge_gds.py : routed DEF and cell layouts to one GDS
# ----------------------------------------------------------------------------

import argparse
import glob
import os

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ---- Arguments -------------------------------------------------------------
parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
parser.add_argument("--lef", nargs="*", default=None)
parser.add_argument("--gds", nargs="*", default=None)
args = parser.parse_args()

lefs = args.lef
if lefs is None:
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")))
cell_gds = args.gds
if cell_gds is None:
    cell_gds = sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# ---- Routed design ---------------------------------------------------------
# The LEF paths are given in full, because the technology file names them
# relative to the flow folder.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds: read {args.def_file}, top cell {top.name}, dbu {layout.dbu}")

# ---- Cell layouts ----------------------------------------------------------
# Each cell that the DEF reader built from LEF is replaced by its layout from
# the kit, as a cell of its own, so instances stay instances.
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

replaced = 0
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif cell.name.startswith("fakeram"):
        cell.clear()
        empty.append(cell.name)

# The kit ships no layout for the SRAMs, so they stay empty cells and the
# checks treat them as black boxes.
print(f"gds: {replaced} cells from the kit, {len(empty)} left empty: {' '.join(sorted(empty))}")

# ---- Pins ------------------------------------------------------------------
# Pin shapes are copied to the drawn metal, so that the decks count them as
# wire, and their labels to the pin layer, as the kit's cells have them.
copied = 0
for layer in range(1, 10):
    metal_number = 19 if layer == 1 else layer * 10
    pin = layout.find_layer(metal_number, 251)
    label = layout.find_layer(metal_number, 2)
    metal = layout.layer(metal_number, 0)
    if pin is not None:
        for shape in top.shapes(pin).each():
            if not shape.is_text():
                top.shapes(metal).insert(shape)
                copied += 1
    if label is not None:
        pin_layer = layout.layer(metal_number, 251)
        for shape in top.shapes(label).each():
            if shape.is_text():
                top.shapes(pin_layer).insert(shape)
print(f"gds: {copied} pin shapes copied to metal")

# ---- Output ----------------------------------------------------------------
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: wrote {args.out}")
