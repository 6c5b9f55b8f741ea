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
PLACE_DENSITY   = 0.62
PLACE_SEED      = 1

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A grid of clusters over the rows that hold logic, so that every standard
# cell has one within SPARE_REACH; SPARE_MARGIN of it is kept for
# legalization and the cells that repair and the tree add later. Beside the
# units where register-level fixes are likeliest, more clusters: two beside
# the bank controller's registers, one beside the sequencer's descriptor
# registers and one beside the state hub's (name prefixes of their
# registers, with counts). Tie cells carry SPARE_FANOUT loads at most, the
# kit's fanout limit. After the tree each spare flop claims a slot on a
# leaf of its free clock within SPARE_LEAF, moves up to SPARE_BESIDE to one,
# or gets a leaf buffer of type SPARE_LEAF_CELL (flow/spares.tcl).
SPARE_REACH     = 150
SPARE_MARGIN    = 15
SPARE_BESIDE    = 100
SPARE_UNITS     = u_bank.:2,u_seq.desc_:1,u_array.u_hub.:1
SPARE_FANOUT    = 8
SPARE_LEAF      = 40
SPARE_LEAF_CELL = sg13g2_buf_1
