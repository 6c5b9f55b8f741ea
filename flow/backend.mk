# ===========================================================================
# backend.mk : clock tree, routing, finish and views of both levels
# ===========================================================================

# Included by the Makefile after its own stages, whose variables, stage
# runner and layout command it uses.

include tools/backend_tools.mk

.PHONY: solver-cts solver-route solver-finish solver-views
.PHONY: plumbago-cts plumbago-route plumbago-finish

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Clock tree
CTS_CLUSTER_SIZE     ?= 8
CTS_MAX_SKEW         ?= 0.15
CTS_MACRO_ADVANCE    ?= 0.6
CTS_CHAIN_CELL       ?= sg13g2_buf_4
CTS_CHAIN_LENGTH     ?= 2
# No buffer or inverter under size 4. At 7.407 ns the tree of sizes 8 and 16
# alone drew 10.6 mW of the solver's 46.3 mW, over the workload goal; with
# size 4 in the list the solver drew 44.7 mW, and its registers' latest
# clock arrival was 2.13 ns inside the partition, within the 2.2 ns share.
# With size 2 in it too, an earlier tree reached 2.22 ns.
CTS_BUFFERS          ?= sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16,sg13g2_inv_4,sg13g2_inv_8,sg13g2_inv_16

# Timing repair after the tree and on global routes
SETUP_MARGIN         ?= 0.3
HOLD_MARGIN          ?= 0.1
HOLD_DELAY_CELLS     ?= sg13g2_dlygate4sd1_1,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd3_1

# Routing. Metal3 keeps a fifth of its tracks for pin access and vias, and
# Metal5 none: at 7.407 ns the solver's global route overflowed by one or two
# horizontal tracks where the coefficient read buses meet the lanes (x 1,430
# to 1,500 um, y 620 to 790 um), with 30% of Metal3 and 10% of Metal5 held
# back, and by one track on three edges with Metal5 whole.
ROUTE_ADJUSTMENTS    ?= Metal2:0.3,Metal3:0.2,Metal4:0.0,Metal5:0.0
ROUTE_ANTENNA_MARGIN ?= 20
ROUTE_UNTIL          ?= detail

# A round of repair on the extracted layout runs when setup or hold slack
# is below this (ns). At 7.407 ns the detailed route lost 0.35 ns against
# the global routes on the solver, where a weak gate was left driving
# 0.1 pF at the end of a lane path, and a margin of zero let that stand.
ROUTE_REPAIR_BELOW   ?= 0.1

# The flat timing reads the top's port paths against the mean clock arrival
# of both levels' registers, which at the fast corner lies about 0.08 ns
# ahead of the top's own mean, since the solver's registers are clocked
# earlier. The top's hold repair therefore aims higher.
TOP_HOLD_MARGIN      ?= 0.25

REPAIR_NAMES := SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS
CTS_NAMES    := CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_BUFFERS CTS_MACRO_ADVANCE CTS_CHAIN_CELL CTS_CHAIN_LENGTH \
	CTS_TOOL_OPTIONS $(REPAIR_NAMES)
ROUTE_NAMES  := ROUTE_ADJUSTMENTS ROUTE_ANTENNA_MARGIN ROUTE_UNTIL ROUTE_REPAIR_BELOW $(REPAIR_NAMES)
CTS_VALUES    = $(foreach name,$(CTS_NAMES),$(name)=$($(name)))
ROUTE_VALUES  = $(foreach name,$(ROUTE_NAMES),$(name)=$($(name)))

# $(call open_layout,ENVIRONMENT,SCRIPT,LOG): OpenROAD, which draws pictures
open_layout = mkdir -p $(dir $(3)) && \
	{ $(1) QT_QPA_PLATFORM=offscreen openroad -exit $(2) > $(3) 2>&1 || \
	{ grep -E 'ERROR|Error|FLOW-ERROR|merge:' $(3) | tail -20; false; }; }

# ---------------------------------------------------------------------------
# Solver partition
# ---------------------------------------------------------------------------

SOLVER_SDC   := constraints/solver_func.sdc
SOLVER_FINAL := $(SOLVER)/final
SOLVER_HANDOFF := $(SOLVER_FINAL)/solver.lef $(SOLVER_FINAL)/solver.v $(SOLVER_FINAL)/solver.sdc \
	$(foreach corner,slow typical fast,$(SOLVER_FINAL)/solver_$(corner).lib $(SOLVER_FINAL)/solver_$(corner).spef)

