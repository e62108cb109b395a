# the project's own checks of what sign-off leaves out: flat timing across the
# partitions, lane windows, clock figures, areas and channels, summed IR drop

CHECKS_OUT ?= build/checks
CHECKS_CPUS ?= 2-4
CHECKS_PNR := taskset -c $(CHECKS_CPUS) laypnr -threads 3 -no_splash -exit

# databases and their parasitics: by default each level's sign-off run gives
# its SPEF of each corner, with maximum and minimum RC, and must have
# extracted the netlist of the same database; with CHECKS_SPEF_DIR_<level>
# empty, the own extraction is read instead, with extract for a routed level,
# global for one with global routes and estimate for a placed one
CHECKS_DB_marinduque_llr ?= build/marinduque_llr/final.odb
CHECKS_DB_llr_port ?= build/llr_port/final.odb
CHECKS_PARASITICS_marinduque_llr ?= extract
CHECKS_PARASITICS_llr_port ?= extract
CHECKS_BLOCK_LIB ?= build/llr_port/abstract_slow.lib
CHECKS_CLOCKS ?= propagated
CHECKS_SPEF_DIR_marinduque_llr ?= build/signoff/marinduque_llr/parasitics
CHECKS_SPEF_DIR_llr_port ?= build/signoff/llr_port/parasitics

# layouts for areas and channels, and sign-off output folders for IR drop
CHECKS_DEF_marinduque_llr ?= build/marinduque_llr/final.def
CHECKS_DEF_llr_port ?= build/llr_port/final.def
CHECKS_IR_marinduque_llr ?= build/signoff/marinduque_llr
CHECKS_IR_llr_port ?= build/signoff/llr_port

CHECKS_SPEF_slow := slow_1p08V_125C
CHECKS_SPEF_fast := fast_1p32V_m40C
checks_spef = $(if $(CHECKS_SPEF_DIR_$(1)),$(CHECKS_SPEF_DIR_$(1))/$(CHECKS_SPEF_$(2)).spef,$(CHECKS_OUT)/parasitics/$(1).spef)
checks_flat = MODE=$(1) CORNER=$(2) CLOCKS=$(CHECKS_CLOCKS) OUT=$(CHECKS_OUT) THREADS=3 \
	TOP_NETLIST=$(CHECKS_OUT)/parasitics/marinduque_llr.v PORT_NETLIST=$(CHECKS_OUT)/parasitics/llr_port.v \
	TOP_SPEF=$(call checks_spef,marinduque_llr,$(2)) PORT_SPEF=$(call checks_spef,llr_port,$(2)) \
	$(CHECKS_PNR) scripts/$(3).tcl > $(CHECKS_OUT)/$(3).$(1).$(2).log 2>&1 \
	|| { grep -v STA-16 $(CHECKS_OUT)/$(3).$(1).$(2).log | tail -5; exit 2; }

# parasitics are redone whenever the database, its path or the way they are
# made changes, not only when the database is newer
define checks_level
$(CHECKS_OUT)/parasitics/$(1).sum: checks-force
	@mkdir -p $$(@D)
	@{ sha256sum scripts/level_parasitics.tcl $(CHECKS_DB_$(1)) && echo $(CHECKS_PARASITICS_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(CHECKS_OUT)/parasitics/$(1).spef: $(CHECKS_OUT)/parasitics/$(1).sum
	DATABASE=$(CHECKS_DB_$(1)) SPEF=$$@ NETLIST=$(CHECKS_OUT)/parasitics/$(1).v PARASITICS=$(CHECKS_PARASITICS_$(1)) \
	  BLOCK_LIB=$(CHECKS_BLOCK_LIB) THREADS=3 $(CHECKS_PNR) scripts/level_parasitics.tcl > $(CHECKS_OUT)/parasitics/$(1).log 2>&1 \
	  || { tail -5 $(CHECKS_OUT)/parasitics/$(1).log; rm -f $$@; exit 2; }
endef
$(foreach level,marinduque_llr llr_port,$(eval $(call checks_level,$(level))))
CHECKS_PARASITICS := $(CHECKS_OUT)/parasitics/marinduque_llr.spef $(CHECKS_OUT)/parasitics/llr_port.spef
checks_origin = $(foreach level,marinduque_llr llr_port,$(if $(CHECKS_SPEF_DIR_$(level)),\
	python3 scripts/spef_origin.py $(CHECKS_SPEF_DIR_$(level)) $(CHECKS_OUT)/parasitics/$(level).v || exit 2;))

flat-timing: $(CHECKS_PARASITICS)
	@$(checks_origin) :
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call checks_flat,$(mode),$(corner),flat_timing) &&)) :
	python3 scripts/flat_checks.py flat-timing $(CHECKS_OUT)

lane-windows: $(CHECKS_PARASITICS)
	@$(checks_origin) :
	$(foreach corner,slow fast,$(call checks_flat,func,$(corner),lane_windows) &&) :
	python3 scripts/flat_checks.py lane-windows $(CHECKS_OUT)

clock-figures: $(CHECKS_PARASITICS)
	@$(checks_origin) :
	$(foreach corner,slow fast,$(call checks_flat,func,$(corner),clock_figures) &&) :
	python3 scripts/flat_checks.py clock-figures $(CHECKS_OUT)

area-figures:
	python3 scripts/area_figures.py $(CHECKS_DEF_marinduque_llr) $(CHECKS_DEF_llr_port) $(CHECKS_OUT)

ir-sum:
	python3 scripts/ir_sum.py $(CHECKS_IR_marinduque_llr) $(CHECKS_IR_llr_port) $(CHECKS_OUT)

# every check runs, and the target fails if any of them did
own-checks:
	@status=0; for check in flat-timing lane-windows clock-figures area-figures ir-sum; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

.PHONY: flat-timing lane-windows clock-figures area-figures ir-sum own-checks checks-force
