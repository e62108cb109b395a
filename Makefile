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

# constraints of each level on its placed layout, the top with the partition's views
PNR_OUT ?= build
EARLY_VARS_marinduque_llr = -D block_dir=$(PNR_OUT)
early-%: $(PNR_OUT)/%/placed.odb
	signoff run signoff/$*.toml --early $(PNR_OUT)/$*/placed.def $(EARLY_VARS_$*) --out build/ci/early-$*
early: early-llr_port early-marinduque_llr
.PHONY: early

# every check that a landing must pass, in order; the first failure stops it
ci:
	$(MAKE) unit
	$(MAKE) model-test
	$(MAKE) cdc
	$(MAKE) signoff-sources
	$(MAKE) synth
	$(MAKE) equivalence
	$(MAKE) pnr-llr_port pnr-abstract pnr-marinduque_llr
	$(MAKE) equivalence-placed
	$(MAKE) early
	$(MAKE) pnr-check
.PHONY: ci
