# ============================================================================
# synth.mk : synthesis and equivalence targets for both levels
# ============================================================================

SYNTH_DIR     ?= $(BUILD)/synth
SENSOR_LIB    ?= views/supply_sensor_ss.lib
SYNTH_VT      ?= RVT LVT
EQ_BUDGET_S   ?= 3600

NLDM          := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY := $(foreach vt,$(SYNTH_VT), \
                   $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                 $(NLDM)/fakeram7_64x256.lib

SYNTH_SCRIPT  := tools/synth_block.tcl

# Sources and defines of each level from the product's design files
design_item    = $(shell $(PYTHON_EXE) scripts/design_info.py $(1) $(2))
SYNTH_RTL_rxs_slice := $(sort $(call design_item,$(SLICE_DESIGN),files))
SYNTH_RTL_rxs_top   := $(sort $(call design_item,$(TOP_DESIGN),files))
SYNTH_DEFINES_rxs_slice := $(call design_item,$(SLICE_DESIGN),defines)
SYNTH_DEFINES_rxs_top   := $(call design_item,$(TOP_DESIGN),defines)
SYNTH_RTL     := $(SYNTH_RTL_rxs_slice)
SYNTH_SDC_rxs_slice := $(SLICE_SDC_LOCAL)
SYNTH_SDC_rxs_top   := $(TOP_SDC_LOCAL)

.PHONY: synth-slice synth-top equivalence-slice synth-stamp-force

synth-slice: $(SYNTH_DIR)/rxs_slice/synth.v
synth-top:   $(SYNTH_DIR)/rxs_top/synth.v

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# The stamp is rewritten only when the hashes differ.
$(SYNTH_DIR)/%/inputs.sha256: synth-stamp-force
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "$(SYNTH_VT)"; \
	   echo "$(SYNTH_DEFINES_$*)"; \
	   sha256sum $(SYNTH_RTL_$*) $(SYNTH_SCRIPT) tools/synth.mk $(SYNTH_SDC_$*) /opt/signoff/sdc.tcl \
	             $(if $(filter rxs_top,$*),$(SENSOR_LIB)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/rxs_slice/synth.v: $(SYNTH_DIR)/rxs_slice/inputs.sha256
	@rm -f $@
	@echo "synthesis of rxs_slice ($(PRODUCT)), log in $(@D)/synth.log"
	@gatesyn $(SYNTH_SCRIPT) rxs_slice $(@D) "$(SYNTH_RTL_rxs_slice)" "$(SYNTH_LIBERTY)" "$(SYNTH_DEFINES_rxs_slice)" \
	  $(SYNTH_SDC_rxs_slice) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cp $(SYNTH_SDC_rxs_slice) $(@D)/synth.sdc
	@grep -E "FLOW-04[0-2]" $(@D)/synth.log

$(SYNTH_DIR)/rxs_top/synth.v: $(SYNTH_DIR)/rxs_top/inputs.sha256
	@rm -f $@
	@echo "synthesis of rxs_top ($(PRODUCT)), log in $(@D)/synth.log"
	@gatesyn $(SYNTH_SCRIPT) rxs_top $(@D) "$(SYNTH_RTL_rxs_top)" "$(SYNTH_LIBERTY) $(SENSOR_LIB)" "$(SYNTH_DEFINES_rxs_top)" \
	  $(SYNTH_SDC_rxs_top) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cp $(SYNTH_SDC_rxs_top) $(@D)/synth.sdc
	@grep -E "FLOW-04[0-2]" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Equivalence, slice netlist against RTL
# ----------------------------------------------------------------------------

EQ_NETLIST    ?= $(SYNTH_DIR)/rxs_slice/synth.v
EQ_STAGES     ?= $(SYNTH_DIR)/rxs_slice/stages

equivalence-slice: $(EQ_NETLIST)
	@echo "equivalence of $(EQ_NETLIST) with the RTL, log in $(SYNTH_DIR)/rxs_slice/eq/eqcheck.log"
	@EQ_LIBERTY="$(strip $(SYNTH_LIBERTY))" EQ_RTL="$(EQ_RTL_rxs_slice)" EQ_CLOCKS=clk EQ_BUDGET_S=$(EQ_BUDGET_S) \
	  tools/eqcheck_block.sh rxs_slice $(SYNTH_DIR)/rxs_slice/eq $(EQ_NETLIST) $(EQ_STAGES)
