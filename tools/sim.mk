# simulation runs of the unit tests; the scripts under tests/ call SIM_RUN

SIM_RUN := tools/sim_run.sh
export SIM_RUN

unit-top:
	tests/unit/top/run.sh
.PHONY: unit-top
