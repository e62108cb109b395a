# flow of both levels: synthesis, equivalence and layout, from the project's root

all: synth eqcheck
.PHONY: all

include tools/synth.mk
include tools/eqcheck.mk
include tools/sim.mk
-include tools/pnr.mk

model:
	$(MAKE) -C model/murphi
.PHONY: model
