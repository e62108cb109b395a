# synthesis of both levels with gatesyn; the sources of each level are the
# files of its design file, in that order

SYNTH_LEVELS := llr_port marinduque_llr
SYNTH_DESIGN_llr_port := designs/llr_port.json
SYNTH_DESIGN_marinduque_llr := design.json
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

define synth_level
SYNTH_FILES_$(1) = $$(call design_files,$(SYNTH_DESIGN_$(1)))

build/$(1)/synth.v: tools/synth.tcl constraints/$(1).func.sdc $(SYNTH_DESIGN_$(1)) $$(SYNTH_FILES_$(1))
	@mkdir -p $$(@D)
	gatesyn --run-record $$(@D)/synth.run.json tools/synth.tcl $(1) $$(@D) $$(SYNTH_FILES_$(1)) \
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
