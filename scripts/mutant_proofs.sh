#!/bin/bash
# Usage: scripts/mutant_proofs.sh LIST WORK_DIR
# Each row of LIST, tab-separated: name, expected verdict (equivalent or different), engine
# (checker or pdr), top, reset port or -, file, then edits as line, old text, new text. A top
# named in tests/mutant_tops is read from there with the RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

list=$1
work=$2

# The two-way miters of the reducer and RMW rows prove in 26 and 37 minutes.
export EQUIV_BUDGET=${EQUIV_BUDGET:-3600}
mkdir -p "$work"
passed=0
failed=0

while IFS=$'\t' read -r name expect engine top reset file edits; do
  [[ -z $name ]] && continue
  IFS=$'\t' read -r -a edit_list <<< "$edits"
  echo "== $name: $expect expected, $engine"
  status=0
  # A top that is no design unit wraps units as the partition wires them, from tests/mutant_tops.
  wrapper=tests/mutant_tops/$top.sv
  files=$RTL_FILES
  [[ -f $wrapper ]] && files="$RTL_FILES $wrapper"
  RTL_FILES=$files MUTANT_ENGINE=$engine MUTANT_RESET=$([[ $reset == - ]] || echo "$reset") \
    tools/mutant_equiv.sh "$top" "$work/$name" "$file" "${edit_list[@]}" > "$work/$name.log" 2>&1 || status=$?
  tail -3 "$work/$name.log" | sed 's/^/   | /'
  case "$expect:$status" in
    equivalent:0|different:3)
      passed=$((passed + 1))
      echo "   pass" ;;
    *)
      failed=$((failed + 1))
      echo "   FAIL: $expect expected, exit $status" ;;
  esac
done < "$list"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
