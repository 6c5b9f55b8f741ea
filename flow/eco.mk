# ===========================================================================
# eco.mk : release 1.5, halt on saturation as a metal-only ECO
# ===========================================================================

# Included by the Makefile after backend.mk and handoff.mk, whose stages,
# variables and stage runner it uses. Release 1.4's RTL, scripts and sign-off
# configurations stay as they are, and the targets above still build its
# databases. The change stands as patches in eco/, applied in name order to
# a copy of the tree. The copy's RTL is synthesized as the new reference, and
# the ECO stage rewires spare cells of release 1.4's routed solver by metal.

.PHONY: eco-tree eco-synth

ECO          := $(BUILD)/eco
ECO_TREE     := $(ECO)/tree
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
# The parts of the tree that the patches may change, or that the copy's
# design files name
ECO_COPIED   := rtl tb tests/cases model designs design.json
ECO_SOURCES  := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)

# The copy's design files name the copy's files from the project's root, so
# that synthesis and the sign-off command read them where they stand.
eco-tree:
	$(call stage,$(ECO)/tree.stamp,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_tree.py,,\
		$(ECO_TREE)/designs/solver.json $(ECO_TREE)/design.json,\
		$(PYTHON) scripts/eco_tree.py --tree $(ECO_TREE) --copy "$(ECO_COPIED)" $(ECO_PATCHES))

# Synthesis of the copy with release 1.4's script and settings. Only the
# copy's solver RTL counts, so a change of the testbench patch leaves the
# reference and the layout as they are.
ECO_SYNTH         := $(ECO)/synth
ECO_SOLVER_FILES   = $(shell $(PYTHON) scripts/design_files.py $(ECO_TREE)/designs/solver.json files)
ECO_REFERENCE     := $(ECO_SYNTH)/solver.v

eco-synth: eco-tree
	$(call stage,$(ECO_SYNTH)/stamp,$(ECO_SOLVER_FILES) constraints/solver_func.sdc tools/synth.tcl,,$(ECO_REFERENCE),\
		$(call synthesize,solver,$(ECO_SOLVER_FILES),constraints/solver_func.sdc,,,$(ECO_SYNTH)))

# ---------------------------------------------------------------------------
# Function of the change
# ---------------------------------------------------------------------------

.PHONY: eco-ci eco-function eco-locked-bench eco-bench-test eco-early

# The patched testbench at both levels on the patched copy, with coverage
# and mutants at the top, as the function target does for release 1.4
eco-function: eco-tree
	signoff run signoff/solver-eco.toml --only lock,design,bench --out $(BUILD)/ci/solver_eco_function
	signoff run signoff/plumbago-eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/plumbago_eco_function

