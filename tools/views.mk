# hand-off views of the block and its partition, from the routed databases in
# PNR_OUT: GDS, LEF, Liberty, netlists, SPEF, stand-alone constraints and the
# pin table, each read back by the tool that takes it (views-check)

VIEWS_OUT ?= $(PNR_OUT)/views
VIEWS_CHECK := $(VIEWS_OUT)/check
VIEWS_LOGS := $(VIEWS_CHECK)/logs
VIEWS_CPUS ?= 0-2
VIEWS_PNR := taskset -c $(VIEWS_CPUS) laypnr -threads 3 -no_splash -exit
VIEWS_STA := taskset -c $(VIEWS_CPUS) sta -threads 1 -no_init -no_splash -exit
VIEWS_LAYOUT := taskset -c $(VIEWS_CPUS) openroad -threads 3 -no_splash -exit
VIEWS_KLAYOUT := taskset -c $(VIEWS_CPUS) klayout -zz
VIEWS_PYTHON := taskset -c $(VIEWS_CPUS) $(PYTHON_EXE)
VIEWS_PY := taskset -c $(VIEWS_CPUS) python3
VIEWS_LEVELS := llr_port marinduque_llr
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift

# a port's slack from the stand-alone constraints of a corner may move from
# the project's at that corner only by the rounding of the written values and
# by the two timers' choice between registers of nearly the same arrival; the
# model may move from the routed timing only by the interpolation of its tables
VIEWS_SDC_TOLERANCE := 0.005
VIEWS_MODEL_TOLERANCE := 0.010

# bounds with -ignore_clock_latency: a Liberty model holds the level's clock
# insertion inside its arcs and cannot leave it out, so these ports are listed
# but not held to the tolerance
VIEWS_MODEL_EXEMPT_marinduque_llr := core_rst_n axil_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3
VIEWS_MODEL_EXEMPT_llr_port := rx_rst_n

# the layout's targets are never prerequisites here, so that building views
# never starts a layout; the views are built again whenever the content of
# these inputs changes
VIEWS_INPUTS := $(foreach level,$(VIEWS_LEVELS),$(foreach file,final.odb final.def final.gds final.v,$(PNR_OUT)/$(level)/$(file))) \
	$(PNR_OUT)/llr_port/abstract.lef $(foreach corner,$(VIEWS_CORNERS),$(PNR_OUT)/llr_port/abstract_$(corner).lib $(PNR_OUT)/llr_port/final_$(corner).spef)

$(VIEWS_OUT)/inputs.sum: views-force
	@mkdir -p $(VIEWS_LOGS)
	@sha256sum $(VIEWS_INPUTS) > $@.new || { rm -f $@.new; echo "views: the routed databases in $(PNR_OUT) are incomplete"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views_env = LEVEL=$(1) OUT=$(PNR_OUT)/$(1) BLOCK_DIR=$(PNR_OUT) VIEWS=$(VIEWS_OUT)/$(1) CHECK=$(VIEWS_CHECK) THREADS=3

# name, command: the command timed, its wall time kept for the report
views_timed = @mkdir -p $(VIEWS_CHECK)/times; start=$$(date +%s%N); $(2); status=$$?; \
	echo "$(1) $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(VIEWS_CHECK)/times/$(1).txt; exit $$status

# level, script, log, settings: one session of the layout tool
views_pnr = $(4) $(call views_env,$(1)) $(VIEWS_PNR) flow/$(2).tcl > $(VIEWS_LOGS)/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/$(3).log; exit 1; }

