# functional ECO of both levels on the routed layouts of the frozen design
# (PNR_OUT/LEVEL/final.odb): the patched copy of the sources, its synthesis
# with gatesyn, the target netlist with the layout's scan, laypnr's netlist
# update on the routed database, hold repair and finishing as in the frozen
# flow, and GDS; the ECO'd partition's views feed the top's ECO

ECO_OUT ?= $(PNR_OUT)/eco
ECO_TREE := $(ECO_OUT)/src/tree
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_COPIED := rtl tb tests model designs design.json
ECO_DESIGN_llr_port := $(ECO_OUT)/src/designs/llr_port.json
ECO_DESIGN_marinduque_llr := $(ECO_OUT)/src/design.json
ECO_BLOCK_VIEWS_marinduque_llr := $(foreach corner,slow typ fast,$(ECO_OUT)/llr_port/abstract_$(corner).lib) $(ECO_OUT)/llr_port/abstract.lef
ECO_HOLD_STAGES := eco_fast_func:fast:func eco_fast_shift:fast:shift eco_slow_shift:slow:shift

# patched copy of the sources, remade when a patch or a frozen source changes
$(ECO_OUT)/src/sources.sum: $(ECO_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED) 2>/dev/null) FORCE
	$(pnr_stamp)
$(ECO_DESIGN_marinduque_llr) $(ECO_DESIGN_llr_port) &: $(ECO_OUT)/src/sources.sum
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	git ls-files $(ECO_COPIED) | xargs cp --parents -t $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_TREE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_TREE) $(ECO_OUT)/src design.json designs/llr_port.json
eco-sources: $(ECO_DESIGN_marinduque_llr) $(ECO_DESIGN_llr_port)
.PHONY: eco-sources

# level, stage, script, log: a laypnr session on the ECO's layout, on eight pinned threads
eco_run = LEVEL=$(1) OUT=$(ECO_OUT)/$(1) BLOCK_DIR=$(ECO_OUT) NETLIST=$(ECO_OUT)/$(1)/synth.v SDC=$(PNR_SDC_$(1)) \
	  REPAIR_SETTINGS=$(PNR_REPAIR) ROUTE_SETTINGS=tools/pnr_route.tcl THREADS=8 ROUTE_SECONDS=$(PNR_ROUTE_SECONDS) \
	  $(PNR_ROUTE) flow/$(2).tcl > $(ECO_OUT)/$(1)/$(3).log 2>&1 || { tail -20 $(ECO_OUT)/$(1)/$(3).log; exit 1; }

define eco_level
ECO_FILES_$(1) = $$(if $$(wildcard $(ECO_DESIGN_$(1))),$$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_$(1))))

$(ECO_OUT)/$(1)/synth.v: $(ECO_DESIGN_$(1)) tools/synth.tcl constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	gatesyn --run-record $$(@D)/synth.run.json tools/synth.tcl $(1) $$(@D) $$(ECO_FILES_$(1)) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log

$(ECO_OUT)/$(1)/target.v: scripts/eco_target.py $(ECO_OUT)/$(1)/synth.v $(PNR_OUT)/$(1)/final.odb
	python3 scripts/eco_target.py $(ECO_OUT)/$(1)/synth.v $(PNR_OUT)/$(1)/final.v scan_en $$@

# the netlist update on the routed database, repair of the new logic, routing
$(ECO_OUT)/$(1)/eco_function.sum: $(PNR_COMMON) flow/$(1).tcl $(PNR_SDC_$(1)) $(PNR_REPAIR) tools/pnr_route.tcl tools/pnr_eco.tcl \
	  flow/eco_function.tcl $(ECO_OUT)/$(1)/target.v $(PNR_OUT)/$(1)/final.odb $(ECO_BLOCK_VIEWS_$(1)) FORCE
	$$(pnr_stamp)
$(ECO_OUT)/$(1)/eco_function.odb: $(ECO_OUT)/$(1)/eco_function.sum
	ECO_START=$(PNR_OUT)/$(1)/final.odb ECO_NETLIST=$(ECO_OUT)/$(1)/target.v ECO_SETTINGS=tools/pnr_eco.tcl \
	  $$(call eco_run,$(1),eco_function,eco_function)

$(ECO_OUT)/$(1)/final.sum: $(PNR_COMMON) flow/$(1).tcl $(PNR_SDC_$(1)) tools/pnr_route.tcl flow/finish.tcl $(ECO_OUT)/$(1)/eco_slow_shift.odb FORCE
	$$(pnr_stamp)
