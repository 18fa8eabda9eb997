#!/bin/bash
# Usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR
# Proves a layout netlist of $TOP equal to the RTL with scan held off, from a reset of
# four cycles, since the datapath registers have no reset of their own.
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")

# The checker refuses paths through symbolic links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

lib_options=""
for lib in $LIB_FILES; do
  lib_options="$lib_options --lib $lib"
done
params=""
for assignment in $PARAMETERS; do
  params="$params -G $assignment"
done

if ! gatesyn ref --top "$TOP" $lib_options --remove-port scan_out $params -o "$work/in/ref.v" $RTL_FILES \
     > "$work/ref.log" 2>&1; then
  tail -5 "$work/ref.log"
  exit 1
fi

# The scan outputs come off a copy of the netlist too, where they stay as wires.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", header, count=1)
text = header + ";" + body
text = re.sub(r"^(\s*)output(\s+(?:\[\d+:0\]\s+)?scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON

libs=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
ignored_cells: ['TAPCELL*']
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
JOB

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1
