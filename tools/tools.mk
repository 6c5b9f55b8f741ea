# ===========================================================================
# tools.mk : tools of the flow and their command lines
# ===========================================================================

SYNTHESIS_TOOL   ?= gatesyn
LAYOUT_TOOL      ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck
SIMULATOR_TOOL   ?= poppy

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,FILES,SDC,BOXES,KEEP,OUT)
synthesize = mkdir -p $(6) && \
	{ SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_BOXES="$(4)" \
	SYNTH_KEEP="$(5)" SYNTH_OUT=$(6) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(6)/synthesis.log 2>&1 || \
	{ tail -20 $(6)/synthesis.log; false; }; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call lay_out,ENVIRONMENT,SCRIPT,LOG)
lay_out = mkdir -p $(dir $(3)) && \
	{ $(1) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 || \
	{ grep -E 'ERROR|Error|FLOW-ERROR' $(3) | tail -20; false; }; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call prove,TOP,FILES,SYNTHESIZED,STAGES,NETLIST,FOLDER)
prove = THREADS=$(THREADS) SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) \
	tools/equivalence.sh $(1) "$(2)" $(3) $(4) $(5) $(6)

# $(call prove_netlists,TOP,GOLDEN_NETLIST,NETLIST,FOLDER)
prove_netlists = THREADS=$(THREADS) SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) \
	tools/equivalence.sh --netlists $(1) $(2) $(3) $(4)

# $(call prove_rtl,TOP,FILES,NETLIST,STAGES,FOLDER)
prove_rtl = THREADS=$(THREADS) SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) \
	tools/equivalence.sh --rtl $(1) "$(2)" $(3) $(4) $(5)

# $(call prove_mutant,TOP,FILES,PATCH,FOLDER,OPTIONS)
prove_mutant = THREADS=$(THREADS) SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) \
	tools/mutant_proof.sh --top $(1) --files "$(2)" --patch $(3) --folder $(4) $(5)

# $(call prove_release,TOP,REVISION,FOLDER,OPTIONS)
prove_release = THREADS=$(THREADS) SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) \
	tools/release_proof.sh --top $(1) --release $(2) --design designs/solver.json --folder $(3) $(4)