# The locked testbench, unchanged, on a copy patched with the RTL change alone
ECO_LOCKED_TREE := $(ECO)/locked_tree
ECO_RTL_PATCHES := $(sort $(wildcard eco/*_rtl.patch))

eco-locked-bench:
	$(PYTHON) scripts/eco_tree.py --tree $(ECO_LOCKED_TREE) --copy "$(ECO_COPIED)" $(ECO_RTL_PATCHES)
	signoff run signoff/plumbago-eco.toml --only lock,design,bench -D eco_tree=$(ECO_LOCKED_TREE) \
		--out $(BUILD)/ci/plumbago_eco_locked_bench

# Each wrong variant in tests/eco applies after the patches, and a run of the
# patched testbench must fail on every one; a variant that stops the build
# before any run counts as a miss.
ECO_VARIANTS := $(sort $(wildcard tests/eco/*.patch))

eco-bench-test:
	@status=0; \
	for variant in $(ECO_VARIANTS); do \
		name=$$(basename $$variant .patch); \
		$(PYTHON) scripts/eco_tree.py --tree $(ECO)/bad/$$name --copy "$(ECO_COPIED)" $(ECO_PATCHES) $$variant || { status=1; continue; }; \
		if signoff run signoff/plumbago-eco.toml --only bench -D eco_tree=$(ECO)/bad/$$name \
			--out $(BUILD)/ci/eco_bad/$$name > $(ECO)/bad/$$name.log 2>&1; then \
			echo "eco-bench-test: $$name passed the testbench, which must fail it"; status=1; \
		elif grep -q "fail run/test=" $(ECO)/bad/$$name.log; then \
			echo "eco-bench-test: $$name fails the testbench, as it must: $$(grep -m1 -o 'fail run/test=[^:]*' $(ECO)/bad/$$name.log)"; \
		else echo "eco-bench-test: $$name stopped before any run failed (see $(ECO)/bad/$$name.log)"; status=1; fi; \
	done; \
	exit $$status

# Constraints and taps of the ECO's reference netlist before layout
eco-early: eco-synth
	signoff run signoff/solver-eco.toml --early $(ECO_REFERENCE) --out $(BUILD)/ci/solver_eco_early

# Continuous integration runs one wrong variant, the halt that reads
# HALT_SAT's old value (finding M1); make signoff runs them all.
eco-ci: eco-config-check eco-function eco-locked-bench
	$(MAKE) eco-bench-test ECO_VARIANTS=tests/eco/halt_oldvalue.patch

# ---------------------------------------------------------------------------
# Sign-off configurations
# ---------------------------------------------------------------------------

.PHONY: eco-config eco-config-check

# Written from the base configurations and the spare choice of the dry run
eco-config:
	$(PYTHON) scripts/eco_config.py

eco-config-check:
	$(PYTHON) scripts/eco_config.py --check

# ---------------------------------------------------------------------------
# Dry run: the patch against the new reference
# ---------------------------------------------------------------------------

.PHONY: eco-choose eco-patch eco-dry-run

# Release 1.4's final netlist comes from its views stage, its DEF from finish.
ECO_DRY       := $(ECO)/dry_run
ECO_PATCH_DIR := $(ECO)/patch
ECO_CHOICE    := flow/solver/eco_spares.tsv
ECO_LIBERTY   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The spare flop, its clock leaf and its chain link, chosen again from release
# 1.4's routed solver; the committed choice must equal what the script gives.
eco-choose: solver-finish
	@mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) scripts/eco_choose.py --def $(SOLVER_FINAL)/solver.def --settings flow/solver.mk \
		--near 'u_bank.run_q$$_DFFE_PN0P_' --clusters $(SOLVER)/reports/spares.txt --prefer u_bank. \
		--out $(ECO_PATCH_DIR)/eco_spares.tsv
	diff $(ECO_CHOICE) $(ECO_PATCH_DIR)/eco_spares.tsv

# The patch on release 1.4's routed netlist, proved against the new reference
eco-patch: eco-synth solver-finish solver-views
	$(call stage,$(ECO_PATCH_DIR)/stamp,$(ECO_SYNTH)/stamp $(SOLVER)/7_finish.stamp $(SOLVER)/8_views.stamp \
		flow/solver/eco_patch.tsv $(ECO_CHOICE) scripts/eco_patch.py scripts/netlist.py,,\
		$(ECO_PATCH_DIR)/edits.tcl $(ECO_PATCH_DIR)/patch.rpt $(ECO_PATCH_DIR)/spares_used.txt,\
		mkdir -p $(ECO_PATCH_DIR) && $(PYTHON) scripts/eco_patch.py --reference $(ECO_REFERENCE) \
			--layout $(SOLVER_FINAL)/solver.v --patch flow/solver/eco_patch.tsv --choice $(ECO_CHOICE) \
			$(addprefix --liberty ,$(ECO_LIBERTY)) --report $(ECO_PATCH_DIR)/patch.rpt --tcl $(ECO_PATCH_DIR)/edits.tcl \
			--used $(ECO_PATCH_DIR)/spares_used.txt)

# The sign-off's equivalence of release 1.4's final netlist with the new
# reference fails on the registers that the change adds or changes, which is
# the expected outcome: its points must be those and nothing else.
eco-dry-run: eco-synth solver-finish
	-signoff run signoff/solver-eco.toml --only equiv -D eco_def=$(SOLVER_FINAL)/solver.def --out $(ECO_DRY)
	$(PYTHON) scripts/eco_points.py --points $(ECO_DRY)/equiv/points.txt --new u_bank.halt_sat_q \
		--changed u_bank.run_q --changed 'u_bank.host_rdata[4]'

# ---------------------------------------------------------------------------
# Metal-only ECO of the solver
# ---------------------------------------------------------------------------

.PHONY: eco-solver-route eco-solver-finish eco-solver-views eco-plumbago-finish eco-layout eco-audit eco-audit-test

ECO_SOLVER  := $(ECO)/solver
ECO_EDITS   := $(ECO_PATCH_DIR)/edits.tcl
ECO_ROUTE_ENV = $(SOLVER_ENV) FLOW_BUILD=$(ECO_SOLVER) ECO_SCRATCH=$(ECO_SOLVER)/scratch.def \
	ECO_ROUTED=$(ECO_SOLVER)/scratch_routed.def ECO_FINAL=$(ECO_SOLVER)/spliced.def \
	ECO_USED=$(ECO_SOLVER)/spares_used.txt

# A copy of the start in which every other net is held, the router's session
# on it, the final DEF spliced from the start and the new wires, and the
# layout database, netlist and timing of that DEF
eco-solver-route: eco-patch solver-route
	$(call stage,$(ECO_SOLVER)/6_route.stamp,$(ECO_PATCH_DIR)/stamp $(SOLVER)/6_route.stamp flow/eco_route.tcl \
		flow/eco_solver.tcl scripts/eco_route.py scripts/def_wiring.py $(FLOW_SCRIPTS) $(SOLVER_SDC),,\
		$(ECO_SOLVER)/6_route.odb $(ECO_SOLVER)/6_route.def $(ECO_SOLVER)/6_route.v,\
		mkdir -p $(ECO_SOLVER)/logs && \
		$(PYTHON) scripts/eco_route.py scratch --def $(SOLVER)/6_route.def --edits $(ECO_EDITS) \
			--scratch $(ECO_SOLVER)/scratch.def --report $(ECO_SOLVER)/nets.tsv > $(ECO_SOLVER)/logs/scratch.log && \
		$(call lay_out,$(ECO_ROUTE_ENV),flow/eco_route.tcl,$(ECO_SOLVER)/logs/eco_route.log) && \
		$(PYTHON) scripts/eco_route.py splice --def $(SOLVER)/6_route.def --edits $(ECO_EDITS) \
			--scratch $(ECO_SOLVER)/scratch.def --routed $(ECO_SOLVER)/scratch_routed.def \
			--out $(ECO_SOLVER)/spliced.def > $(ECO_SOLVER)/logs/splice.log && \
		cp $(ECO_PATCH_DIR)/spares_used.txt $(ECO_SOLVER)/spares_used.txt && \
		$(call lay_out,$(ECO_ROUTE_ENV),flow/eco_solver.tcl,$(ECO_SOLVER)/logs/eco.log) && \
		rm -f $(ECO_SOLVER)/scratch.def $(ECO_SOLVER)/scratch_routed.def)

# The final DEF against the start: other nets held, tapped nets whole, cut
# nets less their stubs, every change below Via3. The test spoils copies.
eco-audit: eco-solver-route
	$(PYTHON) scripts/eco_audit.py --start $(SOLVER)/6_route.def --final $(ECO_SOLVER)/6_route.def \
		--edits $(ECO_EDITS) --used $(ECO_SOLVER)/spares_used.txt --report $(ECO_SOLVER)/audit.txt

eco-audit-test: eco-solver-route
	$(PYTHON) scripts/eco_audit.py --self-test --start $(SOLVER)/6_route.def --final $(ECO_SOLVER)/6_route.def \
		--edits $(ECO_EDITS) --report $(ECO_SOLVER)/audit_test.txt

ECO_SOLVER_ENV = $(SOLVER_ENV) FLOW_BUILD=$(ECO_SOLVER)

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

# plumbago's routed database is release 1.4's. The top takes the solver's
# new views and GDS, and only its GDS is merged again.
ECO_TOP        := $(ECO)/plumbago
ECO_TOP_ROUTED  = $(TOP_ENV) FLOW_BUILD=$(ECO_TOP) FLOW_BLOCKS=$(ECO_SOLVER)/final/solver
ECO_TOP_START  := $(foreach suffix,odb def v,$(TOP)/6_route.$(suffix)) $(foreach corner,slow fast,$(TOP)/6_route_$(corner).spef)

eco-plumbago-finish: eco-solver-finish eco-solver-views plumbago-finish
	$(call stage,$(ECO_TOP)/7_finish.stamp,$(TOP)/6_route.stamp $(ECO_SOLVER)/7_finish.stamp $(ECO_SOLVER)/8_views.stamp \
		flow/finish.tcl $(FLOW_SCRIPTS),,$(ECO_TOP)/final/plumbago.gds $(ECO_TOP)/final/plumbago.def $(ECO_TOP)/final/plumbago.png,\
		mkdir -p $(ECO_TOP) && cp $(ECO_TOP_START) $(ECO_TOP)/ && \
		$(call open_layout,$(ECO_TOP_ROUTED),flow/finish.tcl,$(ECO_TOP)/logs/7_finish.log))

eco-layout: eco-solver-finish eco-solver-views eco-plumbago-finish eco-audit eco-picture

# The ECO's routed solver with the used spares and their new wires marked,
# whole and in the window that holds the change
.PHONY: eco-picture
eco-picture: eco-solver-finish
	$(VIEWS_PYTHON) scripts/eco_picture.py --eco-def $(ECO_SOLVER)/final/solver.def --start-def $(SOLVER_FINAL)/solver.def \
		--used $(ECO_SOLVER)/spares_used.txt --png $(ECO_SOLVER)/final/solver_eco.png \
		--zoom-png $(ECO_SOLVER)/final/solver_eco_window.png 2> $(ECO_SOLVER)/logs/picture.log

# Release 1.5's hand-off views, from the ECO's layouts
ECO_VIEWS       := $(ECO)/views
ECO_VIEWS_FILES := $(subst $(VIEWS),$(ECO_VIEWS),$(VIEWS_FILES))
ECO_VIEWS_ENV    = $(ECO_TOP_ROUTED) VIEWS_DIR=$(ECO_VIEWS) VIEWS_MODES="$(VIEWS_MODES)" VIEWS_SDC_STEM=constraints/plumbago

.PHONY: views eco-views
views: eco-views

eco-views: eco-plumbago-finish
	$(call stage,$(ECO_TOP)/8_views.stamp,$(ECO_TOP)/7_finish.stamp $(ECO_SOLVER)/8_views.stamp flow/handoff.mk flow/handoff.tcl \
		$(FLOW_SCRIPTS) $(foreach mode,$(VIEWS_MODES),constraints/plumbago_$(mode).sdc) upf/plumbago.upf,,$(ECO_VIEWS_FILES),\
		mkdir -p $(ECO_VIEWS) && cp $(ECO_TOP)/final/plumbago.gds upf/plumbago.upf $(ECO_VIEWS)/ && \
		$(foreach corner,$(VIEWS_CORNERS),\
			$(call lay_out,$(ECO_VIEWS_ENV) FLOW_CORNER=$(corner),flow/handoff.tcl,$(ECO_TOP)/logs/views_$(corner).log) &&) true)

# ---------------------------------------------------------------------------
# Sign-off of release 1.5
# ---------------------------------------------------------------------------

.PHONY: signoff signoff-eco-solver signoff-eco-plumbago eco-bist-power eco-checks

signoff-eco-solver:
	signoff run $(SIGNOFF_FLAGS) signoff/solver-eco.toml

signoff-eco-plumbago:
	signoff run $(SIGNOFF_FLAGS) signoff/plumbago-eco.toml

eco-bist-power:
	signoff run signoff/solver-eco-bist.toml --only power --out $(ECO)/solver-bist

# The project's own checks on the ECO's layouts and the patched RTL. The top
# level's routed netlist and parasitics are release 1.4's.
ECO_FINAL_NETLISTS := $(ECO)/final_netlists.f
ECO_RTL_LIST       := $(ECO)/rtl.f

ECO_CHECKS := eco-choose eco-patch eco-dry-run eco-audit eco-audit-test eco-locked-bench eco-bench-test eco-flat-timing eco-ir-sum eco-scan-sim eco-chain-check \
	eco-solver-check eco-xprop eco-isolation-netlist eco-bist-netlist eco-lef-check eco-liberty-check eco-upf-check \
	budget-check eco-spare-check eco-spare-check-test eco-top-unchanged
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
		--solver-def $(ECO_SOLVER)/6_route.def --lef $(ECO_SOLVER)/final/solver.lef \
		--placed-solver-def $(SOLVER)/4_place.def --placed-top-def $(TOP)/4_place.def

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
# of release 1.4's, whose stages are current by then.
eco-lef-check: eco-views
	$(MAKE) lef-check VIEWS=$(ECO_VIEWS) SOLVER_FINAL=$(ECO_SOLVER)/final

eco-liberty-check: eco-views
	$(MAKE) liberty-check VIEWS=$(ECO_VIEWS) SOLVER_FINAL=$(ECO_SOLVER)/final LIBERTY_DIR=$(ECO_TOP)/liberty_check$(if $(BAD),/bad)

eco-upf-check: eco-views
	$(MAKE) upf-check VIEWS=$(ECO_VIEWS) SOLVER_FINAL=$(ECO_SOLVER)/final

# The spares of the ECO's layout: the used ones, from the ECO's list, are
# held to the rules of logic, the rest to those of unused spares.
ECO_SPARE_SOLVER = --level solver --def $(ECO_SOLVER)/final/solver.def --settings flow/solver.mk \
	--used $(ECO_SOLVER)/spares_used.txt --routed
ECO_SPARE_TOP    = --level plumbago --def $(ECO_TOP)/final/plumbago.def --settings flow/plumbago.mk \
	--used flow/plumbago/spares_used.txt --lef $(ECO_SOLVER)/final/solver.lef --routed

eco-spare-check: eco-plumbago-finish
	@status=0; \
	$(PYTHON) scripts/check_spares.py $(ECO_SPARE_SOLVER) --report $(ECO)/spares/solver.txt || status=1; \
	$(PYTHON) scripts/check_spares.py $(ECO_SPARE_TOP) --report $(ECO)/spares/plumbago.txt || status=1; \
	exit $$status

eco-spare-check-test: eco-plumbago-finish
	@status=0; \
	$(PYTHON) scripts/check_spares.py --self-test $(ECO_SPARE_SOLVER) || status=1; \
	$(PYTHON) scripts/check_spares.py --self-test $(ECO_SPARE_TOP) || status=1; \
	exit $$status

# plumbago's layout of release 1.5 is release 1.4's: its final DEF and routed
# netlist must equal release 1.4's byte for byte. This is why the top level's
# ECO configuration takes no [frozen] table. BAD=1 compares with a copy whose
# first placed component moved.
eco-top-unchanged: eco-plumbago-finish
	@mkdir -p $(ECO)/spoiled
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( \11000 /' $(ECO_TOP)/final/plumbago.def > $(ECO)/spoiled/plumbago.def
	cmp $(TOP)/final/plumbago.def $(if $(BAD),$(ECO)/spoiled/plumbago.def,$(ECO_TOP)/final/plumbago.def)
	cmp $(TOP)/6_route.v $(ECO_TOP)/6_route.v
	@echo "eco-top-unchanged: plumbago's final DEF and routed netlist equal release 1.4's"

# Release 1.5: release 1.4's levels, the ECO, the sign-off command on the
# ECO's configuration of each level and every own check on the ECO's
# layouts. Every step runs even after a failure, and the target fails at the
# end if any of them failed.
signoff:
	@status=0; \
	$(MAKE) eco-config-check || status=1; \
	$(MAKE) eco-layout eco-views || status=1; \
	$(MAKE) signoff-eco-solver || status=1; \
	$(MAKE) signoff-eco-plumbago || status=1; \
	$(MAKE) eco-bist-power || status=1; \
	$(MAKE) eco-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "SIGN-OFF RUN: FAILURES ABOVE"; exit 1; fi; \
	echo "SIGN-OFF RUN: ALL PASSED"

# Small pictures of the ECO for the documents
.PHONY: eco-doc-images
eco-doc-images: eco-picture
	convert $(ECO_SOLVER)/final/solver_eco.png -resize 900x -colors 64 doc/images/solver_eco.png
	convert $(ECO_SOLVER)/final/solver_eco_window.png -resize 900x -colors 64 doc/images/solver_eco_window.png

# Release 1.5's hand-off views against release 1.4's, pin by pin and table by
# table, for the integration notes
.PHONY: eco-view-diff
eco-view-diff: eco-views base-views
	$(PYTHON) scripts/view_diff.py --lef lef $(VIEWS)/plumbago.lef $(ECO_VIEWS)/plumbago.lef \
		$(foreach corner,$(VIEWS_CORNERS),--liberty $(corner) $(VIEWS)/plumbago_$(corner).lib $(ECO_VIEWS)/plumbago_$(corner).lib) \
		| tee $(ECO)/view_diff.txt
