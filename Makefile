# ===========================================================================
# Makefile : synthesis, layout and checks of plumbago and its solver
# ===========================================================================

include tools/tools.mk

THREADS ?= 8
BUILD   ?= build
PYTHON  ?= python3
STAMP   := $(PYTHON) scripts/stamp.py

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci ci-flow synth floorplan place equivalence early checks picture
.PHONY: solver-synth solver-floorplan solver-scan solver-grid solver-place
.PHONY: solver-abstract solver-picture solver-equivalence solver-check solver-early
.PHONY: plumbago-synth plumbago-floorplan plumbago-scan plumbago-grid plumbago-place
.PHONY: plumbago-early floorplan-check-test flow-checks-test unit-counts clean

all: place

synth:       solver-synth plumbago-synth
floorplan:   solver-floorplan plumbago-floorplan
place:       solver-place plumbago-place
equivalence: solver-equivalence
early:       solver-early plumbago-early
checks:      solver-check floorplan-check-test
picture:     solver-picture

ci-flow: solver-place solver-check

ci: fold-check function model-check sram-model host-reset budget-check ci-flow solver-equivalence floorplan-check-test flow-checks-test early xprop \
	lint lint-test halt-variant-ci

# ---------------------------------------------------------------------------
# Sign-off: both levels to GDS, the sign-off command, the project's own checks
# ---------------------------------------------------------------------------

.PHONY: signoff signoff-solver signoff-plumbago own-checks

# Both levels to GDS and their views, the sign-off command on each level,
# the BIST power run and every own check. Every step runs even after a
# failure, and the target fails at the end if any of them failed, so one
# run gives every figure.
signoff:
	@status=0; \
	$(MAKE) solver-finish solver-views plumbago-finish views || status=1; \
	$(MAKE) signoff-solver || status=1; \
	$(MAKE) signoff-plumbago || status=1; \
	$(MAKE) bist-power || status=1; \
	$(MAKE) own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "SIGN-OFF RUN: FAILURES ABOVE"; exit 1; fi; \
	echo "SIGN-OFF RUN: ALL PASSED"

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-solver:
	signoff run $(SIGNOFF_FLAGS) signoff/solver.toml

signoff-plumbago:
	signoff run $(SIGNOFF_FLAGS) signoff/plumbago.toml

# Own checks beside the sign-off command
own-checks:
	@status=0; \
	for target in flat-timing ir-sum scan-sim chain-check solver-check xprop isolation-netlist bist-netlist \
		lef-check liberty-check upf-check budget-check spare-check spare-check-test halt-variants mutant-tests; do \
		$(MAKE) $$target || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Function: testbench, mutants, model
# ---------------------------------------------------------------------------

.PHONY: function model-check xprop isolation bist-sim sram-model host-reset

# The testbench and the mutants, judged by the sign-off command
function:
	signoff run signoff/plumbago.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/plumbago_function
	signoff run signoff/solver.toml --only lock,design,bench --out $(BUILD)/ci/solver_function

# The reference model against its committed cases and the double-precision reference
model-check:
	$(PYTHON) tests/model/check_model.py

# Own simulations: no control output unknown after reset, the solver forced
# unknown behind its clamps, memory BIST over the sixteen macros
xprop:
	tests/xprop/run.sh

isolation:
	tests/isolation/run.sh

bist-sim:
	tests/bist_netlist/run.sh

# Second drivers, loops and undriven signals of the RTL of both levels, by
# synthesis lint. lint-test adds a second driver to a copy of lane.sv, which
# must fail.
.PHONY: lint lint-test
lint:
	tests/lint/run.sh

lint-test:
	! tests/lint/run.sh --bad

# The testbench's macro models against the kit's, pin for pin. BAD=1 runs a
# copy without write-through, which must fail.
sram-model:
	tests/unit/sram_model/run.sh $(if $(BAD),--bad)

# The AXI slave, host bridge and reset synchronizers with unequal reset tree
# delays, through a reset of either domain alone and a short pulse of rst_n,
# also with rst_n reaching the synchronizers at different times, and the
# slave's gate netlist with its readies and state loading at different times.
# BAD=1 runs releases 1.6, 1.7 and 1.8, all of which must fail.
host-reset:
ifdef BAD
	@passing=; \
	for release in 1.6 1.7 1.8; do \
		tests/unit/host_reset/run.sh --before $$release || continue; \
		passing="$$passing $$release"; \
	done; \
	if [ -n "$$passing" ]; then echo "host-reset: release$$passing passes"; else exit 1; fi
