#!/bin/sh
# runs every unit test of the top; SIM_RUN names the simulator's run command
# (from the tools make include), called as: SIM_RUN FILE_LIST TOP SEED PLUSARG
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/unit_top
if [ -z "${SIM_RUN:-}" ]; then
  echo "FAIL unit tests of the top: SIM_RUN is not set"
  exit 1
fi
mkdir -p "$out"
cd "$repo"

# file list: the kit's models of the two-port macro and the cells, then the
# design and the bench
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
list=$out/files.f
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  cat "$here/files.f"
} > "$list"
for file in $(grep -v '^+' "$list"); do
  [ -f "$file" ] || { echo "FAIL unit tests of the top: missing $file"; exit 1; }
done

status=0
for test in share_full queue_order distribution upstream counters_clear axil_same_cycle \
            command_phase_0 command_phase_1 axil_reset axil_random counters_wrap reset_outputs stress video_first; do
  if $SIM_RUN "$list" tb "${SEED:-1}" "+test=$test" > "$out/$test.log" 2>&1 &&
     grep -q "^PASS $test" "$out/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $out/$test.log)"
    status=1
  fi
done
exit $status
