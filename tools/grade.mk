# the 165 MHz grade: revision 02's sources (the ECO's patched copy), synthesized
# with gatesyn and laid out with laypnr by the frozen flow's make include and
# stage scripts, run in a tree of their own (GRADE_TREE) in which the grade's
# settings and constraints stand under the levels' names. The 150 MHz design
# of revision 02 takes the same settings with its own constraints: it sets
# GRADE_OUT to its folder and GRADE_SUFFIX to nothing

GRADE_OUT := $(abspath $(PNR_OUT))/g165
GRADE_SUFFIX ?= _165
GRADE_TREE := $(GRADE_OUT)/tree
GRADE_LEVELS := llr_port marinduque_llr
GRADE_FLOW := $(sort $(wildcard flow/*.tcl flow/*.py))
GRADE_SCRIPTS := $(sort $(wildcard scripts/*.py scripts/*.tcl))
GRADE_TOOLS := tools/pnr.mk tools/checks.mk tools/views.mk tools/pnr_repair.tcl tools/pnr_route.tcl tools/synth.tcl tools/cell_summary.py
GRADE_SDC := $(foreach level,$(GRADE_LEVELS),$(foreach mode,func shift,constraints/$(level)$(GRADE_SUFFIX).$(mode).sdc))

# the tree, remade when any of its files changes; each grade script NAME_165.tcl
# takes the frozen script's name, and the frozen script, which it reads
# first, goes to flow/base
$(GRADE_OUT)/tree.sum: $(GRADE_FLOW) $(GRADE_SCRIPTS) $(GRADE_TOOLS) $(GRADE_SDC) tools/grade_tree.make FORCE
	$(pnr_stamp)
$(GRADE_TREE)/Makefile: $(GRADE_OUT)/tree.sum
	rm -rf $(GRADE_TREE) && mkdir -p $(GRADE_TREE)/flow/base $(GRADE_TREE)/constraints
	cp --parents $(GRADE_FLOW) $(GRADE_SCRIPTS) $(GRADE_TOOLS) $(GRADE_TREE)/
	for grade in $(notdir $(filter %_165.tcl,$(GRADE_FLOW))); do \
	  frozen=$${grade%_165.tcl}.tcl; \
	  mv $(GRADE_TREE)/flow/$$frozen $(GRADE_TREE)/flow/base/$$frozen && mv $(GRADE_TREE)/flow/$$grade $(GRADE_TREE)/flow/$$frozen || exit 1; \
	done
	for level in $(GRADE_LEVELS); do for mode in func shift; do \
	  cp constraints/$${level}$(GRADE_SUFFIX).$$mode.sdc $(GRADE_TREE)/constraints/$$level.$$mode.sdc || exit 1; \
	done; done
	cp tools/grade_tree.make $@
grade-tree: $(GRADE_TREE)/Makefile
.PHONY: grade-tree

# synthesis of each level at the grade's clocks, remade when the content of
# the level's patched sources changes; the stamp lists them in its recipe,
# because the ECO's make include, which names them, is read after this one
define grade_synth
$(GRADE_OUT)/$(1)/sources.sum: FORCE
	@mkdir -p $$(@D)
	@test -n "$$(ECO_FILES_$(1))" || { echo "no sources for $(1): make eco-sources first"; exit 1; }
	@sha256sum $$(ECO_FILES_$(1)) > $$@.new && if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(GRADE_OUT)/$(1)/synth.v: $(GRADE_OUT)/$(1)/sources.sum $(GRADE_TREE)/Makefile
	@mkdir -p $$(@D)
	cd $(GRADE_TREE) && gatesyn --run-record $$(@D)/synth.run.json tools/synth.tcl $(1) $$(@D) $$(abspath $$(ECO_FILES_$(1))) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log
$(GRADE_OUT)/$(1)/synth_summary.txt: $(GRADE_OUT)/$(1)/synth.v tools/cell_summary.py
	python3 tools/cell_summary.py $(1) $(GRADE_OUT)/$(1)/synth_cells.txt > $$@
	@cat $$@
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_synth,$(level))))

grade-synth: eco-sources
	$(MAKE) $(foreach level,$(GRADE_LEVELS),$(GRADE_OUT)/$(level)/synth_summary.txt)
.PHONY: grade-synth

# a target of the tree's make file, on the grade's netlists and folder
# every stage also depends on the frozen scripts that the grade's read
GRADE_BASE := $(patsubst flow/%_165.tcl,flow/base/%.tcl,$(filter %_165.tcl,$(GRADE_FLOW)))
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) PNR_OUT=$(GRADE_OUT) \
	$(foreach level,$(GRADE_LEVELS),PNR_NETLIST_$(level)=$(GRADE_OUT)/$(level)/synth.v) \
	PNR_COMMON="flow/setup.tcl flow/corner_rules.py $(GRADE_BASE)"
grade-%: grade-synth
	$(GRADE_MAKE) $*

# equivalence of the grade's routed netlists with revision 02's sources, with
# the hints of the grade's synthesis
define grade_eqcheck
eqcheck-grade-$(1): $(GRADE_OUT)/$(1)/final.odb
	tools/eqcheck_run.sh $(1) $(GRADE_OUT)/$(1)/final.v $(GRADE_OUT)/$(1)/stages $(GRADE_OUT)/$(1)/eqcheck_final 1 \
	  "$(EQ_CLOCKS_$(1))" "$(EQ_BOXES_$(1))" $$(ECO_FILES_$(1))
.PHONY: eqcheck-grade-$(1)
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_eqcheck,$(level))))

equivalence-grade: eqcheck-grade-llr_port eqcheck-grade-marinduque_llr
.PHONY: equivalence-grade
