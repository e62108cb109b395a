# layout flow: one router session per stage, each resumed from the last stage's database

PNR := laypnr -threads 4 -no_splash -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
PNR_OUT ?= build
PNR_LEVELS := llr_port marinduque_llr
PNR_COMMON := flow/setup.tcl flow/corner_rules.py
PNR_REPAIR := tools/pnr_repair.tcl

PNR_NETLIST_llr_port ?= build/llr_port/synth.v
PNR_NETLIST_marinduque_llr ?= build/marinduque_llr/synth.v
PNR_SDC_llr_port ?= constraints/llr_port.func.sdc
PNR_SDC_marinduque_llr ?= constraints/marinduque_llr.func.sdc
PNR_FLOORPLAN_llr_port := flow/port_floorplan.tcl flow/read_registers.tcl
PNR_FLOORPLAN_marinduque_llr := flow/top_floorplan.tcl flow/top_regions.tcl flow/read_registers.tcl
PNR_BLOCK_VIEWS_marinduque_llr := $(foreach corner,slow typ fast,$(PNR_OUT)/llr_port/abstract_$(corner).lib) $(PNR_OUT)/llr_port/abstract.lef
PNR_ENV_llr_port = NETLIST=$(PNR_NETLIST_llr_port) SDC=$(PNR_SDC_llr_port)
PNR_ENV_marinduque_llr = NETLIST=$(PNR_NETLIST_marinduque_llr) SDC=$(PNR_SDC_marinduque_llr) BLOCK_DIR=$(PNR_OUT)

# a stage reruns only when the content of its inputs changes
define pnr_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# level, script, log name
pnr_run = LEVEL=$(1) OUT=$(PNR_OUT)/$(1) REPAIR_SETTINGS=$(PNR_REPAIR) $(PNR_ENV_$(1)) $(PNR) flow/$(2).tcl > $(PNR_OUT)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(PNR_OUT)/$(1)/$(3).log; exit 1; }

FORCE:
.PHONY: FORCE

# level, stage, script, inputs beyond settings, constraints and the partition's views
define pnr_stage
$(PNR_OUT)/$(1)/$(2).sum: $(PNR_COMMON) flow/$(1).tcl $(PNR_SDC_$(1)) $(PNR_BLOCK_VIEWS_$(1)) flow/$(3).tcl $(4) FORCE
	$$(pnr_stamp)
$(PNR_OUT)/$(1)/$(2).odb: $(PNR_OUT)/$(1)/$(2).sum
	$$(call pnr_run,$(1),$(3),$(2))
endef

define pnr_level
$(call pnr_stage,$(1),floorplan,floorplan,$(PNR_FLOORPLAN_$(1)) $(PNR_NETLIST_$(1)))
$(call pnr_stage,$(1),grid,grid,$(PNR_OUT)/$(1)/floorplan.odb)
$(call pnr_stage,$(1),scan,scan_swap,$(PNR_OUT)/$(1)/grid.odb)
$(call pnr_stage,$(1),global,global_place,flow/scan_stitch.tcl $(PNR_OUT)/$(1)/scan.odb)
$(call pnr_stage,$(1),placed,detail_place,flow/region_buffers.tcl $(PNR_REPAIR) $(PNR_OUT)/$(1)/global.odb)

$(PNR_OUT)/$(1)/placed.png: flow/picture.tcl $(PNR_OUT)/$(1)/placed.odb
	LEVEL=$(1) OUT=$(PNR_OUT)/$(1) BLOCK_DIR=$(PNR_OUT) STAGE=placed WIDTH=1200 IMAGE=$$@ $(PICTURE) flow/picture.tcl \
	  > $(PNR_OUT)/$(1)/picture.log 2>&1 || { tail -20 $(PNR_OUT)/$(1)/picture.log; exit 1; }
	convert $$@ -resize 900x900 -colors 32 $(PNR_OUT)/$(1)/placed_small.png

$(PNR_OUT)/$(1)/congestion.log: flow/congestion.tcl $(PNR_OUT)/$(1)/placed.odb
	$$(call pnr_run,$(1),congestion,congestion)

# pin order of the placed level, for the level above it
$(PNR_OUT)/$(1)/pin_order.csv: flow/pin_order.py $(PNR_OUT)/$(1)/placed.odb
	python3 flow/pin_order.py $(PNR_OUT)/$(1)/placed.def $$@

$(PNR_OUT)/$(1)/reports/stack_crossings.rpt: flow/stack_crossings.tcl $(PNR_OUT)/$(1)/placed.odb
	$$(call pnr_run,$(1),stack_crossings,stack_crossings)

