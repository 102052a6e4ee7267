import sys

import klayout.db as db

# a wire and a via on every layer up to M7, and one M8 shape that check_gds_layers must refuse
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("gds_on_m8")
for number in (19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70):
    top.shapes(layout.layer(number, 0)).insert(db.DBox(0, 0, 1.0, 0.072))
top.shapes(layout.layer(80, 0)).insert(db.DBox(0, 0, 2.0, 0.08))
layout.write(sys.argv[1])
