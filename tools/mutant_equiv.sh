#!/bin/bash
# Usage: tools/mutant_equiv.sh TOP WORK_DIR FILE LINE OLD NEW [LINE OLD NEW]...
set -euo pipefail

top=$1
work=$(realpath -m "$2")
file=$3
shift 3
(( $# > 0 && $# % 3 == 0 )) || { echo "mutant-equiv: FAIL, edits come as LINE OLD NEW"; exit 1; }
edits=("$@")
line=$1
old=$2
new=$3
constants=${MUTANT_CONSTANTS:-}
engine=${MUTANT_ENGINE:-checker}
[[ $engine == checker || $engine == pdr ]] || { echo "mutant-equiv: FAIL, engine $engine is neither checker nor pdr"; exit 1; }
icg_model=$(realpath "$(dirname "$0")/../tb/models/ICGx1_ASAP7_75t_R.sv")
budget=${EQUIV_BUDGET:-900}
threads=$(( ${THREADS:-4} < 4 ? ${THREADS:-4} : 4 ))

fail() {
  echo "mutant-equiv: FAIL $top $file:$line, $*"
  exit 1
}

# INPUTS
[[ -n ${RTL_FILES:-} && -n ${LIB_FILES:-} ]] || fail "RTL_FILES and LIB_FILES must be set"
for path in $RTL_FILES $LIB_FILES; do
  [[ -f $path ]] || fail "missing input $path"
done
[[ " $RTL_FILES " == *" $file "* ]] || fail "$file is not one of RTL_FILES"

# MUTATED COPY
# The text must stand exactly once on the named line, so that a moved line stops the proof.
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"
cp $RTL_FILES "$work/rtl/"
python3 - "$file" "$work/rtl/$(basename "$file")" "${edits[@]}" <<'PYTHON' || fail "mutation not applied"
import sys
source, target, edits = sys.argv[1], sys.argv[2], sys.argv[3:]
lines = open(source).read().split("\n")
for index in range(0, len(edits), 3):
    number, old, new = int(edits[index]), edits[index + 1], edits[index + 2]
    if lines[number - 1].count(old) != 1:
        sys.exit(f"'{old}' is not on line {number} exactly once: {lines[number - 1].strip()}")
    lines[number - 1] = lines[number - 1].replace(old, new)
open(target, "w").write("\n".join(lines))
PYTHON
mutated_files=""
for path in $RTL_FILES; do
  mutated_files="$mutated_files $work/rtl/$(basename "$path")"
done

# REFERENCES
# The checker takes word cells only in the golden, so each reference is also mapped to
# single-bit gate cells, with no optimization beyond removing unused wires. Its x bits are
# tied to 0, which the golden, whose x may hold any value, has to match. The proof runs
# both ways, each design once as the golden.
libs=$(realpath $LIB_FILES | tr '\n' ' ')
ref_options=(--top "$top")
for lib in $LIB_FILES; do
  ref_options+=(--lib "$lib")
done

reference() {
  local name=$1
  shift
  gatesyn ref "${ref_options[@]}" --findings "$work/$name.findings" -o "$work/in/$name.v" \
    --json "$work/$name.json" "$@" > "$work/$name.log" 2>&1 \
    || { tail -5 "$work/$name.log"; fail "no $name reference written"; }
  yosys -q -l "$work/${name}_gates.log" -p "read_json $work/$name.json; read_liberty -lib $libs;
    hierarchy -top $top; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/${name}_gates.v" \
    > /dev/null 2>&1 || { tail -5 "$work/${name}_gates.log"; fail "$name reference not mapped to gates"; }
}

reference golden $RTL_FILES
reference mutant $mutated_files
cmp -s <(tail -n +2 "$work/in/golden.v") <(tail -n +2 "$work/in/mutant.v") \
  && fail "the mutation left the reference unchanged"

# PROPERTY PROOF
# Where eqcheck finds no relation between the registers, a miter of the two references is
# proved by property-directed reachability instead. Both start from zeros and every input,
# the reset among them, is free. Clock gates take the simulation model of the kit's cell.
if [[ $engine == pdr ]]; then
  cd "$work"
  cat > miter.ys <<EOF
read_json golden.json
rename $top golden
design -stash golden
read_json mutant.json
rename $top mutant
design -stash mutant
design -copy-from golden -as golden golden
design -copy-from mutant -as mutant mutant
read_verilog -sv $icg_model
hierarchy -check
proc
flatten
miter -equiv -flatten -make_assert golden mutant miter
hierarchy -top miter
clk2fflogic
techmap
aigmap
opt_clean
zinit -all
dffunmap
setundef -zero
write_aiger -zinit miter.aig
EOF
  yosys -q -l miter.log miter.ys > /dev/null 2>&1 || { grep -m3 ERROR miter.log; fail "no miter written"; }
  timeout --kill-after=30 "$budget" yosys-abc -c "read_aiger miter.aig; print_stats; pdr -T $budget" > pdr.log 2>&1 || true
  if grep -q "^Property proved" pdr.log; then
    echo "mutant-equiv: EQUIVALENT $top $file:$line '$old' -> '$new' (property proof, $(grep -o 'Time = *[0-9.]* sec' pdr.log | tail -1))"
    exit 0
  elif grep -q "was asserted in frame" pdr.log; then
    echo "mutant-equiv: DIFFERENT $top $file:$line '$old' -> '$new', see $work/pdr.log"
    exit 3
  fi
  tail -3 pdr.log
  fail "property proof undecided, see $work/pdr.log"
fi

# JOBS
# Registers are free. Without a reset, every power-up of one design must act as some power-up
# of the other. With MUTANT_RESET both are compared after that reset.
quoted() {
  local word list=""
  for word in "$@"; do
    list="$list'$word', "
  done
  echo "[${list%, }]"
}

job() {
  local golden=$1 candidate=$2
  echo "input_paths:"
  echo "  - ['in/$golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/${candidate}_gates.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted $(realpath $LIB_FILES))"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: ['clk']"
  echo "registers: free"
  if [[ -n ${MUTANT_RESET:-} ]]; then
    echo "mode: reset"
    echo "reset: {$MUTANT_RESET: 0}"
    echo "reset_cycles: 4"
  else
    echo "mode: replace"
  fi
  if [[ -n $constants ]]; then
    echo "constants: {$constants}"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report_$golden.json"
  echo "trace_vcd: difference_$golden.vcd"
}

# PROOFS
cd "$work"
for golden in golden mutant; do
  candidate=$([[ $golden == golden ]] && echo mutant || echo golden)
  job $golden $candidate > $golden.yaml
  status=0
  timeout --kill-after=30 $(( budget + 120 )) eqcheck --config $golden.yaml > $golden.equiv.log 2>&1 || status=$?
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' report_$golden.json 2>/dev/null \
            || echo NONE)
  case $status in
    0) [[ $verdict == EQUIVALENT ]] || fail "exit 0 with verdict $verdict" ;;
    1) echo "mutant-equiv: DIFFERENT $top $file:$line '$old' -> '$new', trace in $work/difference_$golden.vcd"
       exit 3 ;;
    *) grep -m3 "diagnosis:\|Verdict:" $golden.equiv.log | cut -c1-300 || true
       fail "no answer with the $golden as golden, checker exit $status (2 no answer, 3 to 5 refused" \
            "or not run, 124 timed out), see $work/$golden.equiv.log" ;;
  esac
done
echo "mutant-equiv: EQUIVALENT $top $file:$line '$old' -> '$new'"
