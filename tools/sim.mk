# simulation runs of the unit tests; the scripts under tests/ call SIM_RUN

SIM_RUN := tools/sim_run.sh
export SIM_RUN

unit-top:
	tests/unit/top/run.sh
.PHONY: unit-top

unit-rx:
	tests/unit/rx/run.sh
unit-tx:
	tests/unit/tx/run.sh
unit: unit-rx unit-tx unit-top
.PHONY: unit unit-rx unit-tx