solver-cts: solver-place
	$(call stage,$(SOLVER)/5_cts.stamp,$(SOLVER)/4_place.stamp flow/cts.tcl $(FLOW_SCRIPTS) $(SOLVER_SDC),\
		$(filter ROUTE_% SPARE_%,$(SOLVER_SETTINGS)) $(CTS_VALUES),$(SOLVER)/5_cts.odb,\
		$(call lay_out,$(SOLVER_ENV) $(CTS_VALUES),flow/cts.tcl,$(SOLVER)/logs/5_cts.log))

solver-route: solver-cts
	$(call stage,$(SOLVER)/6_route.stamp,$(SOLVER)/5_cts.stamp flow/route.tcl $(FLOW_SCRIPTS) $(SOLVER_SDC),\
		$(filter ROUTE_%,$(SOLVER_SETTINGS)) $(ROUTE_VALUES),$(SOLVER)/6_route.odb $(SOLVER)/6_route.def,\
		$(call lay_out,$(SOLVER_ENV) $(ROUTE_VALUES),flow/route.tcl,$(SOLVER)/logs/6_route.log))

solver-finish: solver-route
	$(call stage,$(SOLVER)/7_finish.stamp,$(SOLVER)/6_route.stamp flow/finish.tcl $(FLOW_SCRIPTS),,\
		$(SOLVER_FINAL)/solver.gds $(SOLVER_FINAL)/solver.def $(SOLVER_FINAL)/solver.png,\
		$(call open_layout,$(SOLVER_ENV),flow/finish.tcl,$(SOLVER)/logs/7_finish.log))

# The worst read capture of every SRAM on the routed solver, slow corner,
# with the views' extracted parasitics
.PHONY: solver-read-paths
solver-read-paths: solver-views
	$(call lay_out,$(SOLVER_ENV),flow/read_paths.tcl,$(SOLVER)/logs/read_paths.log)
	cat $(SOLVER)/reports/route_reads.txt

# One session a corner, or the fast view would get the slow clock to output.
solver-views: solver-route
	$(call stage,$(SOLVER)/8_views.stamp,$(SOLVER)/6_route.stamp flow/views.tcl $(FLOW_SCRIPTS) $(SOLVER_SDC),,\
		$(SOLVER_HANDOFF),\
		$(call lay_out,$(SOLVER_ENV) FLOW_CORNER=slow,flow/views.tcl,$(SOLVER)/logs/8_views_slow.log) && \
		$(call lay_out,$(SOLVER_ENV) FLOW_CORNER=typical,flow/views.tcl,$(SOLVER)/logs/8_views_typical.log) && \
		$(call lay_out,$(SOLVER_ENV) FLOW_CORNER=fast,flow/views.tcl,$(SOLVER)/logs/8_views_fast.log))

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

# From the tree on, the top times the partition by the views of its routed
# layout, whose models hold the partition's own insertion delay.
TOP_SDC     := constraints/plumbago_func.sdc
TOP_ROUTED  := $(TOP_ENV) FLOW_BLOCKS=$(SOLVER_FINAL)/solver

plumbago-cts: plumbago-place solver-views
	$(call stage,$(TOP)/5_cts.stamp,$(TOP)/4_place.stamp $(SOLVER)/8_views.stamp flow/cts.tcl $(FLOW_SCRIPTS) $(TOP_SDC),\
		$(filter ROUTE_% SPARE_%,$(TOP_SETTINGS)) $(CTS_VALUES) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN),$(TOP)/5_cts.odb,\
		$(call lay_out,$(TOP_ROUTED) $(CTS_VALUES) HOLD_MARGIN=$(TOP_HOLD_MARGIN),flow/cts.tcl,$(TOP)/logs/5_cts.log))

plumbago-route: plumbago-cts
	$(call stage,$(TOP)/6_route.stamp,$(TOP)/5_cts.stamp flow/route.tcl $(FLOW_SCRIPTS) $(TOP_SDC),\
		$(filter ROUTE_%,$(TOP_SETTINGS)) $(ROUTE_VALUES) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN),$(TOP)/6_route.odb $(TOP)/6_route.def,\
		$(call lay_out,$(TOP_ROUTED) $(ROUTE_VALUES) HOLD_MARGIN=$(TOP_HOLD_MARGIN),flow/route.tcl,$(TOP)/logs/6_route.log))

plumbago-finish: plumbago-route solver-finish
	$(call stage,$(TOP)/7_finish.stamp,$(TOP)/6_route.stamp $(SOLVER)/7_finish.stamp $(SOLVER)/8_views.stamp flow/finish.tcl $(FLOW_SCRIPTS),,\
		$(TOP)/final/plumbago.gds $(TOP)/final/plumbago.def $(TOP)/final/plumbago.png,\
		$(call open_layout,$(TOP_ROUTED),flow/finish.tcl,$(TOP)/logs/7_finish.log))
