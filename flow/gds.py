"""Layout stream-out."""

import os

import pya

platform = os.environ["PLATFORM_DIR"]
source = os.environ["GDS_DEF"]
target = os.environ["GDS_OUT"]

# Take the layer map of the platform's technology, with the block's own abstracts
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False

# Fill each cell from the kit's layouts; the register files have none and stay empty cells
config.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")
]
config.macro_resolution_mode = 2

print(f"gds: reading {source}")
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print(f"gds: top cell {top.name}, {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

# Write no dates, so that two builds of one commit give the same stream
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(target, save_options)
print(f"gds: wrote {target}")
