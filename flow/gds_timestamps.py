"""Writes a GDS file again with zero library and structure dates, so that two streams of one DEF are byte-identical.

Run as: python3 flow/gds_timestamps.py GDS
"""

import os
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path + ".tmp", options)
os.replace(path + ".tmp", path)