# a check's verdict lines stay in NAME.result when it passes and NAME.failed
# when it fails or cannot run; name, command
views_verdict = @mkdir -p $(VIEWS_LOGS) $(VIEWS_CHECK)/times; rm -f $(VIEWS_CHECK)/$(1).failed; start=$$(date +%s%N); \
	( $(2) ) > $(VIEWS_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(VIEWS_CHECK)/times/$(1).txt; \
	grep -E '^(PASS|FAIL|NOTE)' $(VIEWS_LOGS)/$(1).log > $(VIEWS_CHECK)/$(1).lines; \
	if [ $$status -eq 0 ] && grep -q '^PASS' $(VIEWS_CHECK)/$(1).lines && ! grep -q '^FAIL' $(VIEWS_CHECK)/$(1).lines; then \
	  mv $(VIEWS_CHECK)/$(1).lines $(VIEWS_CHECK)/$(1).result; cat $(VIEWS_CHECK)/$(1).result; \
	else \
	  { cat $(VIEWS_CHECK)/$(1).lines; grep -q '^FAIL' $(VIEWS_CHECK)/$(1).lines || echo "FAIL $(1): no verdict, exit $$status"; } \
	    > $(VIEWS_CHECK)/$(1).failed; rm -f $(VIEWS_CHECK)/$(1).lines $(VIEWS_CHECK)/$(1).result; \
	  tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; \
	fi

# cell libraries of a level at one corner, for the static timer
views_sram_lib_slow := slow_1p08V_125C
views_sram_lib_typ := typ_1p20V_25C
views_sram_lib_fast := fast_1p32V_m55C
views_cell_lib_slow := slow_1p08V_125C
views_cell_lib_typ := typ_1p20V_25C
views_cell_lib_fast := fast_1p32V_m40C
views_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(views_cell_lib_$(2)).lib \
	$(foreach macro,$(PNR_SRAM_GDS_$(1)),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(views_sram_lib_$(2)).lib) \
	$(if $(filter marinduque_llr,$(1)),$(VIEWS_OUT)/llr_port/llr_port_$(2).lib)

define views_level
# GDS: the routed level's own, which a second stream from its DEF must repeat byte for byte
$(VIEWS_OUT)/$(1)/$(1).gds: $(VIEWS_OUT)/inputs.sum flow/stream.py
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	$$(call views_timed,gds-$(1),$(VIEWS_KLAYOUT) -r flow/stream.py -rd def_file=$(PNR_OUT)/$(1)/final.def \
	  -rd gds=$(VIEWS_CHECK)/$(1).restream.gds -rd macros="$(PNR_SRAM_GDS_$(1))" -rd blocks="$(PNR_BLOCK_GDS_$(1))" \
	  > $(VIEWS_LOGS)/gds-$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/gds-$(1).log; exit 1; })
	cp $(PNR_OUT)/$(1)/final.gds $$@.copy
	@sums=$$$$(sha256sum < $(PNR_OUT)/$(1)/final.gds | cut -d' ' -f1) && \
	  again=$$$$(sha256sum < $(VIEWS_CHECK)/$(1).restream.gds | cut -d' ' -f1) && \
	  copy=$$$$(sha256sum < $$@.copy | cut -d' ' -f1) && rm -f $(VIEWS_CHECK)/$(1).restream.gds && \
	  if [ "$$$$sums" = "$$$$again" ] && [ "$$$$sums" = "$$$$copy" ]; then \
	    echo "PASS gds $(1): the routed GDS, a second stream from its DEF and the copy are the same bytes (sha256 $$$$sums)" \
	      > $(VIEWS_CHECK)/gds-$(1).result; mv $$@.copy $$@; cat $(VIEWS_CHECK)/gds-$(1).result; \
	  else \
	    echo "FAIL gds $(1): routed $$$$sums, streamed again $$$$again, copy $$$$copy" | tee $(VIEWS_CHECK)/gds-$(1).failed; \
	    rm -f $$@.copy; exit 1; \
	  fi

# netlist: the routed one, which the database must write again unchanged
$(VIEWS_OUT)/$(1)/$(1).v: $(VIEWS_OUT)/inputs.sum flow/views.tcl
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	$$(call views_timed,netlist-$(1),$$(call views_pnr,$(1),views,netlist-$(1),VIEW=netlist))
	@if cmp -s $(VIEWS_CHECK)/$(1).database.v $(PNR_OUT)/$(1)/final.v; then \
	  cp $(PNR_OUT)/$(1)/final.v $$@; \
	  echo "PASS netlist $(1): final.v is the netlist that final.odb holds, with $$$$(grep -cE '^ llr_port u_port_[0-3] ' $$@) llr_port instances" \
	    > $(VIEWS_CHECK)/netlist-$(1).result; cat $(VIEWS_CHECK)/netlist-$(1).result; \
	else \
	  echo "FAIL netlist $(1): final.v differs from the netlist that final.odb holds" | tee $(VIEWS_CHECK)/netlist-$(1).failed; exit 1; \
	fi