else
	tests/unit/host_reset/run.sh
endif

# Wrong variants of HALT_SAT (specification, section 2.5), in tests/halt_variants.
# Each applies to a copy of the tree, and the testbench's run test=halt must
# fail on it; a variant that passes, or stops the build before any run
# fails, fails the target. Continuous integration runs one of them, the halt
# that reads HALT_SAT's old value; make signoff runs all seven.
# ---------------------------------------------------------------------------
# Fold of release 1.5
# ---------------------------------------------------------------------------

.PHONY: fold-check fold-proof fold-proof-direct

# Release 1.5 kept HALT_SAT as four patches on release 1.4's tree; release
# 1.6 holds them in its tree. The check exports release 1.5's commit,
# applies its patches and compares rtl/, tb/, model/ and tests/cases/ of
# release 1.6's commit file for file, and the two design files apart from
# the clock periods. Release 1.7 changed the host path's RTL, so the
# checkout itself no longer equals the patched copy. BAD=1 compares a copy
# with one byte of bank_ctrl.sv changed, which must fail.
FOLD_RELEASE ?= 149c56b
FOLD_TREE    ?= 70af89b

fold-check:
	$(PYTHON) scripts/fold_check.py --release $(FOLD_RELEASE) --tree $(FOLD_TREE) \
		--work $(BUILD)/fold/check$(if $(BAD),_bad) $(if $(BAD),--spoil rtl/bank_ctrl.sv)

# Release 1.5's final solver netlist against the synthesized netlist of the
# tree, in three proofs through the tree's RTL, which equals release 1.5's
# patched RTL (fold-check): the final layout against release 1.5's reference
# netlist by the sign-off command's equivalence check, that reference
# against the RTL with its synthesis stages as hints, and the tree's
# synthesized netlist against the RTL (solver-equivalence). The inputs come
# from make signoff in a checkout of 149c56b: FOLD_FINAL holds the DEF and
# GDS of build/eco/solver/final, FOLD_REFERENCE the netlist solver.v and the
# folder stages of build/eco/synth. fold-proof-direct compares the two
# netlists gate against gate.
FOLD_FINAL     ?= $(BUILD)/fold/release15
FOLD_REFERENCE ?= $(BUILD)/fold/release15_reference
FOLD_NETLIST   ?= $(BUILD)/fold/release15_solver.v
# The reference's proof against the RTL was left open after 1,800 s, and
# after 9,000 s with 71 points of a product still undecided.
FOLD_BUDGET    ?= 9000

fold-proof: solver-equivalence
	@test -f $(FOLD_FINAL)/solver.def || { echo "fold-proof: $(FOLD_FINAL)/solver.def is missing"; exit 1; }
	@test -d $(FOLD_REFERENCE)/stages || { echo "fold-proof: $(FOLD_REFERENCE)/stages is missing"; exit 1; }
	signoff run signoff/solver.toml --only equiv -D final=$(FOLD_FINAL) -D synthesized=$(FOLD_REFERENCE)/solver.v \
		--out $(BUILD)/fold/equiv
	EQUIVALENCE_BUDGET=$(FOLD_BUDGET) $(call prove_rtl,solver,$(SOLVER_FILES),$(FOLD_REFERENCE)/solver.v,$(FOLD_REFERENCE)/stages,$(BUILD)/fold/proof_reference)

fold-proof-direct: solver-synth
	@test -f $(FOLD_NETLIST) || { echo "fold-proof-direct: $(FOLD_NETLIST) is missing"; exit 1; }
	$(call prove_netlists,solver,$(SOLVER)/synth/solver.v,$(FOLD_NETLIST),$(BUILD)/fold/proof)

.PHONY: halt-variants halt-variant-ci

