# ===========================================================================
# solver.mk : layout settings of the solver partition
# ===========================================================================

FLOW_TOP        = solver
FLOW_SUPPLIES   = VDD_SW,VSS
FLOW_SDC        = constraints/solver_func.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die to core on every side, and core edge to macro (edge rows and halo)
FLOOR_MARGIN    = 10.0
FLOOR_EDGE      = 20.0

# Heights of the channels between macro rows, and widths of the gaps
FLOOR_SEQUENCER = 150.0
FLOOR_EIGEN     = 250.0
FLOOR_TABLES    = 250.0
FLOOR_BACKS     = 20.0
FLOOR_BAND      = 215.0
FLOOR_MIDDLE    = 360.0
FLOOR_COLUMN    = 250.0
FLOOR_BANK_GAP  = 170.0

# Keep-out around every macro, and the width under which a gap is closed
FLOOR_HALO      = 10.0
FLOOR_NARROW    = 30.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

GRID_TM1_WIDTH  = 2.2
GRID_TM1_PITCH  = 25.2
GRID_M5_WIDTH   = 1.8
GRID_MACRO_M5_PITCH = 20.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

ROUTE_LAYERS    = Metal2-Metal5

# Nets routed once more after the detailed route (comma-separated): the
# spare cluster's tie net that sign-off's extraction read as open
ROUTE_AGAIN     = spare_51_low_1
PLACE_DENSITY   = 0.62
PLACE_SEED      = 1

# Paths up to this slack (ns) are reported by unit and kind as near
PLACE_NEAR      = 0.5

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every standard cell has a cluster of the grid within this reach (um), and
# 0 makes no grid
SPARE_REACH     = 150

# Part of the reach kept for legalization and for the cells that repair and
# the tree add later (um)
SPARE_MARGIN    = 15

# A cluster lies beside a unit's registers within this distance, and a spare
# flop moves at most this far to a clock sink or leaf (um)
SPARE_BESIDE    = 100

# More clusters beside the units where register-level fixes are likeliest,
# as prefix:count pairs of their register names: two beside the bank
# controller, one beside the sequencer's descriptor registers and one beside
# the state hub
SPARE_UNITS     = u_bank.:2,u_seq.desc_:1,u_array.u_hub.:1

# Loads at most on a tie cell, and on a reset, scan enable or clock leaf net
# that a spare joins, the kit's fanout limit
SPARE_FANOUT    = 8

# After the tree a spare flop takes a leaf with room this near as it stands
# (um), else it moves up to SPARE_BESIDE to one
SPARE_LEAF      = 40

# Buffer of a spare flop's own leaf where no leaf has room within SPARE_BESIDE
SPARE_LEAF_CELL = sg13g2_buf_1