# parasitics, one session a corner
$(VIEWS_OUT)/$(1)/$(1)_%.spef: $(VIEWS_OUT)/inputs.sum flow/views.tcl flow/setup.tcl
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	$$(call views_timed,spef-$(1)-$$*,$$(call views_pnr,$(1),views,spef-$(1)-$$*,VIEW=spef CORNER=$$*))
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# stand-alone constraints, one file a mode and corner, each written in the
# static timer with that corner alone, as sign-off times it
define views_sdc_file
$(VIEWS_OUT)/$(1)/$(1).$(2).$(3).sdc: $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1)_$(3).spef constraints/$(1).$(2).sdc \
	  scripts/views_sdc.tcl $(if $(filter marinduque_llr,$(1)),$(VIEWS_OUT)/llr_port/llr_port_$(3).lib)
	@mkdir -p $(VIEWS_LOGS)
	$$(call views_timed,constraints-$(1)-$(2)-$(3),LIBS="$$(call views_libs,$(1),$(3))" NETLIST=$(VIEWS_OUT)/$(1)/$(1).v TOP=$(1) \
	  SPEF=$(VIEWS_OUT)/$(1)/$(1)_$(3).spef CONSTRAINTS=constraints/$(1).$(2).sdc MODE=$(2) CORNER=$(3) \
	  WRITTEN=$(VIEWS_CHECK)/$(1).$(2).$(3).written.sdc SDC_OUT=$$@.new \
	  $(VIEWS_STA) scripts/views_sdc.tcl > $(VIEWS_LOGS)/constraints-$(1)-$(2)-$(3).log 2>&1 \
	  && mv $$@.new $$@ || { rm -f $$@.new; tail -20 $(VIEWS_LOGS)/constraints-$(1)-$(2)-$(3).log; exit 1; })
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_sdc_file,$(level),$(mode),$(corner))))))

# the partition's LEF and Liberty: the views that the top was built with
$(VIEWS_OUT)/llr_port/llr_port.lef: $(VIEWS_OUT)/inputs.sum
	@mkdir -p $(@D)
	cp $(PNR_OUT)/llr_port/abstract.lef $@
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/llr_port/llr_port_$(corner).lib): $(VIEWS_OUT)/llr_port/llr_port_%.lib: $(VIEWS_OUT)/inputs.sum
	@mkdir -p $(@D)
	cp $(PNR_OUT)/llr_port/abstract_$*.lib $@

# the block's LEF: laypnr's abstract with its supply pins moved from the
# strap ends to the whole TopMetal2 straps, where the chip's grid joins it,
# and no obstruction on TopMetal2, which holds only those straps
$(VIEWS_OUT)/marinduque_llr/marinduque_llr.lef: $(VIEWS_OUT)/inputs.sum flow/views.tcl scripts/views_lef.py scripts/def_pins.py
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call views_timed,lef-marinduque_llr,$(call views_pnr,marinduque_llr,views,lef-marinduque_llr,VIEW=lef) \
	  && $(VIEWS_PY) scripts/views_lef.py $(VIEWS_CHECK)/marinduque_llr.raw.lef $(PNR_OUT)/marinduque_llr/final.def $@)

# timing models, one a mode and corner, each written in a session of its own
# from that mode's and corner's stand-alone constraints: LEVEL_CORNER.lib in
# functional mode, LEVEL_shift_CORNER.lib in shift mode. The partition's
# functional ones are the views that the top was built with. The block's
# shift models are written with the partition's shift models, so that the
# lanes and chains inside the partitions are clocked as in shift mode.
views_model_name = $(1)_$(if $(filter func,$(2)),,$(2)_)$(3)
views_block_lib_files = $(if $(filter marinduque_llr,$(1)),$(if $(filter shift,$(2)),$(VIEWS_OUT)/llr_port/$(call views_model_name,llr_port,$(2),$(3)).lib))
views_block_libs = $(if $(call views_block_lib_files,$(1),$(2),$(3)),BLOCK_LIBS=$(call views_block_lib_files,$(1),$(2),$(3)))
define views_model_file
$(VIEWS_OUT)/$(1)/$(call views_model_name,$(1),$(2),$(3)).lib: $(VIEWS_OUT)/inputs.sum flow/views_model.tcl \
	  $(VIEWS_OUT)/$(1)/$(1).$(2).$(3).sdc $(VIEWS_OUT)/$(1)/$(1)_$(3).spef $(call views_block_lib_files,$(1),$(2),$(3))
	$$(call views_timed,liberty-$(1)-$(2)-$(3),$$(call views_pnr,$(1),views_model,liberty-$(1)-$(2)-$(3),\
	  VIEW=model MODE=$(2) CORNER=$(3) $(call views_block_libs,$(1),$(2),$(3))))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_file,marinduque_llr,$(mode),$(corner)))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_file,llr_port,shift,$(corner))))

# pin table, and its order against the lane and hub pin orders
$(VIEWS_OUT)/marinduque_llr/marinduque_llr_pins.csv: $(VIEWS_OUT)/inputs.sum scripts/pin_table.py scripts/def_pins.py \
	  flow/llr_port.tcl flow/marinduque_llr.tcl
	@mkdir -p $(@D)
	$(call views_verdict,pins,$(VIEWS_PY) scripts/pin_table.py $(PNR_OUT)/marinduque_llr/final.def $@ \
	  --port-settings flow/llr_port.tcl --top-settings flow/marinduque_llr.tcl --partition-def $(PNR_OUT)/llr_port/final.def)

