#!/usr/bin/env python3
# ============================================================================
# damage_cells.py : writes a lane database over the hold and SLVT limits
# ============================================================================

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-python", __file__, *sys.argv[1:]])

source, target = sys.argv[1:3]

database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()

# every RVT cell to its SLVT twin
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_R"):
        twin = database.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1

# a thousand more hold buffers, unplaced
buffer = database.findMaster("BUFx24_ASAP7_75t_R")
if buffer is None or not swapped:
    print("FAIL: nothing to damage")
    sys.exit(1)
for index in range(1000):
    odb.dbInst_create(block, buffer, f"hold{900000 + index}")

odb.write_db(database, target)
print(f"{swapped} cells to SLVT and 1000 BUFx24 hold buffers added in {target}")