pnr-$(1): $(PNR_OUT)/$(1)/placed.odb $(PNR_OUT)/$(1)/pin_order.csv
pnr-check-$(1): $(PNR_OUT)/$(1)/final.odb
	python3 scripts/check_floorplan.py $(1) $(PNR_OUT)/$(1)/final.def --blocks $(PNR_OUT)
pnr-picture-$(1): $(PNR_OUT)/$(1)/placed.png
pnr-congestion-$(1): $(PNR_OUT)/$(1)/congestion.log
	@grep -A10 "Final congestion report" $$< | grep "Metal\|Total"
pnr-crossings-$(1): $(PNR_OUT)/$(1)/reports/stack_crossings.rpt
	@head -8 $$<
.PHONY: pnr-$(1) pnr-check-$(1) pnr-picture-$(1) pnr-congestion-$(1) pnr-crossings-$(1)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# partition abstract: the LEF, and one timing view per corner, each in a session of its own
$(PNR_OUT)/llr_port/abstract.sum: $(PNR_COMMON) flow/llr_port.tcl $(PNR_SDC_llr_port) flow/abstract.tcl $(PNR_OUT)/llr_port/final.odb FORCE
	$(pnr_stamp)
$(PNR_OUT)/llr_port/abstract.lef: $(PNR_OUT)/llr_port/abstract.sum
	VIEW=lef $(call pnr_run,llr_port,abstract,abstract_lef)
$(PNR_OUT)/llr_port/abstract_%.lib: $(PNR_OUT)/llr_port/abstract.sum
	VIEW=$* CORNER=$* $(call pnr_run,llr_port,abstract,abstract_$*)

# beyond placement, each level: clock tree with setup and hold repair, global
# route with repair on its wires, then detailed route on eight pinned threads
# (diodes at the level's edge, antenna repair, the route stopped after
# PNR_ROUTE_SECONDS, repair on extracted wires), hold repair at the fast
# corner and in shift mode between two rounds of stronger drivers where slews
# near their limits, fill and the final checks, the GDS merged by
# KLayout with the kit's cells, the SRAMs and the partition's own GDS, and a
# picture with the wires
PNR_ROUTE_CPUS ?= 7-14
PNR_ROUTE_SECONDS ?= 1800
PNR_ROUTE := taskset -c $(PNR_ROUTE_CPUS) laypnr -threads 8 -no_splash -exit
PNR_SRAM_GDS_llr_port := RM_IHPSG13_1P_256x32_c2_bm_bist
PNR_SRAM_GDS_marinduque_llr := RM_IHPSG13_2P_256x32_c2_bm_bist
PNR_BLOCK_GDS_marinduque_llr := $(PNR_OUT)/llr_port/final.gds

# level, stage: a stage on the routed layout, on eight pinned threads
define pnr_routed
$(PNR_OUT)/$(1)/$(2).odb: private PNR = $(PNR_ROUTE)
$(PNR_OUT)/$(1)/$(2).odb: private export THREADS = 8
$(PNR_OUT)/$(1)/$(2).odb: private export ROUTE_SECONDS = $(PNR_ROUTE_SECONDS)
$(PNR_OUT)/$(1)/$(2).odb: private export ROUTE_SETTINGS = tools/pnr_route.tcl
endef

# level, stage, stage before, corner, mode: hold repair of one corner and mode
define pnr_eco
$(call pnr_stage,$(1),$(2),hold_eco,tools/pnr_route.tcl constraints/$(1).$(5).sdc $(PNR_OUT)/$(1)/$(3).odb)
$(PNR_OUT)/$(1)/$(2).odb: private export ECO_FROM = $(3)
$(PNR_OUT)/$(1)/$(2).odb: private export ECO_TO = $(2)
$(PNR_OUT)/$(1)/$(2).odb: private export ECO_MODE = $(5)
$(PNR_OUT)/$(1)/$(2).odb: private export CORNER = $(4)
endef