VIEWS_FILES := $(foreach level,$(VIEWS_LEVELS),$(foreach suffix,.gds .v .lef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),.$(mode).$(corner).sdc)),$(VIEWS_OUT)/$(level)/$(level)$(suffix))) \
	$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(level)/$(level)_shift_$(corner).lib)) \
	$(VIEWS_OUT)/marinduque_llr/marinduque_llr_pins.csv

# checks

# abstracts in the layout tool and in KLayout, GDS in KLayout, against the
# routed DEF, and in KLayout every shape of both within the level's outline
views_supply_marinduque_llr := --supply-layer TopMetal2
define views_layout_check
$(VIEWS_CHECK)/lef-$(1).result: $(VIEWS_OUT)/$(1)/$(1).lef flow/views_readback.tcl scripts/views_check.py scripts/def_pins.py
	$$(call views_verdict,lef-$(1),LEVEL=$(1) LEF=$(VIEWS_OUT)/$(1)/$(1).lef DUMP=$(VIEWS_CHECK)/$(1).lef.dump \
	  $(VIEWS_LAYOUT) flow/views_readback.tcl && \
	  $(VIEWS_PY) scripts/views_check.py lef-dump $(PNR_OUT)/$(1)/final.def $(VIEWS_CHECK)/$(1).lef.dump $(views_supply_$(1)))
$(VIEWS_CHECK)/klayout-$(1).result: $(VIEWS_OUT)/$(1)/$(1).lef $(VIEWS_OUT)/$(1)/$(1).gds scripts/views_klayout.py scripts/def_pins.py
	$$(call views_verdict,klayout-$(1),$(VIEWS_PYTHON) scripts/views_klayout.py $(1) $(PNR_OUT)/$(1)/final.def \
	  $(VIEWS_OUT)/$(1)/$(1).lef $(VIEWS_OUT)/$(1)/$(1).gds $(views_supply_$(1)))

# parasitics: every loaded driver annotated in the static timer at each
# corner, the partition's equal to those that its timing views were written
# with, and the spread between the corners stated
$(VIEWS_CHECK)/spef-$(1).result: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef \
	  $(VIEWS_CHECK)/$(1).func.$(corner).sta_plain.tsv) scripts/views_check.py
	$$(call views_verdict,spef-$(1),grep -h '^PASS parasitics' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/sta-plain-$(1)-func-$(corner).log) && \
	  $(VIEWS_PY) scripts/views_check.py spef-same $(1) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef)\
	  $(if $(filter llr_port,$(1)), && status=0 && for corner in $(VIEWS_CORNERS); do \
	    cmp -s $(VIEWS_OUT)/$(1)/$(1)_$$$$corner.spef $(PNR_OUT)/llr_port/final_$$$$corner.spef \
	    || { echo "FAIL spef $(1): $$$$corner differs from the SPEF that the partition's timing views were written with"; status=1; }; done && \
	  [ $$$$status -eq 0 ] && echo "PASS spef $(1): each corner's file is the one that the partition's timing views were written with"))
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_layout_check,$(level))))

# level, mode, corner: the stand-alone constraints in the static timer
# against the project's constraints there, with the sign-off helpers; and
# against the project's constraints in the layout tool, for the record
define views_sdc_check
$(VIEWS_CHECK)/$(1).$(2).$(3).sta_plain.tsv: $(VIEWS_OUT)/$(1)/$(1).$(2).$(3).sdc $(VIEWS_OUT)/$(1)/$(1)_$(3).spef $(VIEWS_OUT)/$(1)/$(1).v \
	  scripts/views_sta.tcl flow/port_slacks.tcl $(if $(filter marinduque_llr,$(1)),$(VIEWS_OUT)/llr_port/llr_port_$(3).lib)
	$$(call views_timed,sta-plain-$(1)-$(2)-$(3),LIBS="$$(call views_libs,$(1),$(3))" NETLIST=$(VIEWS_OUT)/$(1)/$(1).v TOP=$(1) \
	  SPEF=$(VIEWS_OUT)/$(1)/$(1)_$(3).spef CONSTRAINTS=$(VIEWS_OUT)/$(1)/$(1).$(2).$(3).sdc SLACKS=$$@ \
	  $(VIEWS_STA) scripts/views_sta.tcl > $(VIEWS_LOGS)/sta-plain-$(1)-$(2)-$(3).log 2>&1 \
	  || { rm -f $$@; tail -20 $(VIEWS_LOGS)/sta-plain-$(1)-$(2)-$(3).log; exit 1; })
