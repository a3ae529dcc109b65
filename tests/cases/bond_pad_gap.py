import argparse
import os

import klayout.db as db

# One input pad with its bond pad below its pin edge, as the floorplan
# places them, moved apart by GAP um (0 abuts them).
parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--gap", type=float, default=0.0)
options = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "gds")
layout = db.Layout()
layout.read(os.path.join(platform, "sg13g2_io.gds"))
layout.read(os.path.join(platform, "bondpad_70x70.gds"))
top = layout.create_cell("bond_pad_case")
pad = layout.cell("sg13g2_IOPadIn")
bond = layout.cell("bondpad_70x70")
top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(0.0, 0.0)))
top.insert(db.DCellInstArray(bond.cell_index(), db.DTrans(5.0, -70.0 - options.gap)))
layout.write(options.output)
print(f"bond pad case: gap {options.gap} um in {options.output}")
