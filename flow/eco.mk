# ===========================================================================
# eco.mk : release 1.3, the saturation flags as an ECO on release 1.2
# ===========================================================================

# Included by the Makefile after backend.mk and handoff.mk, whose stages,
# variables and stage runner it uses. Release 1.2's RTL, scripts and sign-off
# configurations stay as they are, and the targets above still build its
# databases. The change stands as patches in eco/, applied in name order to a
# copy of the tree; the copy's RTL is synthesized as the new reference, and
# the ECO stages edit release 1.2's routed solver.

.PHONY: eco-tree eco-synth eco-cones eco-dry-run

ECO          := $(BUILD)/eco
ECO_TREE     := $(ECO)/tree
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
# The parts of the tree that the patches may change, or that the copy's
# design files name
ECO_COPIED   := rtl tb tests/cases model designs design.json
ECO_SOURCES  := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)

# The copy's design files name the copy's files, from the project's root,
# so that the sign-off command and synthesis read them from here.
eco-tree:
	$(call stage,$(ECO)/tree.stamp,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_tree.py,,\
		$(ECO_TREE)/designs/solver.json $(ECO_TREE)/design.json,\
		$(PYTHON) scripts/eco_tree.py --tree $(ECO_TREE) --copy "$(ECO_COPIED)" $(ECO_PATCHES))

# Synthesis of the copy with the same script and settings as release 1.2's
ECO_SYNTH         := $(ECO)/synth
ECO_SOLVER_FILES   = $(shell $(PYTHON) scripts/design_files.py $(ECO_TREE)/designs/solver.json files)
ECO_REFERENCE     := $(ECO_SYNTH)/solver.v

# Only the copy's solver RTL counts, so a change of the testbench patches
# leaves the reference and the layout as they are.
eco-synth: eco-tree
	$(call stage,$(ECO_SYNTH)/stamp,$(ECO_SOLVER_FILES) constraints/solver_func.sdc tools/synth.tcl,,$(ECO_REFERENCE),\
		$(call synthesize,solver,$(ECO_SOLVER_FILES),constraints/solver_func.sdc,,,$(ECO_SYNTH)))

# ---------------------------------------------------------------------------
# Dry run
# ---------------------------------------------------------------------------

# Cells in the fan-in cone of every new or changed register, and the
# sign-off's equivalence of release 1.2's final solver netlist with the new
# reference: every point but the new logic must be decided.
ECO_PATCH_DIR := $(ECO)/patch
ECO_LIBERTY   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Release 1.2's final netlist comes from its views stage, its DEF from finish.
eco-cones: eco-synth solver-finish solver-views
	$(call stage,$(ECO_PATCH_DIR)/stamp,$(ECO_SYNTH)/stamp $(SOLVER)/7_finish.stamp $(SOLVER)/8_views.stamp \
		scripts/eco_patch.py scripts/netlist.py,,\
		$(ECO_PATCH_DIR)/solver_patch.tcl $(ECO_PATCH_DIR)/cones.rpt,\
		mkdir -p $(ECO_PATCH_DIR) && $(PYTHON) scripts/eco_patch.py --reference $(ECO_REFERENCE) \
			--layout $(SOLVER_FINAL)/solver.v --def $(SOLVER_FINAL)/solver.def $(addprefix --liberty ,$(ECO_LIBERTY)) \
			--report $(ECO_PATCH_DIR)/cones.rpt --tcl $(ECO_PATCH_DIR)/solver_patch.tcl)

# The check fails on the new registers and the changed read data bits, which
# is the expected outcome: the folder's points.txt must list nothing else.
eco-dry-run: eco-cones
	-signoff run signoff/solver-eco.toml --only equiv -D eco_def=$(SOLVER_FINAL)/solver.def --out $(ECO)/dry_run
	$(PYTHON) scripts/eco_points.py --points $(ECO)/dry_run/equiv/points.txt --cones $(ECO_PATCH_DIR)/cones.rpt

# ---------------------------------------------------------------------------
# ECO stages of the solver
# ---------------------------------------------------------------------------

.PHONY: eco-parasitics eco-solver-route eco-solver-finish eco-solver-views eco-plumbago-finish eco-layout

# The start layout's parasitics as the sign-off extracts them
ECO_PARASITICS := $(ECO)/start_parasitics

eco-parasitics: solver-finish
	$(call stage,$(ECO_PARASITICS)/stamp,$(SOLVER)/7_finish.stamp signoff/solver.toml,,\
		$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef,\
		signoff run signoff/solver.toml --only parasitics --out $(ECO_PARASITICS) > $(ECO)/start_parasitics.log 2>&1; \
		test -s $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef -a -s $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef)

