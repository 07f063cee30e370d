"""Draws a bad input for flow/check_antennas_gds.py: a 256x32 SRAM with a 100 um Metal2 strip on A_ADDR[5].

Run as: $PYTHON_EXE flow/antenna_bad_gds.py OUTPUT.gds

The strip gives the address gates inside the memory a cumulative ratio of about 314 from Metal2 up.
"""

import os
import sys

import klayout.db as db

sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds")
layout = db.Layout()
layout.read(sram)
memory = layout.top_cell()
top = layout.create_cell("antenna_bad")
top.insert(db.CellInstArray(memory.cell_index(), db.Trans(0, 20000)))

# A_ADDR[5] is a Metal2 pin at x 213.7 um on the memory's lower edge
metal2 = layout.layer(10, 0)
left = int(213.7 * 1000)
top.shapes(metal2).insert(db.Box(left, 20000 - 100000 + 260, left + 1000, 20000 + 260))
layout.write(sys.argv[1])
