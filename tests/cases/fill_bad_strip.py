import sys

import klayout.db as db

source, target, number = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = db.Layout()
layout.read(source)
index = layout.find_layer(number, 22)
if index is None:
    sys.exit(f"fill_bad_strip: {source} has no fill on layer {number}")
layout.clear_layer(index)
layout.write(target)
print(f"fill_bad_strip: {target} without the fill of layer {number}")