ECO_SOLVER     := $(ECO)/solver
ECO_SOLVER_ENV  = $(SOLVER_ENV) FLOW_BUILD=$(ECO_SOLVER) ECO_START=$(SOLVER) \
	ECO_PATCH=$(ECO_PATCH_DIR)/solver_patch.tcl ECO_PARASITICS=$(ECO_PARASITICS)/parasitics $(ROUTE_VALUES)

eco-solver-route: eco-cones eco-parasitics solver-route
	$(call stage,$(ECO_SOLVER)/6_route.stamp,$(ECO_PATCH_DIR)/stamp $(ECO_PARASITICS)/stamp $(SOLVER)/6_route.stamp \
		flow/eco_solver.tcl $(FLOW_SCRIPTS) $(SOLVER_SDC),$(filter ROUTE_%,$(SOLVER_SETTINGS)) $(ROUTE_VALUES),\
		$(ECO_SOLVER)/6_route.odb $(ECO_SOLVER)/6_route.def $(ECO_SOLVER)/6_route.v,\
		$(call lay_out,$(ECO_SOLVER_ENV),flow/eco_solver.tcl,$(ECO_SOLVER)/logs/eco.log))

eco-solver-finish: eco-solver-route
	$(call stage,$(ECO_SOLVER)/7_finish.stamp,$(ECO_SOLVER)/6_route.stamp flow/finish.tcl $(FLOW_SCRIPTS),,\
		$(ECO_SOLVER)/final/solver.gds $(ECO_SOLVER)/final/solver.def $(ECO_SOLVER)/final/solver.png,\
		$(call open_layout,$(ECO_SOLVER_ENV),flow/finish.tcl,$(ECO_SOLVER)/logs/7_finish.log))

eco-solver-views: eco-solver-route
	$(call stage,$(ECO_SOLVER)/8_views.stamp,$(ECO_SOLVER)/6_route.stamp flow/views.tcl $(FLOW_SCRIPTS) $(SOLVER_SDC),,\
		$(subst $(SOLVER),$(ECO_SOLVER),$(SOLVER_HANDOFF)),\
		$(call lay_out,$(ECO_SOLVER_ENV) FLOW_CORNER=slow,flow/views.tcl,$(ECO_SOLVER)/logs/8_views_slow.log) && \
		$(call lay_out,$(ECO_SOLVER_ENV) FLOW_CORNER=typical,flow/views.tcl,$(ECO_SOLVER)/logs/8_views_typical.log) && \
		$(call lay_out,$(ECO_SOLVER_ENV) FLOW_CORNER=fast,flow/views.tcl,$(ECO_SOLVER)/logs/8_views_fast.log))

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

# plumbago's routed database is release 1.2's. The top takes the solver's
# new views and GDS, and only its GDS is merged again.
ECO_TOP        := $(ECO)/plumbago
ECO_TOP_ROUTED  = $(TOP_ENV) FLOW_BUILD=$(ECO_TOP) FLOW_BLOCKS=$(ECO_SOLVER)/final/solver
ECO_TOP_START  := $(foreach suffix,odb def v,$(TOP)/6_route.$(suffix)) $(foreach corner,slow fast,$(TOP)/6_route_$(corner).spef)

eco-plumbago-finish: eco-solver-finish eco-solver-views plumbago-finish
	$(call stage,$(ECO_TOP)/7_finish.stamp,$(TOP)/6_route.stamp $(ECO_SOLVER)/7_finish.stamp $(ECO_SOLVER)/8_views.stamp \
		flow/finish.tcl $(FLOW_SCRIPTS),,$(ECO_TOP)/final/plumbago.gds $(ECO_TOP)/final/plumbago.def $(ECO_TOP)/final/plumbago.png,\
		mkdir -p $(ECO_TOP) && cp $(ECO_TOP_START) $(ECO_TOP)/ && \
		$(call open_layout,$(ECO_TOP_ROUTED),flow/finish.tcl,$(ECO_TOP)/logs/7_finish.log))

eco-layout: eco-solver-finish eco-solver-views eco-plumbago-finish eco-picture

# The ECO's routed solver with the cells that it added marked. The start is
# named through SOLVER, since the checks below pass SOLVER_FINAL to sub-makes.
.PHONY: eco-picture
eco-picture: eco-solver-finish
	$(VIEWS_PYTHON) scripts/eco_picture.py --eco-def $(ECO_SOLVER)/final/solver.def \
		--start-def $(SOLVER)/final/solver.def --png $(ECO_SOLVER)/final/solver_eco.png

# Release 1.3's hand-off views, from the ECO's layouts
ECO_VIEWS      := $(ECO)/views
ECO_VIEWS_FILES := $(subst $(VIEWS),$(ECO_VIEWS),$(VIEWS_FILES))
ECO_VIEWS_ENV   = $(ECO_TOP_ROUTED) VIEWS_DIR=$(ECO_VIEWS) VIEWS_MODES="$(VIEWS_MODES)" VIEWS_SDC_STEM=constraints/plumbago

