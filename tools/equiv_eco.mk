# =============================================================================
# equiv_eco.mk : eqcheck of each ECO step's netlist against its patched RTL
# =============================================================================

# The hints come from the synthesis of the step's own patched RTL. With the
# hints of the 1.0 synthesis no relation was found within the budget.

.PHONY: equiv_metal equiv_release

# In release 1.1 the core reset waits for the ring side's flag, so eqcheck
# no longer finds it unaided (no relation within 500 s). Both resets are
# named and held for 16 ticks, which pass two clk_ring and three clk_core
# flip-flops, and registers that no reset sets are chosen after it. The
# proof then covers the states that follow a reset.
EQUIV_ECO_RESET = EQUIV_RESET="{rst_core_n: 0, rst_ring_n: 0}" EQUIV_RESET_CYCLES=16 \
                  EQUIV_UNSET=chosen_after_reset

# equiv_eco STEP: reference from the step's patched RTL, netlist with the
# spares renamed and the clock-gate copies merged, and the check
define equiv_eco
$(ECO_DIR)/$(1)/equiv/ref/rfe.v: $(ECO_DIR)/$(1)/src/design.json tools/equiv_eco.mk
	@mkdir -p $$(@D)
	$(SYNTH_TOOL) ref --top rfe -G EQ_TAPS=$(EQ_TAPS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $$@.findings --threads $(EQUIV_THREADS) -o $$@ \
	    $$(sort $$(wildcard $(ECO_DIR)/$(1)/src/rtl/*.sv)) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

# Used spare flip-flops take the names of their registers from the step's
# register map (the datasheet's section 9.6)
$(ECO_DIR)/$(1)/equiv/final_merged.v: $(ECO_DIR)/$(1)/final.def tools/equiv_gate_copies.py tools/equiv_rename.py
	@mkdir -p $$(@D)
	python3 tools/equiv_rename.py $(ECO_DIR)/$(1)/final.v $(ECO_DIR)/$(1)/registers.txt $$(@D)/final_renamed.v
	python3 tools/equiv_gate_copies.py $$(@D)/final_renamed.v $$@

equiv_$(1): $(ECO_DIR)/$(1)/equiv/final_merged.v $(ECO_DIR)/$(1)/equiv/ref/rfe.v $(ECO_DIR)/$(1)/synth.v
	EQUIV_REF=$(ECO_DIR)/$(1)/equiv/ref/rfe.v EQUIV_STAGES=$(ECO_DIR)/$(1)/synth_stages EQUIV_LIBS="$(strip $(EQUIV_LIBS))" \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_ECO_RESET) \
	    tools/equiv.sh $(ECO_DIR)/$(1)/equiv/final_merged.v $(ECO_DIR)/$(1)/equiv/final
endef

$(eval $(call equiv_eco,metal))
$(eval $(call equiv_eco,release))

# The release netlist with one inverter made a buffer must fail under the
# same settings, as not equivalent.
equiv_release_case: $(ECO_DIR)/release/equiv/final_merged.v $(ECO_DIR)/release/equiv/ref/rfe.v $(ECO_DIR)/release/synth.v
	@mkdir -p $(ECO_DIR)/release/equiv/case
	python3 tests/cases/inverted_gate.py $(ECO_DIR)/release/equiv/final_merged.v $(ECO_DIR)/release/equiv/case/inverted_gate.v
	@status=0; EQUIV_REF=$(ECO_DIR)/release/equiv/ref/rfe.v EQUIV_STAGES=$(ECO_DIR)/release/synth_stages \
	    EQUIV_LIBS="$(strip $(EQUIV_LIBS))" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_ECO_RESET) \
	    tools/equiv.sh $(ECO_DIR)/release/equiv/case/inverted_gate.v $(ECO_DIR)/release/equiv/case/check || status=$$?; \
	if [ $$status -eq 1 ]; then echo "inverted_gate: not equivalent, as it must be"; \
	else echo "inverted_gate: eqcheck exit $$status where 1 (not equivalent) was due"; exit 1; fi

.PHONY: equiv_release_case
