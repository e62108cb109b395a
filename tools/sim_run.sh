#!/bin/sh
# sim_run.sh FILE_LIST TOP SEED PLUSARG..
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 1 "$@"
