# equivalence of each level's synthesized netlist with its RTL, by eqcheck.
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder behind build/ with its inputs in in/ below.

EQ_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAM_LIBS := $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQ_CLOCKS_llr_port := core_clk rx_clk
EQ_CLOCKS_marinduque_llr := core_clk axil_clk scan_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3
EQ_BOXES_marinduque_llr := --blackbox llr_port
EQ_WALL_S ?= 3600
comma := ,

define eqcheck_level
eqcheck-$(1): build/$(1)/synth.v
	@dir=$$$$(realpath build)/$(1)/eqcheck; rm -rf $$$$dir; mkdir -p $$$$dir/in || exit 1; \
	gatesyn ref --top $(1) --lib $(EQ_CELL_LIB) $(foreach lib,$(EQ_SRAM_LIBS),--lib $(lib)) $(EQ_BOXES_$(1)) \
	  --findings $$$$dir/in/ref.findings -o $$$$dir/in/ref.v $$(addprefix build/$(1)/sources/,$$(SYNTH_FILES_$(1))) > $$$$dir/ref.log 2>&1 \
	  || { tail -20 $$$$dir/ref.log; exit 1; }; \
	cp build/$(1)/synth.v $$$$dir/in/net.v && cp -r build/$(1)/stages $$$$dir/in/stages || exit 1; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$$$dir/in/ref.findings; then \
	  golden_x=dont_care; echo "golden_x: dont_care, since the reference holds:"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $$$$dir/in/ref.findings; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_CELL_LIB) $(EQ_SRAM_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$$$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(EQ_CLOCKS_$(1)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$$$dir/job.yaml || exit 1; \
	cd $$$$dir || exit 1; eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	grep -h "Verdict" run.log || tail -5 run.log; \
	exit $$$$status
.PHONY: eqcheck-$(1)
endef

$(foreach level,llr_port marinduque_llr,$(eval $(call eqcheck_level,$(level))))

eqcheck-port: eqcheck-llr_port
eqcheck-top: eqcheck-marinduque_llr
eqcheck: eqcheck-port eqcheck-top
.PHONY: eqcheck eqcheck-port eqcheck-top