.PHONY: views eco-views
views: eco-views

eco-views: eco-plumbago-finish
	$(call stage,$(ECO_TOP)/8_views.stamp,$(ECO_TOP)/7_finish.stamp $(ECO_SOLVER)/8_views.stamp flow/handoff.mk flow/handoff.tcl \
		$(FLOW_SCRIPTS) $(foreach mode,$(VIEWS_MODES),constraints/plumbago_$(mode).sdc) upf/plumbago.upf,,$(ECO_VIEWS_FILES),\
		mkdir -p $(ECO_VIEWS) && cp $(ECO_TOP)/final/plumbago.gds upf/plumbago.upf $(ECO_VIEWS)/ && \
		$(foreach corner,$(VIEWS_CORNERS),\
			$(call lay_out,$(ECO_VIEWS_ENV) FLOW_CORNER=$(corner),flow/handoff.tcl,$(ECO_TOP)/logs/views_$(corner).log) &&) true)

# ---------------------------------------------------------------------------
# Sign-off of release 1.3
# ---------------------------------------------------------------------------

.PHONY: eco-config eco-config-check signoff-eco-solver signoff-eco-plumbago eco-bist-power eco-checks

# The ECO's sign-off configurations are written from the base ones.
eco-config:
	$(PYTHON) scripts/eco_config.py

eco-config-check:
	$(PYTHON) scripts/eco_config.py --check

signoff-eco-solver:
	signoff run $(SIGNOFF_FLAGS) signoff/solver-eco.toml

signoff-eco-plumbago:
	signoff run $(SIGNOFF_FLAGS) signoff/plumbago-eco.toml

eco-bist-power:
	signoff run signoff/solver-eco-bist.toml --only power --out $(ECO)/solver-bist

# The project's own checks on the ECO's layouts and the patched RTL. The top
# level's routed netlist and parasitics are release 1.2's.
ECO_FINAL_NETLISTS := $(ECO)/final_netlists.f
ECO_RTL_LIST       := $(ECO)/rtl.f

ECO_CHECKS := eco-flat-timing eco-ir-sum eco-scan-sim eco-chain-check eco-solver-check eco-xprop \
	eco-isolation-netlist eco-bist-netlist eco-lef-check eco-liberty-check eco-upf-check budget-check eco-proof eco-top-unchanged
.PHONY: $(ECO_CHECKS)

eco-checks:
	@status=0; \
	for target in $(ECO_CHECKS); do \
		$(MAKE) $$target || status=1; \
	done; \
	exit $$status

eco-flat-timing:
	$(MAKE) flat-timing SOLVER_FINAL=$(ECO_SOLVER)/final FLAT_DIR=$(ECO)/flat$(if $(BAD),/bad)

eco-ir-sum:
	$(MAKE) ir-sum IR_SOLVER=$(BUILD)/signoff/solver-eco IR_PLUMBAGO=$(BUILD)/signoff/plumbago-eco IR_BIST=$(ECO)/solver-bist

eco-scan-sim:
	tests/scan/run.sh --solver $(ECO_SOLVER)/6_route.v --top $(TOP)/6_route.v $(if $(BAD),--bad)

eco-chain-check:
	$(PYTHON) scripts/check_floorplan.py --level plumbago --def $(ECO_TOP)/final/plumbago.def --settings flow/plumbago.mk \
		--solver-def $(ECO_SOLVER)/6_route.def --lef $(ECO_SOLVER)/final/solver.lef

eco-solver-check:
	$(PYTHON) scripts/check_floorplan.py --level solver --def $(ECO_SOLVER)/6_route.def --settings flow/solver.mk

$(ECO_RTL_LIST): $(ECO)/tree.stamp
	$(PYTHON) scripts/design_files.py $(ECO_TREE)/design.json files | tr ' ' '\n' > $@

eco-xprop: eco-tree $(ECO_RTL_LIST)
	tests/xprop/run.sh --rtl $(ECO_RTL_LIST)

$(ECO_FINAL_NETLISTS): $(ECO_SOLVER)/7_finish.stamp
	printf '%s\n' $(TOP)/6_route.v $(ECO_SOLVER)/final/solver.v > $@

eco-isolation-netlist: $(ECO_FINAL_NETLISTS)
	tests/isolation/run.sh --netlist $(ECO_FINAL_NETLISTS)

eco-bist-netlist: $(ECO_FINAL_NETLISTS)
	tests/bist_netlist/run.sh --netlist $(ECO_FINAL_NETLISTS)

# The checks of the views take the ECO's solver and top-level views in place
# of release 1.2's, whose stages are current by then.
eco-lef-check: eco-views
	$(MAKE) lef-check VIEWS=$(ECO_VIEWS) SOLVER_FINAL=$(ECO_SOLVER)/final

