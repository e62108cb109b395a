#!/bin/sh
# sim_gate_run.sh FILE_LIST TOP SEED PLUSARG..
# gate-level netlists run with the kit's cell models, without their timing
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 1 -nospecify "$@"
