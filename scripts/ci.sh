#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

# Steps that fail for a known, listed reason. Each still runs and prints its log, and is
# counted as a miss, not as a pass.
known_misses=" "
missed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  elif [[ "$known_misses" == *" $name "* ]]; then
    missed=$((missed + 1))
    echo "   KNOWN MISS ($((SECONDS - start)) s): listed in README, Open items; last lines:"
    tail -15 "$out/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/   | /'
  fi
  grep -h '^\(PASS\|FAIL\|OPEN\|SIGNOFF\|figures\)' "$out/$name.log" 2>/dev/null | sed 's/^/   /' || true
}

# BENCHES AND MUTANTS
step tlc_chan.bench signoff run signoff/tlc_chan.toml --only lock,design,bench,coverage,mutants --out "$out/tlc_chan.bench"
step tlc_cluster.bench signoff run signoff/tlc_cluster.toml --only lock,design,bench,coverage,mutants --out "$out/tlc_cluster.bench"

# The directed bench of erratum E1 and its sweep of clock phases and reset lengths.
step tlc_cluster.directed make directed

# Directed benches for mutants that the locked benches let survive, on the RTL and on each mutant.
step tlc_chan.mutant_tests make mutant-tests LEVEL=tlc_chan

# PARTITION THROUGH PLACEMENT
step tlc_chan.place make place LEVEL=tlc_chan
step tlc_chan.constraints make check-constraints LEVEL=tlc_chan
step tlc_chan.floorplan make check-floorplan LEVEL=tlc_chan
step tlc_chan.gates make check-gates LEVEL=tlc_chan GATES_NETLIST=build/tlc_chan/5_place.v
step tlc_chan.equiv make equiv LEVEL=tlc_chan THREADS=8
step tlc_chan.early signoff run signoff/tlc_chan.toml --early build/tlc_chan/5_place.def --out "$out/tlc_chan.early"

# TOP THROUGH PLACEMENT
# The partition is routed and its views written first, since the top places it as a macro.
step tlc_chan.views make views LEVEL=tlc_chan
step tlc_cluster.place make place LEVEL=tlc_cluster THREADS=8
step tlc_cluster.early signoff run signoff/tlc_cluster.toml --early build/tlc_cluster/5_place.def --out "$out/tlc_cluster.early"

echo "failed steps:${failures:- none}; known misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