VARIANTS      := $(BUILD)/variants
HALT_VARIANTS ?= $(sort $(wildcard tests/halt_variants/*.patch))
VARIANT_COPY  := rtl tb tests/cases model designs design.json

halt-variants:
	@status=0; \
	for variant in $(HALT_VARIANTS); do \
		name=$$(basename $$variant .patch); \
		$(PYTHON) scripts/variant_tree.py --tree $(VARIANTS)/$$name --copy "$(VARIANT_COPY)" $$variant || { status=1; continue; }; \
		if signoff run signoff/plumbago.toml --only bench -D tree=$(VARIANTS)/$$name \
			--out $(VARIANTS)/$$name.signoff > $(VARIANTS)/$$name.log 2>&1; then \
			echo "halt-variants: $$name passed the testbench, which must fail it"; status=1; \
		elif grep -q "fail run/test=halt" $(VARIANTS)/$$name.log; then \
			echo "halt-variants: $$name fails the testbench, as it must: $$(grep -m1 -o 'fail run/test=[^:]*' $(VARIANTS)/$$name.log)"; \
		else echo "halt-variants: $$name did not fail run test=halt (see $(VARIANTS)/$$name.log)"; status=1; fi; \
	done; \
	exit $$status

halt-variant-ci:
	$(MAKE) halt-variants HALT_VARIANTS=tests/halt_variants/halt_oldvalue.patch

# ---------------------------------------------------------------------------
# Shift-mode port budgets
# ---------------------------------------------------------------------------

.PHONY: port-budgets budget-check

# The shift SDC of each level sets its shares, and the sign-off configuration
# takes its shift-mode budgets from them. BAD=1 reads a copy of plumbago's
# shift SDC with the edge share lowered, which must fail.
BUDGET_PAIRS = --pair constraints/plumbago_shift.sdc signoff/plumbago.toml \
               --pair constraints/solver_shift.sdc signoff/solver.toml

port-budgets:
	$(PYTHON) scripts/port_budgets.py $(BUDGET_PAIRS) --write

budget-check:
	@mkdir -p $(BUILD)/budgets
	@sed 's/^  edge_\*    0.45$$/  edge_*    0.40/' constraints/plumbago_shift.sdc > $(BUILD)/budgets/spoiled_shift.sdc
	$(PYTHON) scripts/port_budgets.py $(BUDGET_PAIRS) $(if $(BAD),--sdc-copy $(BUILD)/budgets/spoiled_shift.sdc)

# ---------------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------------

# A stage runs when the content of its inputs or settings differs from its
# stamp, or a result is missing, never on file dates alone.
# $(call stage,STAMP,INPUTS,SETTINGS,OUTPUTS,COMMAND)
define stage
	@if ! $(STAMP) check $(1) $(addprefix --value ,$(3)) $(addprefix --output ,$(4)) $(2); then \
		echo "== $(1)" && ( $(5) ) && $(STAMP) write $(1) $(addprefix --value ,$(3)) $(2); fi
endef

settings_of = $(shell sed -n 's/^\([A-Z_0-9]*\) *= *\(.*\)$$/\1=\2/p' $(1))

# ---------------------------------------------------------------------------
# Solver partition
# ---------------------------------------------------------------------------

SOLVER          := $(BUILD)/solver
SOLVER_FILES    := $(shell $(PYTHON) scripts/design_files.py designs/solver.json files)
SOLVER_SETTINGS := $(call settings_of,flow/solver.mk)
SOLVER_NETLIST  := $(SOLVER)/synth/solver.v
SOLVER_ENV      := env $(SOLVER_SETTINGS) FLOW_BUILD=$(SOLVER) FLOW_THREADS=$(THREADS) \
	FLOW_NETLIST=$(SOLVER_NETLIST) FLOW_BLOCKS=
FLOW_SCRIPTS    := flow/kit.tcl flow/checks.tcl flow/spares.tcl

solver-synth:
	$(call stage,$(SOLVER)/synth/stamp,$(SOLVER_FILES) constraints/solver_func.sdc tools/synth.tcl,,$(SOLVER_NETLIST),\
		$(call synthesize,solver,$(SOLVER_FILES),constraints/solver_func.sdc,,,$(SOLVER)/synth))

solver-floorplan: solver-synth
	$(call stage,$(SOLVER)/1_floorplan.stamp,$(SOLVER)/synth/stamp flow/solver/floorplan.tcl $(FLOW_SCRIPTS) constraints/solver_func.sdc,\
		$(filter FLOW_% FLOOR_%,$(SOLVER_SETTINGS)),$(SOLVER)/1_floorplan.odb,\
		$(call lay_out,$(SOLVER_ENV),flow/solver/floorplan.tcl,$(SOLVER)/logs/1_floorplan.log))

solver-scan: solver-floorplan
	$(call stage,$(SOLVER)/2_scan.stamp,$(SOLVER)/1_floorplan.stamp flow/scan.tcl $(FLOW_SCRIPTS),,$(SOLVER)/2_scan.odb,\
		$(call lay_out,$(SOLVER_ENV),flow/scan.tcl,$(SOLVER)/logs/2_scan.log))

solver-grid: solver-scan
	$(call stage,$(SOLVER)/3_grid.stamp,$(SOLVER)/2_scan.stamp flow/solver/grid.tcl $(FLOW_SCRIPTS),\
		$(filter GRID_%,$(SOLVER_SETTINGS)),$(SOLVER)/3_grid.odb,\
		$(call lay_out,$(SOLVER_ENV),flow/solver/grid.tcl,$(SOLVER)/logs/3_grid.log))

solver-place: solver-grid
	$(call stage,$(SOLVER)/4_place.stamp,$(SOLVER)/3_grid.stamp flow/place.tcl flow/stitch.tcl $(FLOW_SCRIPTS),\
		$(filter PLACE_% SPARE_%,$(SOLVER_SETTINGS)) CTS_MACRO_ADVANCE=$(CTS_MACRO_ADVANCE),$(SOLVER)/4_place.odb $(SOLVER)/4_place.v,\
		$(call lay_out,$(SOLVER_ENV) CTS_MACRO_ADVANCE=$(CTS_MACRO_ADVANCE),flow/place.tcl,$(SOLVER)/logs/4_place.log))

SOLVER_VIEWS := $(SOLVER)/views/solver.lef $(foreach corner,slow typical fast,$(SOLVER)/views/solver_$(corner).lib)

solver-abstract: solver-place
	$(call stage,$(SOLVER)/views.stamp,$(SOLVER)/4_place.stamp flow/abstract.tcl $(FLOW_SCRIPTS) constraints/solver_func.sdc,,$(SOLVER_VIEWS),\
		$(call lay_out,$(SOLVER_ENV) FLOW_CORNER=slow,flow/abstract.tcl,$(SOLVER)/logs/views_slow.log) && \
		$(call lay_out,$(SOLVER_ENV) FLOW_CORNER=typical,flow/abstract.tcl,$(SOLVER)/logs/views_typical.log) && \
		$(call lay_out,$(SOLVER_ENV) FLOW_CORNER=fast,flow/abstract.tcl,$(SOLVER)/logs/views_fast.log))

solver-picture: solver-place
	$(call stage,$(SOLVER)/picture.stamp,$(SOLVER)/4_place.stamp flow/picture.tcl,,$(SOLVER)/place.png,\
		PICTURE_DEF=$(SOLVER)/4_place.def PICTURE_PNG=$(SOLVER)/place.png PICTURE_LEFS= \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(SOLVER)/logs/picture.log 2>&1)

solver-equivalence: solver-place
	$(call stage,$(SOLVER)/equivalence.stamp,$(SOLVER)/4_place.stamp $(SOLVER_FILES) tools/equivalence.sh,,,\
		$(call prove,solver,$(SOLVER_FILES),$(SOLVER)/synth/solver.v,$(SOLVER)/synth/stages,$(SOLVER)/4_place.v,$(SOLVER)/equivalence))

solver-check: solver-place
	$(PYTHON) scripts/check_floorplan.py --level solver --def $(SOLVER)/4_place.def \
		--settings flow/solver.mk

solver-early: solver-place
	signoff run signoff/solver.toml --early $(SOLVER)/4_place.def --out $(BUILD)/flow/early_solver

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

TOP          := $(BUILD)/plumbago
TOP_FILES    := $(shell $(PYTHON) scripts/design_files.py design.json files)
TOP_SETTINGS := $(call settings_of,flow/plumbago.mk)
TOP_NETLIST  := $(TOP)/synth/plumbago.v

# The solver is a box at this level and is read for its ports alone.
TOP_SYNTH_FILES := $(filter-out $(filter-out rtl/plumbago_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/solver.sv,$(SOLVER_FILES)),$(TOP_FILES))
TOP_ENV      := env $(TOP_SETTINGS) FLOW_BUILD=$(TOP) FLOW_THREADS=$(THREADS) \
	FLOW_NETLIST=$(TOP_NETLIST) FLOW_BLOCKS=$(SOLVER)/views/solver

plumbago-synth:
	$(call stage,$(TOP)/synth/stamp,$(TOP_SYNTH_FILES) constraints/plumbago_func.sdc tools/synth.tcl,,$(TOP_NETLIST),\
		$(call synthesize,plumbago,$(TOP_SYNTH_FILES),constraints/plumbago_func.sdc,solver,,$(TOP)/synth))

plumbago-floorplan: plumbago-synth solver-abstract
	$(call stage,$(TOP)/1_floorplan.stamp,$(TOP)/synth/stamp $(SOLVER)/views.stamp flow/plumbago/floorplan.tcl flow/plumbago/pins.tsv $(FLOW_SCRIPTS) constraints/plumbago_func.sdc,\
		$(filter FLOW_% FLOOR_%,$(TOP_SETTINGS)),$(TOP)/1_floorplan.odb,\
		$(call lay_out,$(TOP_ENV),flow/plumbago/floorplan.tcl,$(TOP)/logs/1_floorplan.log))

plumbago-scan: plumbago-floorplan
	$(call stage,$(TOP)/2_scan.stamp,$(TOP)/1_floorplan.stamp flow/scan.tcl $(FLOW_SCRIPTS),,$(TOP)/2_scan.odb,\
		$(call lay_out,$(TOP_ENV),flow/scan.tcl,$(TOP)/logs/2_scan.log))

plumbago-grid: plumbago-scan
	$(call stage,$(TOP)/3_grid.stamp,$(TOP)/2_scan.stamp flow/plumbago/grid.tcl $(FLOW_SCRIPTS),\
		$(filter GRID_%,$(TOP_SETTINGS)),$(TOP)/3_grid.odb,\
		$(call lay_out,$(TOP_ENV),flow/plumbago/grid.tcl,$(TOP)/logs/3_grid.log))

plumbago-place: plumbago-grid
	$(call stage,$(TOP)/4_place.stamp,$(TOP)/3_grid.stamp flow/place.tcl flow/stitch.tcl $(FLOW_SCRIPTS),\
		$(filter PLACE_% SPARE_%,$(TOP_SETTINGS)),$(TOP)/4_place.odb,\
		$(call lay_out,$(TOP_ENV),flow/place.tcl,$(TOP)/logs/4_place.log))

plumbago-early: plumbago-synth solver-abstract
	signoff run signoff/plumbago.toml --early $(TOP_NETLIST) -D solver_views=$(SOLVER)/views --out $(BUILD)/flow/early_plumbago

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The floorplan check must refuse copies of the placed solver with one macro
# turned away from its channel, a chain grown by a quarter, a used spare flop
# off the chains and cells added above the flat utilization.
floorplan-check-test: solver-place
	$(PYTHON) scripts/check_floorplan.py --self-test --level solver --def $(SOLVER)/4_place.def \
		--settings flow/solver.mk

# Scan: the shift through every chain of the stitched netlists, at the
# solver's ports and at the chip's, and the balance of all 31 chains
# across both levels
.PHONY: scan-sim scan-sim-test chain-check

scan-sim: solver-place plumbago-place
	tests/scan/run.sh --solver $(SOLVER)/4_place.v --top $(TOP)/4_place.v

# The shift must fail on copies with one link broken
scan-sim-test: solver-place plumbago-place
	! tests/scan/run.sh --solver $(SOLVER)/4_place.v --top $(TOP)/4_place.v --bad

chain-check: solver-place plumbago-place
	$(PYTHON) scripts/check_floorplan.py --level plumbago --def $(TOP)/4_place.def --settings flow/plumbago.mk \
		--solver-def $(SOLVER)/4_place.def --lef $(SOLVER)/views/solver.lef

# Each stop check of the flow must refuse a spoiled copy of the solver's
# constraints or placed database, and pass the real ones. So must the flat
# timing's parasitics check, on parasitics estimated from the placed
# database. It reads the placed database as it stands, without running the
# flow up to it.
FLOW_CHECKS_OUT ?= $(BUILD)/flow_checks

flow-checks-test: solver-place
	FLOW_CHECKS_PLACED=$(SOLVER) FLOW_CHECKS_OUT=$(FLOW_CHECKS_OUT) \
	LAYOUT_TOOL="$(LAYOUT_TOOL)" THREADS=$(THREADS) tests/flow_checks/run.sh

# Cell counts by unit, from syntheses that keep the unit modules
SOLVER_UNITS := sequencer edge_fifo exp_unit lane lane_ctrl state_hub lane_array bank_ctrl mem_bist \
	sram_512x32 sram_512x64
TOP_UNITS    := axi_slave host_bridge power_ctrl sample_reg reset_sync sync_2ff iso_and

unit-counts:
	$(call stage,$(SOLVER)/units/stamp,$(SOLVER_FILES) constraints/solver_func.sdc tools/synth.tcl,,$(SOLVER)/units/cells.rpt,\
		$(call synthesize,solver,$(SOLVER_FILES),constraints/solver_func.sdc,,$(SOLVER_UNITS),$(SOLVER)/units))
	$(call stage,$(TOP)/units/stamp,$(TOP_SYNTH_FILES) constraints/plumbago_func.sdc tools/synth.tcl,,$(TOP)/units/cells.rpt,\
		$(call synthesize,plumbago,$(TOP_SYNTH_FILES),constraints/plumbago_func.sdc,solver,$(TOP_UNITS),$(TOP)/units))
	$(PYTHON) scripts/unit_counts.py $(SOLVER)/units/cells.rpt $(TOP)/units/cells.rpt

# Surviving mutants shown equivalent to the RTL, each at the smallest scope
# that hides it, and a caught mutant through the same proof, which must
# report a difference
.PHONY: mutant-proofs mutant-proofs-test

MUTANTS   := $(BUILD)/mutants
EXP_FILES := rtl/clock_gate.sv rtl/exp_multiplier.sv rtl/exp_normalizer.sv rtl/exp_unit.sv

mutant-proofs:
	$(call prove_mutant,exp_unit,$(EXP_FILES),tests/mutants/plumbago_25.patch,$(MUTANTS)/plumbago_25,--constant test_mode=0)

mutant-proofs-test:
	$(call prove_mutant,exp_unit,$(EXP_FILES),tests/mutants/solver_2.patch,$(MUTANTS)/solver_2,--constant test_mode=0 --expect different)

# Surviving mutants of the host path that the host reset test must catch.
# Each patch applies to a copy of rtl/ and of the test in build/mutants, and
# the test must fail on the copy. A mutant that passes fails the target.
.PHONY: mutant-tests

MUTANT_TESTS ?= tests/mutants/plumbago_101.patch

mutant-tests:
	@status=0; \
	for mutant in $(MUTANT_TESTS); do \
		name=$$(basename $$mutant .patch); \
		tree=$(MUTANTS)/$$name; \
		rm -rf $$tree; \
		mkdir -p $$tree/tests/unit; \
		cp -r rtl $$tree/rtl; \
		cp -r tests/unit/host_reset $$tree/tests/unit/host_reset; \
		if ! patch -d $$tree -p1 -s < $$mutant; then \
			echo "mutant-tests: $$name does not apply"; status=1; continue; fi; \
		if tests/unit/host_reset/run.sh --tree $$tree > $$tree.log 2>&1; then \
			echo "mutant-tests: $$name passes the host reset test, which must fail it"; status=1; \
		elif grep -q '^host_reset: FAIL' $$tree.log; then \
			echo "mutant-tests: $$name caught: $$(grep -m1 '^host_reset: FAIL' $$tree.log)"; \
			echo "mutant-tests: $$name $$(grep -E '^host_reset: [0-9]+ passed' $$tree.log)"; \
		else \
			echo "mutant-tests: $$name did not fail a check (see $$tree.log)"; status=1; fi; \
	done; \
	exit $$status

# The changed units of the solver against release 1.1 at their ports, from
# reset with test_mode low (the release's units get test_mode as an unread
# input). Every other solver module is unchanged but for the test_mode wiring
# of solver.sv and lane_array.sv. A clock edge at which rst_n ends is not
# counted (race hold): the gates of reset registers open in reset, and the
# layout's removal checks and the gating checks at their enables keep the
# release of rst_n away from both edges. release-proof-solver tries the
# whole solver at once. release-proof-test proves a copy whose state hub
# gates a slot's two rows together on a host write, which must differ.
.PHONY: release-proof release-proof-solver release-proof-test

RELEASE_REVISION ?= ff48b54
RELEASES         := $(BUILD)/release_proof
RELEASE_UNIT     := --golden-input test_mode --constant test_mode=0 --race hold

release-proof:
	@status=0; \
	for unit in exp_unit sequencer state_hub; do \
		$(call prove_release,$$unit,$(RELEASE_REVISION),$(RELEASES)/$$unit,$(RELEASE_UNIT)) || status=1; \
	done; \
	$(call prove_release,lane_array,$(RELEASE_REVISION),$(RELEASES)/lane_array,--constant test_mode=0 --race hold \
		--unset-registers chosen_after_reset --budget 2400) || status=1; \
	exit $$status

release-proof-solver:
	$(call prove_release,solver,$(RELEASE_REVISION),$(RELEASES)/solver,--constant test_mode=0 --constant scan_en=0 --race hold \
		--unset-registers chosen_after_reset --budget 2400)

release-proof-test:
	$(call prove_release,state_hub,$(RELEASE_REVISION),$(RELEASES)/state_hub_slot_gate,$(RELEASE_UNIT) --patch tests/release_proof/hub_slot_gate.patch --expect different)

# The routed solver with its spare clusters marked. The selection that marks
# them needs OpenROAD's window, which draws off screen here.
.PHONY: solver-spare-picture
solver-spare-picture: solver-finish
	$(call stage,$(SOLVER)/spare_picture.stamp,$(SOLVER)/7_finish.stamp flow/spare_picture.tcl,,$(SOLVER_FINAL)/solver_spares.png,\
		PICTURE_DEF=$(SOLVER_FINAL)/solver.def PICTURE_PNG=$(SOLVER_FINAL)/solver_spares.png PICTURE_LEFS= \
		QT_QPA_PLATFORM=offscreen openroad -gui -threads 1 -exit flow/spare_picture.tcl > $(SOLVER)/logs/spare_picture.log 2>&1)

# Small layout pictures for the documents, from the finish stage's pictures
.PHONY: doc-images
doc-images: solver-finish plumbago-finish solver-spare-picture
	convert $(SOLVER_FINAL)/solver.png -resize 640x -colors 64 doc/images/solver_routed.png
	convert $(TOP)/final/plumbago.png -resize 640x -colors 64 doc/images/plumbago_routed.png
	convert $(SOLVER_FINAL)/solver_spares.png -resize 900x -colors 64 doc/images/solver_spares.png

clean:
	rm -rf $(SOLVER) $(TOP) $(BUILD)/flow $(VIEWS)

# ---------------------------------------------------------------------------
# Flat timing and IR summation across both levels
# ---------------------------------------------------------------------------

.PHONY: flat-timing ir-sum

# BAD=1 runs either check on a spoiled input, which must fail.
FLAT_DIR     = $(BUILD)/flat$(if $(BAD),/bad)
FLAT_CORNERS = slow fast
FLAT_MODES   = func shift standby
FLAT_ENV     = env FLOW_BUILD=$(FLAT_DIR) FLOW_THREADS=$(THREADS) FLOW_BLOCKS= \
	FLAT_TOP_NETLIST=$(TOP)/6_route.v FLAT_TOP_PARASITICS=$(TOP)/6_route \
	FLAT_SOLVER_NETLIST=$(SOLVER_FINAL)/solver.v FLAT_SOLVER_PARASITICS=$(SOLVER_FINAL)/solver \
	FLAT_SDC_STEM=constraints/plumbago FLAT_MODES="$(FLAT_MODES)" FLAT_CAP_SCALE=$(if $(BAD),4,1) \
	FLAT_INSERTION_NS=3.0 FLAT_SOLVER_PIN_NS=0.8 FLAT_SOLVER_INSIDE_NS=2.2

# One session a corner, each timing every mode. A corner whose session
# fails leaves no summary, which fails the whole.
flat-timing:
	@rm -rf $(addprefix $(FLAT_DIR)/,$(FLAT_CORNERS)) $(FLAT_DIR)/flat_timing.rpt
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		$(call lay_out,$(FLAT_ENV) FLOW_CORNER=$$corner,flow/flat_timing.tcl,$(FLAT_DIR)/logs/$$corner.log) || status=1; \
	done; \
	cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/summary.txt) > $(FLAT_DIR)/flat_timing.rpt 2>/dev/null; \
	cat $(FLAT_DIR)/flat_timing.rpt; \
	lines=$$(grep -c PASS $(FLAT_DIR)/flat_timing.rpt); \
	if [ $$status -ne 0 ] || [ "$$lines" -ne $(words $(foreach c,$(FLAT_CORNERS),$(FLAT_MODES))) ]; then \
		echo "FLAT TIMING FAIL"; exit 1; fi; \
	echo "FLAT TIMING PASS"

# Each level's sign-off run, with its power and ir groups. IR_SOLVER may
# name a folder of a partial run instead.
IR_SOLVER   ?= $(BUILD)/signoff/solver
IR_PLUMBAGO ?= $(BUILD)/signoff/plumbago
IR_BIST     ?= $(BUILD)/signoff/solver-bist

ir-sum:
	$(PYTHON) scripts/ir_sum.py --solver $(IR_SOLVER) --plumbago $(IR_PLUMBAGO) --bist $(IR_BIST) $(if $(BAD),--bad)

# The solver's power with memory BIST as the workload, for the comparison
# with the workload's power
.PHONY: bist-power
bist-power:
	signoff run signoff/solver_bist.toml --only power --out $(IR_BIST)

# ---------------------------------------------------------------------------
# Clock tree, routing, finish and views
# ---------------------------------------------------------------------------

include flow/backend.mk
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Final netlists
# ---------------------------------------------------------------------------

# The exit criteria on the final netlists of both levels
FINAL_NETLISTS := $(BUILD)/final_netlists.f

$(FINAL_NETLISTS): $(SOLVER)/7_finish.stamp $(TOP)/7_finish.stamp
	printf '%s\n' $(TOP)/6_route.v $(SOLVER_FINAL)/solver.v > $@

.PHONY: isolation-netlist bist-netlist

isolation-netlist: $(FINAL_NETLISTS)
	tests/isolation/run.sh --netlist $(FINAL_NETLISTS)

bist-netlist: $(FINAL_NETLISTS)
	tests/bist_netlist/run.sh --netlist $(FINAL_NETLISTS)

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spare clusters of both routed levels. Spares that an ECO uses are
# listed in flow/LEVEL/spares_used.txt and are held to the rules of logic.
# The test spoils copies of each layout, one rule at a time, and each copy
# must fail on that rule alone.
.PHONY: spare-check spare-check-test

SPARE_FILES  = $(SOLVER_FINAL)/solver.def $(SOLVER_FINAL)/solver.lef $(TOP)/final/plumbago.def
SPARE_SOLVER = --level solver --def $(SOLVER_FINAL)/solver.def --settings flow/solver.mk \
	--used flow/solver/spares_used.txt --routed
SPARE_TOP    = --level plumbago --def $(TOP)/final/plumbago.def --settings flow/plumbago.mk \
	--used flow/plumbago/spares_used.txt --lef $(SOLVER_FINAL)/solver.lef --routed

spare-check: $(SPARE_FILES)
	@status=0; \
	$(PYTHON) scripts/check_spares.py $(SPARE_SOLVER) --report $(BUILD)/spares/solver.txt || status=1; \
	$(PYTHON) scripts/check_spares.py $(SPARE_TOP) --report $(BUILD)/spares/plumbago.txt || status=1; \
	exit $$status

spare-check-test: $(SPARE_FILES)
	@status=0; \
	$(PYTHON) scripts/check_spares.py --self-test $(SPARE_SOLVER) || status=1; \
	$(PYTHON) scripts/check_spares.py --self-test $(SPARE_TOP) || status=1; \
	exit $$status
