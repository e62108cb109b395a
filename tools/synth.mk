# synthesis of both levels with gatesyn; the sources of each level are the
# files of its design file, in that order

SYNTH_LEVELS := llr_port marinduque_llr
SYNTH_DESIGN_llr_port := designs/llr_port.json
SYNTH_DESIGN_marinduque_llr := design.json
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

define synth_level
SYNTH_FILES_$(1) = $$(call design_files,$(SYNTH_DESIGN_$(1)))

# the sources are copied first, so that the equivalence check reads the same
# text although the working tree may change meanwhile
build/$(1)/synth.v: tools/synth.tcl constraints/$(1).func.sdc $(SYNTH_DESIGN_$(1)) $$(SYNTH_FILES_$(1))
	@rm -rf $$(@D)/sources && mkdir -p $$(@D)/sources
	cp --parents $$(SYNTH_FILES_$(1)) $$(@D)/sources/
	git rev-parse HEAD > $$(@D)/sources/commit.txt
	git status --porcelain -- $$(SYNTH_FILES_$(1)) >> $$(@D)/sources/commit.txt
	gatesyn --run-record $$(@D)/synth.run.json tools/synth.tcl $(1) $$(@D) $$(addprefix $$(@D)/sources/,$$(SYNTH_FILES_$(1))) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log

build/$(1)/synth_summary.txt: build/$(1)/synth.v tools/cell_summary.py
	python3 tools/cell_summary.py $(1) build/$(1)/synth_cells.txt > $$@
	@cat $$@
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

synth-port: build/llr_port/synth_summary.txt
synth-top: build/marinduque_llr/synth_summary.txt
synth: synth-port synth-top
.PHONY: synth synth-port synth-top

# sizing sweep: both levels again for each value of NUM_CLASSES, from the
# sources of the last synthesis with the package's value replaced, into
# build/sweep/classes_N/LEVEL/
SWEEP_CLASSES ?= 3 4 5 6 7 8 9

define sweep_point
build/sweep/classes_$(1)/llr_pkg.sv: build/llr_port/synth.v
	@mkdir -p $$(@D)
	sed -E 's/(parameter int NUM_CLASSES = )[0-9]+;/\1$(1);/' build/llr_port/sources/rtl/llr_pkg.sv > $$@
	grep -q "NUM_CLASSES = $(1);" $$@

build/sweep/classes_$(1)/%/synth_summary.txt: build/sweep/classes_$(1)/llr_pkg.sv build/%/synth.v
	@mkdir -p $$(@D)
	cp build/$$*/sources/commit.txt $$(@D)/
	gatesyn tools/synth.tcl $$* $$(@D) $$(patsubst build/$$*/sources/rtl/llr_pkg.sv,$$<,$$(addprefix build/$$*/sources/,$$(SYNTH_FILES_$$*))) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	python3 tools/cell_summary.py $$* $$(@D)/synth_cells.txt > $$@
endef

$(foreach classes,$(SWEEP_CLASSES),$(eval $(call sweep_point,$(classes))))

synth-sweep: $(foreach classes,$(SWEEP_CLASSES),$(foreach level,$(SYNTH_LEVELS),build/sweep/classes_$(classes)/$(level)/synth_summary.txt))
	@for classes in $(SWEEP_CLASSES); do for level in $(SYNTH_LEVELS); do \
	  printf "%s\t%s\t" $$classes $$level; \
	  awk -F'\t' '$$1=="cells"||$$1=="logic_cells"||$$1=="flops"||$$1=="cell_area_um2"||$$1=="macro_area_um2" {printf "%s=%s ", $$1, $$2}' \
	    build/sweep/classes_$$classes/$$level/synth_summary.txt; echo; done; done
.PHONY: synth-sweep
