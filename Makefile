# flow of both levels: synthesis, equivalence and layout, from the project's root

all: synth equivalence
.PHONY: all

include tools/synth.mk $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))

model:
	$(MAKE) -C model/murphi
.PHONY: model

model-test:
	python3 -m pytest -q tests/model
.PHONY: model-test

cdc:
	tests/cdc/run.sh
.PHONY: cdc

# sign-off of the sources and the testbench
SIGNOFF_JOBS ?= 12

signoff-sources:
	signoff run signoff/marinduque_llr.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/ci/signoff-top
.PHONY: signoff-sources

# layout of both levels to GDS, the partition's views between them
layout:
	$(MAKE) pnr-droute-llr_port
	$(MAKE) pnr-abstract
	$(MAKE) pnr-droute-marinduque_llr
.PHONY: layout

# router violations, opens, unconnected supplies and negative slack of each
# routed level, against what signoff/pending lists
PNR_OUT ?= build
route-check:
	python3 scripts/check_route.py llr_port $(PNR_OUT)/llr_port/final.txt
	python3 scripts/check_route.py marinduque_llr $(PNR_OUT)/marinduque_llr/final.txt
.PHONY: route-check

# constraints of each level on its routed layout, the top with the partition's views
EARLY_VARS_marinduque_llr = -D block_dir=$(PNR_OUT)
early-%: $(PNR_OUT)/%/final.odb
	signoff run signoff/$*.toml --early $(PNR_OUT)/$*/final.def $(EARLY_VARS_$*) --out build/ci/early-$*
early: early-llr_port early-marinduque_llr
.PHONY: early

# picture of the whole block from its merged GDS, the partitions' contents drawn
block-picture:
	$(PYTHON_EXE) scripts/block_picture.py $(PNR_OUT)/marinduque_llr/final.gds $(PNR_OUT)/marinduque_llr/block.png 1000
.PHONY: block-picture

# every check that a landing must pass, in order; the first failure stops it
ci:
	$(MAKE) unit
	$(MAKE) model-test
	$(MAKE) cdc
	$(MAKE) signoff-sources
	$(MAKE) synth
	$(MAKE) equivalence
	$(MAKE) layout
	$(MAKE) route-check
	$(MAKE) equivalence-final
	$(MAKE) early
	$(MAKE) pnr-check
	$(MAKE) gate
.PHONY: ci

# every level from a clean checkout to GDS, the whole sign-off of each level,
# one at a time, and the project's own checks; every step runs, and the
# target fails at the end if any failed
signoff: layout
	@status=0; \
	for level in llr_port marinduque_llr; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) route-check || status=1; \
	$(MAKE) equivalence-final || status=1; \
	$(MAKE) pnr-check || status=1; \
	$(MAKE) gate || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
.PHONY: signoff