define pnr_late
$(call pnr_stage,$(1),cts,clock_tree,$(PNR_REPAIR) $(PNR_OUT)/$(1)/placed.odb)
$(call pnr_stage,$(1),route,global_route,$(PNR_REPAIR) $(PNR_OUT)/$(1)/cts.odb)
$(call pnr_stage,$(1),routed,detail_route,tools/pnr_route.tcl $(PNR_OUT)/$(1)/route.odb)
$(call pnr_stage,$(1),eco_clock,clock_eco,tools/pnr_route.tcl $(PNR_OUT)/$(1)/routed.odb)
$(PNR_OUT)/$(1)/eco_clock.odb: private export ECO_FROM = routed
$(PNR_OUT)/$(1)/eco_clock.odb: private export ECO_TO = eco_clock
$(call pnr_stage,$(1),eco_limits,limits_eco,tools/pnr_route.tcl $(PNR_OUT)/$(1)/eco_clock.odb)
$(PNR_OUT)/$(1)/eco_limits.odb: private export ECO_FROM = eco_clock
$(PNR_OUT)/$(1)/eco_limits.odb: private export ECO_TO = eco_limits
$(call pnr_eco,$(1),eco_fast_func,eco_limits,fast,func)
$(call pnr_eco,$(1),eco_fast_shift,eco_fast_func,fast,shift)
$(call pnr_eco,$(1),eco_slow_shift,eco_fast_shift,slow,shift)
$(call pnr_stage,$(1),eco_late_limits,limits_eco,tools/pnr_route.tcl $(PNR_OUT)/$(1)/eco_slow_shift.odb)
$(PNR_OUT)/$(1)/eco_late_limits.odb: private export ECO_FROM = eco_slow_shift
$(PNR_OUT)/$(1)/eco_late_limits.odb: private export ECO_TO = eco_late_limits
$(call pnr_stage,$(1),final,finish,tools/pnr_route.tcl $(PNR_OUT)/$(1)/eco_late_limits.odb)
$(call pnr_routed,$(1),routed)
$(call pnr_routed,$(1),eco_clock)
$(call pnr_routed,$(1),eco_fast_func)
$(call pnr_routed,$(1),eco_fast_shift)
$(call pnr_routed,$(1),eco_slow_shift)
$(call pnr_routed,$(1),eco_limits)
$(call pnr_routed,$(1),eco_late_limits)
$(call pnr_routed,$(1),final)
$(PNR_OUT)/$(1)/final.odb: private export FINISH_FROM = eco_late_limits

$(PNR_OUT)/$(1)/final.gds: flow/stream.py $(PNR_OUT)/$(1)/final.odb $(PNR_BLOCK_GDS_$(1))
	taskset -c $(PNR_ROUTE_CPUS) klayout -zz -r flow/stream.py -rd def_file=$(PNR_OUT)/$(1)/final.def -rd gds=$$@ \
	  -rd macros="$(PNR_SRAM_GDS_$(1))" -rd blocks="$(PNR_BLOCK_GDS_$(1))" \
	  > $(PNR_OUT)/$(1)/stream.log 2>&1 || { tail -20 $(PNR_OUT)/$(1)/stream.log; exit 1; }
$(PNR_OUT)/$(1)/final.png: flow/picture.tcl $(PNR_OUT)/$(1)/final.odb
	LEVEL=$(1) OUT=$(PNR_OUT)/$(1) BLOCK_DIR=$(PNR_OUT) STAGE=final WIRES=1 WIDTH=1200 IMAGE=$$@ $(PICTURE) flow/picture.tcl \
	  > $(PNR_OUT)/$(1)/final_picture.log 2>&1 || { tail -20 $(PNR_OUT)/$(1)/final_picture.log; exit 1; }
	convert $$@ -resize 900x900 -colors 32 $(PNR_OUT)/$(1)/final_small.png

pnr-cts-$(1): $(PNR_OUT)/$(1)/cts.odb
	@cat $(PNR_OUT)/$(1)/cts.txt
pnr-route-$(1): $(PNR_OUT)/$(1)/route.odb
	@cat $(PNR_OUT)/$(1)/route.txt
	@grep -A10 "Final congestion report" $(PNR_OUT)/$(1)/route.log | grep "Metal\|Total" | tail -7
pnr-droute-$(1): $(PNR_OUT)/$(1)/final.gds $(PNR_OUT)/$(1)/final.png
	@cat $(PNR_OUT)/$(1)/final.txt
.PHONY: pnr-cts-$(1) pnr-route-$(1) pnr-droute-$(1)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_late,$(level))))

pnr-abstract: $(PNR_BLOCK_VIEWS_marinduque_llr)
pnr: pnr-marinduque_llr
pnr-check: pnr-check-llr_port pnr-check-marinduque_llr
pnr-pictures: pnr-picture-llr_port pnr-picture-marinduque_llr
.PHONY: pnr pnr-abstract pnr-check pnr-pictures
