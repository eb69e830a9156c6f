# Fault case of the strict antenna check: one 256x16 SRAM from the kit with a bare Metal2 wire of
# 0.26 x 250 um run down from its A_ADDR[7] pin (the pin rectangle of the SRAM's LEF), and no diode.
# Its ratio on Metal2 is the SRAM's own 62.7 plus 65 um2 over the pin's 0.20 um2 of gate, about 390,
# against the kit's 200, so the check must fail on it. Written at run time to the path given.
#   $PYTHON_EXE tests/cases/antenna_long_sram_wire.py OUT.gds
import os
import sys

import klayout.db as db

name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", name + ".gds"))
sram = layout.cell(name)
if sram is None:
    sys.exit("antenna case: no cell " + name + " in the kit's GDS")
top = layout.create_cell("antenna_case")
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(0, 0)))
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(db.DBox(103.38, -250.0, 103.64, 0.26))
layout.write(sys.argv[1])