$(VIEWS_CHECK)/$(1).$(2).$(3).sta_project.tsv: constraints/$(1).$(2).sdc $(VIEWS_OUT)/$(1)/$(1)_$(3).spef $(VIEWS_OUT)/$(1)/$(1).v \
	  scripts/views_sta.tcl flow/port_slacks.tcl $(if $(filter marinduque_llr,$(1)),$(VIEWS_OUT)/llr_port/llr_port_$(3).lib)
	$$(call views_timed,sta-project-$(1)-$(2)-$(3),SPEF_FIRST=1 LIBS="$$(call views_libs,$(1),$(3))" NETLIST=$(VIEWS_OUT)/$(1)/$(1).v \
	  TOP=$(1) SPEF=$(VIEWS_OUT)/$(1)/$(1)_$(3).spef CONSTRAINTS=constraints/$(1).$(2).sdc SLACKS=$$@ \
	  $(VIEWS_STA) scripts/views_sta.tcl > $(VIEWS_LOGS)/sta-project-$(1)-$(2)-$(3).log 2>&1 \
	  || { rm -f $$@; tail -20 $(VIEWS_LOGS)/sta-project-$(1)-$(2)-$(3).log; exit 1; })
$(VIEWS_CHECK)/$(1).$(2).$(3).pnr_project.tsv: constraints/$(1).$(2).sdc $(VIEWS_OUT)/$(1)/$(1)_$(3).spef flow/views_model.tcl flow/port_slacks.tcl
	$$(call views_timed,pnr-project-$(1)-$(2)-$(3),$$(call views_pnr,$(1),views_model,pnr-project-$(1)-$(2)-$(3),\
	  VIEW=ports CORNER=$(3) CONSTRAINTS=constraints/$(1).$(2).sdc SLACKS=$$@))
$(VIEWS_CHECK)/sdc-$(1)-$(2)-$(3).result: $(VIEWS_CHECK)/$(1).$(2).$(3).sta_project.tsv $(VIEWS_CHECK)/$(1).$(2).$(3).sta_plain.tsv \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).pnr_project.tsv scripts/views_check.py
	$$(call views_verdict,sdc-$(1)-$(2)-$(3),$(VIEWS_PY) scripts/views_check.py compare "sdc $(1) $(2) $(3)" \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).sta_project.tsv $(VIEWS_CHECK)/$(1).$(2).$(3).sta_plain.tsv $(VIEWS_SDC_TOLERANCE) \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).sdc_difference.tsv && \
	  $(VIEWS_PY) scripts/views_check.py compare "NOTE timers $(1) $(2) $(3): the stand-alone constraints in the static timer against the project's in the layout tool" \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).pnr_project.tsv $(VIEWS_CHECK)/$(1).$(2).$(3).sta_plain.tsv 0 \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).timer_difference.tsv --report-only)
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_sdc_check,$(level),$(mode),$(corner))))))

define views_plain_check
$(VIEWS_CHECK)/plain-$(1)-$(2)-$(3).result: $(VIEWS_OUT)/$(1)/$(1).$(2).$(3).sdc scripts/views_check.py
	$$(call views_verdict,plain-$(1)-$(2)-$(3),$(VIEWS_PY) scripts/views_check.py plain-sdc $(VIEWS_OUT)/$(1)/$(1).$(2).$(3).sdc)
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_plain_check,$(level),$(mode),$(corner))))))

# level, mode, corner: a model in the static timer, inside a harness with
# the level's ports, against the routed database with the same constraints
# and the same partition views, both with budgets from the clock pins and no
# credit for common clock paths; the credit that the model gives up is stated
# beside it
VIEWS_MODEL_SETS := marinduque_llr.func marinduque_llr.shift llr_port.func llr_port.shift
define views_harness
$(VIEWS_CHECK)/$(1).harness.v: $(VIEWS_OUT)/$(1)/$(1).v scripts/views_check.py
	$(VIEWS_PY) scripts/views_check.py harness $$< $(1) views_harness $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_harness,$(level))))
define views_model_check
$(VIEWS_CHECK)/$(1).$(2).$(3).boundary.sdc: $(VIEWS_OUT)/$(1)/$(1).$(2).$(3).sdc scripts/views_check.py
	$(VIEWS_PY) scripts/views_check.py boundary-sdc $$< $$@
$(VIEWS_CHECK)/$(1).$(2).$(3).database.tsv: $(VIEWS_CHECK)/$(1).$(2).$(3).boundary.sdc $(VIEWS_OUT)/$(1)/$(1)_$(3).spef \
	  flow/views_model.tcl flow/port_slacks.tcl $(call views_block_lib_files,$(1),$(2),$(3))
	$$(call views_timed,database-$(1)-$(2)-$(3),$$(call views_pnr,$(1),views_model,database-$(1)-$(2)-$(3),\
	  VIEW=ports CORNER=$(3) CONSTRAINTS=$$< SLACKS=$$@ COMMON_PATH_CREDIT=0 $(call views_block_libs,$(1),$(2),$(3))))
