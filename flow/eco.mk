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

# Each wrong variant in tests/eco applies after the patches, and the patched
# testbench must fail on every one.
ECO_VARIANTS := $(sort $(wildcard tests/eco/*.patch))

eco-bench-test:
	@status=0; \
	for variant in $(ECO_VARIANTS); do \
		name=$$(basename $$variant .patch); \
		$(PYTHON) scripts/eco_tree.py --tree $(ECO)/bad/$$name --copy "$(ECO_COPIED)" $(ECO_PATCHES) $$variant || { status=1; continue; }; \
		if signoff run signoff/plumbago-eco.toml --only bench -D eco_tree=$(ECO)/bad/$$name \
			--out $(BUILD)/ci/eco_bad/$$name > $(ECO)/bad/$$name.log 2>&1; then \
			echo "eco-bench-test: $$name passed the testbench, which must fail it"; status=1; \
		else echo "eco-bench-test: $$name fails the testbench, as it must"; fi; \
	done; \
	exit $$status

# Constraints and taps of the ECO's reference netlist before layout
eco-early: eco-synth
	signoff run signoff/solver-eco.toml --early $(ECO_REFERENCE) --out $(BUILD)/ci/solver_eco_early

eco-ci: eco-config-check eco-function eco-locked-bench eco-bench-test

# ---------------------------------------------------------------------------
# Sign-off configurations
# ---------------------------------------------------------------------------

.PHONY: eco-config eco-config-check

# Written from the base configurations and the spare choice of the dry run
eco-config:
	$(PYTHON) scripts/eco_config.py

eco-config-check:
	$(PYTHON) scripts/eco_config.py --check