$(ECO_OUT)/$(1)/final.odb: $(ECO_OUT)/$(1)/final.sum
	FINISH_FROM=eco_slow_shift $$(call eco_run,$(1),finish,final)

$(ECO_OUT)/$(1)/final.gds: flow/stream.py $(ECO_OUT)/$(1)/final.odb $(if $(filter marinduque_llr,$(1)),$(ECO_OUT)/llr_port/final.gds)
	taskset -c $(PNR_ROUTE_CPUS) klayout -zz -r flow/stream.py -rd def_file=$(ECO_OUT)/$(1)/final.def -rd gds=$$@ \
	  -rd macros="$(PNR_SRAM_GDS_$(1))" -rd blocks="$(if $(filter marinduque_llr,$(1)),$(ECO_OUT)/llr_port/final.gds)" \
	  > $(ECO_OUT)/$(1)/stream.log 2>&1 || { tail -20 $(ECO_OUT)/$(1)/stream.log; exit 1; }
$(ECO_OUT)/$(1)/final.png: flow/picture.tcl $(ECO_OUT)/$(1)/final.odb
	LEVEL=$(1) OUT=$(ECO_OUT)/$(1) BLOCK_DIR=$(ECO_OUT) STAGE=final WIRES=1 WIDTH=1200 IMAGE=$$@ $(PICTURE) flow/picture.tcl \
	  > $(ECO_OUT)/$(1)/final_picture.log 2>&1 || { tail -20 $(ECO_OUT)/$(1)/final_picture.log; exit 1; }

eco-$(1): $(ECO_OUT)/$(1)/final.gds
	@cat $(ECO_OUT)/$(1)/eco_function.txt $(ECO_OUT)/$(1)/final.txt
.PHONY: eco-$(1)
endef

# level, stage, corner, mode
define eco_hold
$(ECO_OUT)/$(1)/$(2).sum: $(PNR_COMMON) flow/$(1).tcl $(PNR_SDC_$(1)) tools/pnr_route.tcl flow/eco_hold.tcl constraints/$(1).$(4).sdc \
	  $(ECO_OUT)/$(1)/$(call eco_previous,$(2)).odb FORCE
	$$(pnr_stamp)
$(ECO_OUT)/$(1)/$(2).odb: $(ECO_OUT)/$(1)/$(2).sum
	ECO_FROM=$(call eco_previous,$(2)) ECO_TO=$(2) ECO_MODE=$(4) CORNER=$(3) $$(call eco_run,$(1),eco_hold,$(2))
endef
eco_previous = $(if $(filter eco_fast_func,$(1)),eco_function,$(if $(filter eco_fast_shift,$(1)),eco_fast_func,eco_fast_shift))

# hold of each corner and mode, as in the frozen flow
$(foreach level,$(PNR_LEVELS),$(eval $(call eco_level,$(level))))
$(foreach level,$(PNR_LEVELS),$(foreach stage,$(ECO_HOLD_STAGES),$(eval $(call eco_hold,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage)))))))

# the ECO'd partition's abstract, one timing view per corner in a session of its own
$(ECO_OUT)/llr_port/abstract.sum: $(PNR_COMMON) flow/llr_port.tcl $(PNR_SDC_llr_port) flow/abstract.tcl $(ECO_OUT)/llr_port/final.odb FORCE
	$(pnr_stamp)
$(ECO_OUT)/llr_port/abstract.lef: $(ECO_OUT)/llr_port/abstract.sum
	VIEW=lef LEVEL=llr_port OUT=$(ECO_OUT)/llr_port $(PNR) flow/abstract.tcl > $(ECO_OUT)/llr_port/abstract_lef.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/llr_port/abstract_lef.log; exit 1; }
$(ECO_OUT)/llr_port/abstract_%.lib: $(ECO_OUT)/llr_port/abstract.sum
	VIEW=$* CORNER=$* LEVEL=llr_port OUT=$(ECO_OUT)/llr_port $(PNR) flow/abstract.tcl > $(ECO_OUT)/llr_port/abstract_$*.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/llr_port/abstract_$*.log; exit 1; }

# both levels, the partition's views between them
eco-layout:
	$(MAKE) eco-sources
	$(MAKE) eco-llr_port
	$(MAKE) $(ECO_BLOCK_VIEWS_marinduque_llr)
	$(MAKE) eco-marinduque_llr
.PHONY: eco-layout
