#!/usr/bin/env python3
# ============================================================================
# damage_top_odb.py : writes a top database with a widened lane channel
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

# Move u_lane1 10 um east, so that its west channel widens past 12 um.
lane = block.findInst("u_lane1")
if lane is None:
    print("FAIL: no u_lane1 to damage")
    sys.exit(1)
x, y = lane.getLocation()
lane.setPlacementStatus("PLACED")
lane.setLocation(x + 10 * block.getDbUnitsPerMicron(), y)

odb.write_db(database, target)
print(f"moved u_lane1 10 um east into {target}")
