# deliberate test bug: one standard cell instance moved right by one placement site in a copy of the GDS
# ====================================================================
# move_cell.py : GDS copy with one cell moved by one site
# ====================================================================

import argparse
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.48

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--cell", default="sg13g2_nand2_1", help="master of the instance to move")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.source)
top = layout.cell(options.top)
if top is None:
    sys.exit(f"no cell {options.top} in {options.source}")
master = layout.cell(options.cell)
if master is None:
    sys.exit(f"no cell {options.cell} in {options.source}")

# Lowest, then leftmost, instance of the master in the top cell
instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
if not instances:
    sys.exit(f"{options.top} has no instance of {options.cell}")
instance = min(instances, key=lambda item: (item.dtrans.disp.y, item.dtrans.disp.x))

before = instance.dtrans.disp
instance.transform(db.DTrans(SITE_WIDTH_UM, 0.0))
layout.write(options.target)
print(f"{options.cell} at ({before.x:.3f}, {before.y:.3f}) um moved to"
      f" ({instance.dtrans.disp.x:.3f}, {instance.dtrans.disp.y:.3f}) um in {options.target}")
