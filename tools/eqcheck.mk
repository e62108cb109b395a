# equivalence of each level's netlists with its RTL, by eqcheck_run.sh: the
# synthesized netlist, and the placed and the routed ones with their scan
# chains stitched. All compare against the sources that synthesis read.

EQ_CLOCKS_llr_port := core_clk rx_clk
EQ_CLOCKS_marinduque_llr := core_clk axil_clk scan_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3
EQ_BOXES_marinduque_llr := --blackbox llr_port
EQ_WALL_S ?= 3600
export EQ_WALL_S
PNR_OUT ?= build

define eqcheck_level
eqcheck-$(1): build/$(1)/synth.v
	tools/eqcheck_run.sh $(1) build/$(1)/synth.v build/$(1)/stages build/$(1)/eqcheck 0 \
	  "$(EQ_CLOCKS_$(1))" "$(EQ_BOXES_$(1))" $$(addprefix build/$(1)/sources/,$$(SYNTH_FILES_$(1)))

eqcheck-placed-$(1): $(PNR_OUT)/$(1)/placed.odb
	tools/eqcheck_run.sh $(1) $(PNR_OUT)/$(1)/placed.v build/$(1)/stages build/$(1)/eqcheck_placed 1 \
	  "$(EQ_CLOCKS_$(1))" "$(EQ_BOXES_$(1))" $$(addprefix build/$(1)/sources/,$$(SYNTH_FILES_$(1)))

eqcheck-final-$(1): $(PNR_OUT)/$(1)/final.odb
	tools/eqcheck_run.sh $(1) $(PNR_OUT)/$(1)/final.v build/$(1)/stages build/$(1)/eqcheck_final 1 \
	  "$(EQ_CLOCKS_$(1))" "$(EQ_BOXES_$(1))" $$(addprefix build/$(1)/sources/,$$(SYNTH_FILES_$(1)))
.PHONY: eqcheck-$(1) eqcheck-placed-$(1) eqcheck-final-$(1)
endef

$(foreach level,llr_port marinduque_llr,$(eval $(call eqcheck_level,$(level))))

eqcheck-port: eqcheck-llr_port
eqcheck-top: eqcheck-marinduque_llr
eqcheck: eqcheck-port eqcheck-top
eqcheck-placed: eqcheck-placed-llr_port eqcheck-placed-marinduque_llr
eqcheck-final: eqcheck-final-llr_port eqcheck-final-marinduque_llr
.PHONY: eqcheck eqcheck-port eqcheck-top eqcheck-placed eqcheck-final

# tool-free names for the top-level make file
equivalence: eqcheck
equivalence-placed: eqcheck-placed
equivalence-final: eqcheck-final
.PHONY: equivalence equivalence-placed equivalence-final

# the ECO's routed netlists against the patched sources, with the hints of
# the patched synthesis
define eqcheck_eco_level
eqcheck-eco-$(1): $(PNR_OUT)/eco/$(1)/final.odb
	tools/eqcheck_run.sh $(1) $(PNR_OUT)/eco/$(1)/final.v $(PNR_OUT)/eco/$(1)/stages $(PNR_OUT)/eco/$(1)/eqcheck_final 1 \
	  "$(EQ_CLOCKS_$(1))" "$(EQ_BOXES_$(1))" $$(ECO_FILES_$(1))
.PHONY: eqcheck-eco-$(1)
endef

$(foreach level,llr_port marinduque_llr,$(eval $(call eqcheck_eco_level,$(level))))

equivalence-eco: eqcheck-eco-llr_port eqcheck-eco-marinduque_llr
.PHONY: equivalence-eco