eco-liberty-check: eco-views
	$(MAKE) liberty-check VIEWS=$(ECO_VIEWS) SOLVER_FINAL=$(ECO_SOLVER)/final LIBERTY_DIR=$(ECO_TOP)/liberty_check$(if $(BAD),/bad)

eco-upf-check: eco-views
	$(MAKE) upf-check VIEWS=$(ECO_VIEWS) SOLVER_FINAL=$(ECO_SOLVER)/final

# Release 1.3: release 1.2's levels, the ECO, the sign-off command on the
# ECO's configuration of each level and every own check on the ECO's
# layouts. Every step runs even after a failure, and the target fails at the
# end if any of them failed.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) eco-config-check eco-dry-run || status=1; \
	$(MAKE) eco-layout eco-views || status=1; \
	$(MAKE) signoff-eco-solver || status=1; \
	$(MAKE) signoff-eco-plumbago || status=1; \
	$(MAKE) eco-bist-power || status=1; \
	$(MAKE) eco-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "SIGN-OFF RUN: FAILURES ABOVE"; exit 1; fi; \
	echo "SIGN-OFF RUN: ALL PASSED"

# ---------------------------------------------------------------------------
# Continuous integration of the ECO
# ---------------------------------------------------------------------------

.PHONY: eco-ci eco-function eco-locked-bench eco-early eco-bench-test

# The patched testbench at both levels on the patched copy, with coverage and
# mutants at the top, as release 1.2's function target does
eco-function: eco-tree
	signoff run signoff/solver-eco.toml --only lock,design,bench --out $(BUILD)/ci/solver_eco_function
	signoff run signoff/plumbago-eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/plumbago_eco_function

# The locked testbench, unchanged, on a copy patched with the RTL change alone
ECO_LOCKED_TREE := $(ECO)/locked_tree
ECO_RTL_PATCHES := $(sort $(wildcard eco/*_rtl.patch))

eco-locked-bench:
	$(PYTHON) scripts/eco_tree.py --tree $(ECO_LOCKED_TREE) --copy "$(ECO_COPIED)" $(ECO_RTL_PATCHES)
	signoff run signoff/plumbago-eco.toml --only lock,design,bench -D eco_tree=$(ECO_LOCKED_TREE) --out $(BUILD)/ci/plumbago_eco_locked_bench

# Constraints and taps of the ECO's reference netlist before layout
eco-early: eco-synth
	signoff run signoff/solver-eco.toml --early $(ECO_REFERENCE) --out $(BUILD)/ci/solver_eco_early

eco-ci: eco-config-check eco-function eco-locked-bench eco-bench-test eco-early

# The patched testbench must fail on a copy whose flags set one cycle late
# (tests/eco holds the other wrong variants).
ECO_BAD_TREE := $(ECO)/bad_tree

eco-bench-test:
	$(PYTHON) scripts/eco_tree.py --tree $(ECO_BAD_TREE) --copy "$(ECO_COPIED)" $(ECO_PATCHES) tests/eco/sat_late.patch
	! signoff run signoff/plumbago-eco.toml --only bench -D eco_tree=$(ECO_BAD_TREE) --out $(BUILD)/ci/plumbago_eco_bad_bench

# Release 1.3's final solver netlist against release 1.2's, with the six
# flags' values cut free and driven alike into both; every other point and
# the read data must be proven equal. The second job compares the flags as
# they are, and must differ.
.PHONY: eco-proof
eco-proof: eco-solver-finish eco-solver-views solver-views
	$(call prove_eco,$(SOLVER)/final/solver.v,$(ECO_SOLVER)/final/solver.v,$(ECO)/proof/free,--flags free --budget 1500)
	$(call prove_eco,$(SOLVER)/final/solver.v,$(ECO_SOLVER)/final/solver.v,$(ECO)/proof/control,--flags kept --expect different --budget 1500)

# plumbago's layout of release 1.3 is release 1.2's: its final DEF and routed
# netlist must equal release 1.2's byte for byte. This is why the top
# level's ECO configuration takes no [frozen] table. BAD=1 compares with a
# copy whose first placed component moved.
.PHONY: eco-top-unchanged
eco-top-unchanged: eco-plumbago-finish
	@mkdir -p $(ECO)/spoiled
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( \11000 /' $(ECO_TOP)/final/plumbago.def > $(ECO)/spoiled/plumbago.def
	cmp $(TOP)/final/plumbago.def $(if $(BAD),$(ECO)/spoiled/plumbago.def,$(ECO_TOP)/final/plumbago.def)
	cmp $(TOP)/6_route.v $(ECO_TOP)/6_route.v
	@echo "eco-top-unchanged: plumbago's final DEF and routed netlist equal release 1.2's"