$(VIEWS_CHECK)/$(1).$(2).$(3).credit.tsv: $(VIEWS_CHECK)/$(1).$(2).$(3).boundary.sdc $(VIEWS_OUT)/$(1)/$(1)_$(3).spef \
	  flow/views_model.tcl flow/port_slacks.tcl $(call views_block_lib_files,$(1),$(2),$(3))
	$$(call views_timed,credit-$(1)-$(2)-$(3),$$(call views_pnr,$(1),views_model,credit-$(1)-$(2)-$(3),\
	  VIEW=ports CORNER=$(3) CONSTRAINTS=$$< SLACKS=$$@ COMMON_PATH_CREDIT=1 $(call views_block_libs,$(1),$(2),$(3))))
$(VIEWS_CHECK)/$(1).$(2).$(3).model.tsv: $(VIEWS_CHECK)/$(1).$(2).$(3).boundary.sdc $(VIEWS_CHECK)/$(1).harness.v \
	  $(VIEWS_OUT)/$(1)/$(call views_model_name,$(1),$(2),$(3)).lib scripts/views_sta.tcl flow/port_slacks.tcl
	$$(call views_timed,model-timing-$(1)-$(2)-$(3),LIBS=$(VIEWS_OUT)/$(1)/$(call views_model_name,$(1),$(2),$(3)).lib \
	  NETLIST=$(VIEWS_CHECK)/$(1).harness.v TOP=views_harness CONSTRAINTS=$$< SLACKS=$$@ \
	  $(VIEWS_STA) scripts/views_sta.tcl > $(VIEWS_LOGS)/model-timing-$(1)-$(2)-$(3).log 2>&1 \
	  || { rm -f $$@; tail -20 $(VIEWS_LOGS)/model-timing-$(1)-$(2)-$(3).log; exit 1; })
$(VIEWS_CHECK)/model-$(1)-$(2)-$(3).result: $(VIEWS_CHECK)/$(1).$(2).$(3).database.tsv $(VIEWS_CHECK)/$(1).$(2).$(3).model.tsv \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).credit.tsv $(VIEWS_OUT)/$(1)/$(call views_model_name,$(1),$(2),$(3)).lib \
	  $(VIEWS_OUT)/$(1)/$(1).lef scripts/views_check.py
	$$(call views_verdict,model-$(1)-$(2)-$(3),$(VIEWS_PY) scripts/views_check.py model-contents \
	  $(VIEWS_OUT)/$(1)/$(call views_model_name,$(1),$(2),$(3)).lib --level $(1) --mode $(2) --lef $(VIEWS_OUT)/$(1)/$(1).lef && \
	  $(VIEWS_PY) scripts/views_check.py compare "model $(1) $(2) $(3)" $(VIEWS_CHECK)/$(1).$(2).$(3).database.tsv \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).model.tsv $(VIEWS_MODEL_TOLERANCE) $(VIEWS_CHECK)/$(1).$(2).$(3).model_difference.tsv \
	  --exempt "$(VIEWS_MODEL_EXEMPT_$(1))" && \
	  $(VIEWS_PY) scripts/views_check.py compare "NOTE common clock path credit $(1) $(2) $(3) that the model gives up" \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).database.tsv $(VIEWS_CHECK)/$(1).$(2).$(3).credit.tsv 0 \
	  $(VIEWS_CHECK)/$(1).$(2).$(3).credit_difference.tsv --report-only)
endef
$(foreach set,$(VIEWS_MODEL_SETS),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_model_check,$(basename $(set)),$(subst .,,$(suffix $(set))),$(corner)))))

