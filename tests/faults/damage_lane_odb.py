#!/usr/bin/env python3
# ============================================================================
# damage_lane_odb.py : writes a lane database that breaks its floorplan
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

# Turn the first SRAM so that its pins leave their channel.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    print("FAIL: no macro to damage")
    sys.exit(1)
macros[0].setPlacementStatus("PLACED")
macros[0].setOrient("R180")

odb.write_db(database, target)
print(f"damaged {macros[0].getName()} into {target}")
