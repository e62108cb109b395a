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
unit-port:
	tests/unit/port/run.sh
unit: unit-rx unit-tx unit-top unit-port
.PHONY: unit unit-rx unit-tx unit-port

# gate-level runs of the routed netlists; a level without final.v falls back to placed.v
SIM_GATE_RUN := tools/sim_gate_run.sh
export SIM_GATE_RUN
GATE_TOP_NETLIST ?= build/marinduque_llr/final.v
GATE_PORT_NETLIST ?= build/llr_port/final.v
export GATE_TOP_NETLIST GATE_PORT_NETLIST

scan-shift:
	tests/gate/run.sh scan-shift
reset-check:
	tests/gate/run.sh reset-check
gate-bad-input:
	tests/gate/run.sh bad-input
gate: scan-shift reset-check gate-bad-input
.PHONY: scan-shift reset-check gate-bad-input gate