# every check of the project's own seen to fail on a bad input: a DEF with two
# lane pins swapped for the pin order and the layout readbacks, the
# partition's GDS and LEF with one shape each moved 0.5 um past the south edge
# for the outline in KLayout, a slack moved past the tolerance for the timing
# comparisons of both modes' models and of the stand-alone constraints, a
# shift model of the block written with the partition's functional views, in
# which the receive lanes have no arcs, for the model contents, and the
# project's own constraints, which source the sign-off helpers, for the
# plain-constraint check
#
# The KLayout readback and the model comparisons are run here on the views
# and timing tables, not after their own results, so that these cases still
# run while the block's views fail them.
VIEWS_BAD := $(VIEWS_CHECK)/bad
$(VIEWS_CHECK)/bad-input.result: $(VIEWS_OUT)/marinduque_llr/marinduque_llr_pins.csv $(VIEWS_CHECK)/lef-marinduque_llr.result \
	  $(foreach level,$(VIEWS_LEVELS),$(VIEWS_OUT)/$(level)/$(level).lef $(VIEWS_OUT)/$(level)/$(level).gds) \
	  $(foreach mode,func shift,$(VIEWS_CHECK)/marinduque_llr.$(mode).slow.model.tsv $(VIEWS_CHECK)/marinduque_llr.$(mode).slow.database.tsv) \
	  $(VIEWS_CHECK)/marinduque_llr.func.slow.sta_project.tsv $(VIEWS_CHECK)/marinduque_llr.func.slow.sta_plain.tsv \
	  flow/views_model.tcl scripts/views_bad_input.py scripts/views_klayout.py scripts/def_pins.py
	$(call views_verdict,bad-input,mkdir -p $(VIEWS_BAD) && \
	  $(VIEWS_PY) scripts/views_bad_input.py swap-pins $(PNR_OUT)/marinduque_llr/final.def $(VIEWS_BAD)/swapped.def 'rx_data_0[9]' 'rx_data_0[8]' && \
	  $(VIEWS_PYTHON) scripts/views_bad_input.py move-shape $(VIEWS_OUT)/llr_port/llr_port.gds $(PNR_OUT)/llr_port/final.def \
	    $(VIEWS_BAD)/moved.gds 67/0 0.5 && \
	  $(VIEWS_PY) scripts/views_bad_input.py move-rect $(VIEWS_OUT)/llr_port/llr_port.lef $(VIEWS_BAD)/moved.lef Metal1 0.5 && \
	  $(VIEWS_PY) scripts/views_bad_input.py shift-slack $(VIEWS_CHECK)/marinduque_llr.func.slow.model.tsv $(VIEWS_BAD)/model.tsv \
	    'hub_in_data[0]' setup 0.02 && \
	  $(VIEWS_PY) scripts/views_bad_input.py shift-slack $(VIEWS_CHECK)/marinduque_llr.shift.slow.model.tsv $(VIEWS_BAD)/shift_model.tsv \
	    'scan_in[0]' setup 0.02 && \
	  $(VIEWS_PY) scripts/views_bad_input.py shift-slack $(VIEWS_CHECK)/marinduque_llr.func.slow.sta_plain.tsv $(VIEWS_BAD)/sdc.tsv \
	    's_axil_wdata[28]' setup 0.010 && \
	  mkdir -p $(VIEWS_BAD)/views && \
	  ln -sf $(abspath $(VIEWS_OUT)/marinduque_llr/marinduque_llr.shift.slow.sdc $(VIEWS_OUT)/marinduque_llr/marinduque_llr_slow.spef) \
	    $(VIEWS_BAD)/views/ && \
	  LEVEL=marinduque_llr OUT=$(PNR_OUT)/marinduque_llr BLOCK_DIR=$(PNR_OUT) VIEWS=$(VIEWS_BAD)/views CHECK=$(VIEWS_BAD) THREADS=3 \
	    VIEW=model MODE=shift CORNER=slow $(VIEWS_PNR) flow/views_model.tcl > $(VIEWS_BAD)/shift-model-functional-views.log 2>&1 && \
	  status=0; \
	  expect() { name=$$1; shift; "$$@" > $(VIEWS_BAD)/$$name.log 2>&1; code=$$?; \
	    if [ $$code -eq 1 ] && grep -q '^FAIL' $(VIEWS_BAD)/$$name.log; then \
	      echo "PASS bad input $$name: $$(grep '^FAIL' $(VIEWS_BAD)/$$name.log | head -1)"; \
	    else echo "FAIL bad input $$name: exit $$code without a verdict of failure"; status=1; fi; }; \
	  expect pin-order $(VIEWS_PY) scripts/pin_table.py $(VIEWS_BAD)/swapped.def $(VIEWS_BAD)/pins.csv \
	    --port-settings flow/llr_port.tcl --top-settings flow/marinduque_llr.tcl; \
	  expect lef-readback $(VIEWS_PY) scripts/views_check.py lef-dump $(VIEWS_BAD)/swapped.def $(VIEWS_CHECK)/marinduque_llr.lef.dump \
	    --supply-layer TopMetal2; \
	  expect klayout-readback $(VIEWS_PYTHON) scripts/views_klayout.py marinduque_llr $(VIEWS_BAD)/swapped.def \
	    $(VIEWS_OUT)/marinduque_llr/marinduque_llr.lef $(VIEWS_OUT)/marinduque_llr/marinduque_llr.gds --supply-layer TopMetal2; \
	  expect outline-extent $(VIEWS_PYTHON) scripts/views_klayout.py llr_port $(PNR_OUT)/llr_port/final.def \
	    $(VIEWS_BAD)/moved.lef $(VIEWS_BAD)/moved.gds; \
	  for view in lef gds; do grep -q "^FAIL klayout $$view extent llr_port: 1 shape on 1 of" $(VIEWS_BAD)/outline-extent.log \
	    || { echo "FAIL bad input outline-extent: the $$view extent did not fail on the one moved shape alone"; status=1; }; done; \
	  expect model-compare $(VIEWS_PY) scripts/views_check.py compare "model marinduque_llr func slow" $(VIEWS_CHECK)/marinduque_llr.func.slow.database.tsv \
	    $(VIEWS_BAD)/model.tsv $(VIEWS_MODEL_TOLERANCE) $(VIEWS_BAD)/model_difference.tsv --exempt "$(VIEWS_MODEL_EXEMPT_marinduque_llr)"; \
	  expect shift-model-compare $(VIEWS_PY) scripts/views_check.py compare "model marinduque_llr shift slow" \
	    $(VIEWS_CHECK)/marinduque_llr.shift.slow.database.tsv $(VIEWS_BAD)/shift_model.tsv $(VIEWS_MODEL_TOLERANCE) \
	    $(VIEWS_BAD)/shift_model_difference.tsv --exempt "$(VIEWS_MODEL_EXEMPT_marinduque_llr)"; \
	  expect sdc-compare $(VIEWS_PY) scripts/views_check.py compare "sdc marinduque_llr func slow" \
	    $(VIEWS_CHECK)/marinduque_llr.func.slow.sta_project.tsv $(VIEWS_BAD)/sdc.tsv $(VIEWS_SDC_TOLERANCE) \
	    $(VIEWS_BAD)/sdc_difference.tsv; \
	  expect shift-model-contents $(VIEWS_PY) scripts/views_check.py model-contents $(VIEWS_BAD)/views/marinduque_llr_shift_slow.lib \
	    --level marinduque_llr --mode shift --lef $(VIEWS_OUT)/marinduque_llr/marinduque_llr.lef; \
	  expect plain-sdc $(VIEWS_PY) scripts/views_check.py plain-sdc constraints/marinduque_llr.func.sdc; \
	  rm -f $(VIEWS_BAD)/swapped.def $(VIEWS_BAD)/moved.gds; [ $$status -eq 0 ])

