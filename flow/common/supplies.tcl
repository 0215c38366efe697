# ============================================================================
# supplies.tcl : supply pins of cells added since the power grid
# ============================================================================

# The flow adds buffers after the grid is built; the grid's connection
# rules are kept in the database and joined here.
global_connect
