#!/bin/sh
# eqcheck_run.sh LEVEL NETLIST STAGES FOLDER STITCHED CLOCKS BOXES SOURCES..
# proves NETLIST equal to the RTL of SOURCES in FOLDER; STITCHED is 1 for a
# netlist whose scan chains are stitched
set -u
level=$1
netlist=$2
stages=$3
folder=$4
stitched=$5
clocks=$6
boxes=$7
shift 7

cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$cell_lib $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder" || exit 1
dir=$(realpath "$folder")
rm -rf "$dir"/*
mkdir -p "$dir/in" || exit 1

# reference
remove=""
if [ "$stitched" = 1 ]; then
  remove="--remove-port scan_out"
fi
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
if ! gatesyn ref --top "$level" $lib_args $boxes $remove --findings "$dir/in/ref.findings" \
     -o "$dir/in/ref.v" "$@" > "$dir/ref.log" 2>&1; then
  tail -20 "$dir/ref.log"
  exit 1
fi

# candidate
# the RTL ties scan_out low and the layout drives it from the chains, so in a
# stitched netlist it becomes an inner wire of the copy that is compared
if [ "$stitched" = 1 ]; then
  python3 - "$netlist" "$dir/in/net.v" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
header, count = re.subn(r"\s*\bscan_out\s*,|,\s*\bscan_out\b(?=\s*$)", "", header)
body, declared = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1 or declared != 1:
    sys.exit("scan_out not found once in the port list and once as an output")
open(sys.argv[2], "w").write(header + body)
EOF
else
  cp "$netlist" "$dir/in/net.v" || exit 1
fi
cp -r "$stages" "$dir/in/stages" || exit 1

# an x of the reference may take any value where its findings name one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.findings"; then
  golden_x=dont_care
  echo "golden_x: dont_care, since the reference holds:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.findings"
fi

list() {
  printf "%s" "$1"
  shift
  for word in "$@"; do
    printf ", %s" "$word"
  done
}
quoted_libs=$(for lib in $libs; do printf "'%s' " "$lib"; done)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(list $quoted_libs)]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(list $clocks)]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${EQ_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$dir/job.yaml" || exit 1

cd "$dir" || exit 1
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