VIEWS_RESULTS := $(foreach level,$(VIEWS_LEVELS),gds-$(level) netlist-$(level) spef-$(level) lef-$(level) klayout-$(level)) pins \
	$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	  plain-$(level)-$(mode)-$(corner) sdc-$(level)-$(mode)-$(corner)))) \
	$(foreach set,$(VIEWS_MODEL_SETS),$(foreach corner,$(VIEWS_CORNERS),model-$(subst .,-,$(set))-$(corner))) bad-input

# the static timer's sessions, one thread each, three side by side
VIEWS_STA_TABLES := $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(foreach kind,sta_plain sta_project,$(VIEWS_CHECK)/$(level).$(mode).$(corner).$(kind).tsv)))) \
	$(foreach set,$(VIEWS_MODEL_SETS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$(set).$(corner).model.tsv))
views-sta-tables: $(VIEWS_STA_TABLES)

# every check runs, the report gathers their verdicts and times, and the
# target fails at the end if any check failed
views-check: $(VIEWS_FILES)
	@status=0; $(MAKE) --no-print-directory -j3 views-sta-tables || status=1; for result in $(filter-out gds-% netlist-% pins,$(VIEWS_RESULTS)); do \
	  $(MAKE) --no-print-directory $(VIEWS_CHECK)/$$result.result || status=1; done; \
	{ echo "views of $(PNR_OUT), checked $$(date -u +%Y-%m-%dT%H:%MZ)"; echo; \
	  for result in $(VIEWS_RESULTS); do \
	    if [ -f $(VIEWS_CHECK)/$$result.result ]; then cat $(VIEWS_CHECK)/$$result.result; \
	    elif [ -f $(VIEWS_CHECK)/$$result.failed ]; then cat $(VIEWS_CHECK)/$$result.failed; \
	    else echo "FAIL $$result: did not run"; status=1; fi; done; \
	  echo; echo "wall time of each step"; cat $(VIEWS_CHECK)/times/*.txt; } > $(VIEWS_OUT)/views_check.rpt; \
	grep -c '^PASS' $(VIEWS_OUT)/views_check.rpt | sed 's/$$/ checks passed/'; grep '^FAIL' $(VIEWS_OUT)/views_check.rpt; \
	echo "report: $(VIEWS_OUT)/views_check.rpt"; exit $$status

views-of-layout: $(VIEWS_FILES)
	$(MAKE) --no-print-directory views-check

.PHONY: views-of-layout views-check views-sta-tables views-force
