import sys

import klayout.db as db

# a copy of a GDS with an M1 and an M6 rectangle in the margin outside the core, which the mask comparison must
# report as changed
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for layer in (19, 60):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(0.5, 0.5, 0.518, 0.7))
layout.write(sys.argv[2])
