# ===========================================================================
# handoff.mk : chip hand-off views of plumbago and their checks
# ===========================================================================

# Included by the Makefile after backend.mk, whose stages and variables it
# uses.

.PHONY: views lef-check liberty-check upf-check

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

VIEWS         := $(BUILD)/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift standby
VIEWS_FILES   := $(VIEWS)/plumbago.gds $(VIEWS)/plumbago.lef $(VIEWS)/plumbago.v $(VIEWS)/plumbago.upf \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/plumbago_$(corner).lib $(VIEWS)/plumbago_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/plumbago_$(mode).sdc)
VIEWS_ENV      = $(TOP_ROUTED) VIEWS_DIR=$(VIEWS) VIEWS_MODES="$(VIEWS_MODES)" VIEWS_SDC_STEM=constraints/plumbago

# The hand-off views of plumbago. One session a corner, or the fast model would get the
# slow clock to output. The merged GDS and the UPF are copied as they stand.
views: plumbago-finish
	$(call stage,$(TOP)/8_views.stamp,$(TOP)/7_finish.stamp $(SOLVER)/8_views.stamp flow/handoff.mk flow/handoff.tcl \
		$(FLOW_SCRIPTS) $(foreach mode,$(VIEWS_MODES),constraints/plumbago_$(mode).sdc) upf/plumbago.upf,,$(VIEWS_FILES),\
		mkdir -p $(VIEWS) && cp $(TOP)/final/plumbago.gds upf/plumbago.upf $(VIEWS)/ && \
		$(foreach corner,$(VIEWS_CORNERS),\
			$(call lay_out,$(VIEWS_ENV) FLOW_CORNER=$(corner),flow/handoff.tcl,$(TOP)/logs/views_$(corner).log) &&) true)

# ---------------------------------------------------------------------------
# Checks of the views
# ---------------------------------------------------------------------------

# BAD=1 runs each check on a spoiled view, which must fail.
setting_of     = $(patsubst $(1)=%,%,$(filter $(1)=%,$(TOP_SETTINGS)))
VIEWS_PYTHON  := $(or $(PYTHON_EXE),python3)

# LEF pins and supply taps against the routed DEF and the merged GDS.
# BAD=1 moves one VDD_SW tap of a copy 1 um east.
lef-check: views
	$(VIEWS_PYTHON) scripts/check_lef.py --lef $(VIEWS)/plumbago.lef --def $(TOP)/final/plumbago.def \
		--gds $(VIEWS)/plumbago.gds --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		--supplies $(call setting_of,FLOW_SUPPLIES) --taps $(call setting_of,GRID_TAPS) \
		$(if $(BAD),--bad $(TOP)/spoiled)

# Port timing of each corner's model against the routed block, each side in
# a session of its own. BAD=1 checks the fast corner against the slow model,
# as a session with both corners loaded would have written it.
LIBERTY_DIR  = $(TOP)/liberty_check$(if $(BAD),/bad)
LIBERTY_ENV  = $(TOP_ROUTED) MODEL_DIR=$(LIBERTY_DIR) VIEWS_DIR=$(VIEWS)
liberty_of   = $(VIEWS)/plumbago_$(if $(and $(BAD),$(filter fast,$(1))),slow,$(1)).lib

liberty-check: views
	@rm -rf $(LIBERTY_DIR)
	@status=0; \
	$(foreach corner,$(VIEWS_CORNERS),\
		$(call lay_out,$(LIBERTY_ENV) FLOW_CORNER=$(corner) MODEL_SIDE=block,flow/model_timing.tcl,$(LIBERTY_DIR)/logs/block_$(corner).log) || status=1; \
		$(call lay_out,$(LIBERTY_ENV) FLOW_CORNER=$(corner) MODEL_SIDE=model MODEL_LIBERTY=$(call liberty_of,$(corner)),\
			flow/model_timing.tcl,$(LIBERTY_DIR)/logs/model_$(corner).log) || status=1;) \
	$(PYTHON) scripts/check_liberty.py --folder $(LIBERTY_DIR) --corners "$(VIEWS_CORNERS)" \
		$(if $(BAD),--spoiled "fast corner against the slow model") || status=1; \
	exit $$status

# Supplies, switched domain and isolation rules of the UPF against the clamps
# at plumbago. BAD=1 turns the clamp value of a copy to 1.
upf-check: views
	$(PYTHON) scripts/check_upf.py --upf $(VIEWS)/plumbago.upf --lef $(VIEWS)/plumbago.lef --rtl rtl/plumbago.sv \
		--netlist $(VIEWS)/plumbago.v --partition-lef $(SOLVER_FINAL)/solver.lef \
		--partition-netlist $(SOLVER_FINAL)/solver.v $(if $(BAD),--bad $(TOP)/spoiled)
