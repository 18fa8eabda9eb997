#!/bin/bash
# Usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
budget=${EQUIV_BUDGET:-300}
threads=$(( ${THREADS:-4} < 8 ? ${THREADS:-4} : 8 ))

fail() {
  echo "equiv: FAIL $TOP, $*"
  exit 1
}

# INPUTS
for path in "$netlist" "$stages/hints.lec" "$SDC" $RTL_FILES $LIB_FILES; do
  [[ -f $path ]] || fail "missing input $path"
done
clocks=$(sed -n 's/^ *create_clock .*\[get_ports  *{\{0,1\}\([A-Za-z_0-9]*\)}\{0,1\} *\].*/\1/p' "$SDC" | sort -u)
[[ -n $clocks ]] || fail "no clock port in $SDC"

# The checker refuses paths through symbolic links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# REFERENCE
ref_options=(--top "$TOP" --remove-port scan_out)
for lib in $LIB_FILES; do
  ref_options+=(--lib "$lib")
done
for assignment in $PARAMETERS; do
  ref_options+=(-G "$assignment")
done
for module in $BLACKBOXES; do
  ref_options+=(--blackbox "$module")
done
gatesyn ref "${ref_options[@]}" --findings "$work/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; fail "no reference written"; }

# NETLIST COPY
# The scan outputs come off the port list and stay behind as plain wires.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON' || fail "cannot take scan_out off $netlist"
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
ports = [port.strip() for port in module.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port")
header = "(" + ",\n    ".join(port for port in ports if port != "scan_out") + ");"
text = text[:module.start(1) - 1] + header + text[module.end():]
text, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:0\]\s+)?scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration")
open(sys.argv[2], "w").write(text)
PYTHON

# JOB
quoted() {
  local word list=""
  for word in "$@"; do
    list="$list'$word', "
  done
  echo "[${list%, }]"
}
resets=""
for port in ${EQUIV_RESETS:-}; do
  resets="$resets$port: 0, "
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quoted $(realpath $LIB_FILES))"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $clocks)"
  if [[ $(wc -w <<< "$clocks") -gt 1 ]]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  if [[ -n $resets ]]; then
    echo "reset: {${resets%, }}"
    echo "reset_cycles: 4"
  fi
  echo "ignored_cells: ['TAPCELL*']"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
} > "$work/job.yaml"

# PROOF
# The outer timeout catches a run that overstays its own budget, which then fails like any
# other run without an answer.
cd "$work"
status=0
timeout --kill-after=30 $(( budget + 120 )) eqcheck --config job.yaml > equiv.log 2>&1 || status=$?

read -r verdict seconds < <(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
print(report["verdict"], round(report["resources"]["wall_s"]))' report.json 2>/dev/null || echo NONE 0)
if [[ $status -ne 0 || $verdict != EQUIVALENT ]]; then
  grep -m3 "SV-276" ref.log || true
  grep -m3 "diagnosis:" equiv.log | cut -c1-400 || true
  grep -m1 "Verdict:" equiv.log | cut -c1-400 || true
  fail "verdict $verdict, checker exit $status (0 equal, 1 different, 2 no answer, 124 timed out), see $work/equiv.log"
fi
echo "equiv: PASS $TOP, $(basename "$netlist") equals the RTL in $seconds s"
