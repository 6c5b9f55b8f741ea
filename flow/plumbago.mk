# ===========================================================================
# plumbago.mk : layout settings of the top level
# ===========================================================================

FLOW_TOP        = plumbago
FLOW_SUPPLIES   = VDD,VDD_SW,VSS
FLOW_SDC        = constraints/plumbago_func.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die of about 1.6:1 and die to core margin
FLOOR_DIE_WIDTH  = 2800.0
FLOOR_DIE_HEIGHT = 1743.0
FLOOR_MARGIN     = 10.0

# Space between the solver partition and the always-on rows
FLOOR_HALO       = 10.0

# Always-on rows between the west core edge and the partition's halo, wide
# enough to keep rows (35 um, over the 30 um that the row cut keeps). The
# edge_ port buffers and the edge_valid gate stand there, between the die's
# edge_ pins and the partition's, so that no edge_ net runs along the
# partition to the south rows and back.
FLOOR_WEST_ROWS  = 35.0

# Signal pins where release 1.3 had them (scripts/pin_table.py wrote the
# table from release 1.3's final DEF)
FLOOR_PINS       = flow/plumbago/pins.tsv

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

GRID_TM2_WIDTH   = 4.0
GRID_TM2_PITCH   = 60.0
GRID_TM1_WIDTH   = 2.2
GRID_TM1_PITCH   = 25.2
GRID_TAPS        = 5
GRID_TAP_WIDTH   = 20.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

ROUTE_LAYERS     = Metal2-Metal5
PLACE_DENSITY    = 0.60
PLACE_SEED       = 1

# Paths up to this slack (ns) are reported by unit and kind as near
PLACE_NEAR       = 0.5

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# No grid of clusters, so no reach and no margin kept from it
SPARE_REACH      = 0
SPARE_MARGIN     = 0

# A cluster lies beside a unit's registers within this distance, and a spare
# flop moves at most this far to a clock sink or leaf (um)
SPARE_BESIDE     = 100

# A cluster beside each unit of the always-on rows, as prefix:count pairs of
# their register names: the AXI slave, the host bridge, the power
# controller, its fault latch and the sample register
SPARE_UNITS      = u_axi.:1,u_bridge.:1,u_power.:1,u_power.fault_:1,u_sample.:1

# Loads at most on a tie cell, and on a reset, scan enable or clock leaf net
# that a spare joins, the kit's fanout limit
SPARE_FANOUT     = 8

# After the tree a spare flop takes a leaf with room this near as it stands
# (um), else it moves up to SPARE_BESIDE to one
SPARE_LEAF       = 40

# Buffer of a spare flop's own leaf where no leaf has room within SPARE_BESIDE
SPARE_LEAF_CELL  = sg13g2_buf_1
