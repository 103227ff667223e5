#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-10}"
passed=0
failed=0
missed=0
failures=()

# Run one step and count it; a step named in tests/listed_misses.txt may fail without failing the run
step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "   pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
    return 0
  fi
  tail -n 25 "$log" | sed 's/^/   | /'
  if grep -qx "$name" tests/listed_misses.txt 2>/dev/null; then
    echo "   listed miss ($((SECONDS - start)) s)"
    missed=$((missed + 1))
  else
    echo "   FAIL ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
  return 1
}

mkdir -p build/ci

# Model and generated cases
step model python3 -m pytest -q model/test_model.py
step cases make -s cases-check

# Four-state simulation after reset
step fourstate scripts/fourstate.sh

# Sign-off groups on the sources
# Mutants and coverage run beside the flow, since each takes most of the
# time and neither needs the other's cores.
mutant_threads="${MUTANT_THREADS:-4}"
mutants_started=0
if step bench signoff run signoff/sandpiper.toml -j "$mutant_threads" --only lock,design,bench --out build/ci/signoff-bench; then
  echo "== mutants: started beside the flow"
  ( signoff run signoff/sandpiper.toml -j "$mutant_threads" --only mutants,coverage --out build/ci/signoff-mutants \
      >build/ci/mutants-run.log 2>&1; echo $? >build/ci/mutants.rc ) &
  mutants_started=1
else
  echo "== mutants: not run, because the bench did not pass"
fi

# Flow through global placement, scan stitching and legalization
# Global placement leaves cells inside the macro halos until the detailed
# placer legalizes them (19 s), so the checks read the legal database.
if step place make -s dplace THREADS="$THREADS"; then
  step early signoff run signoff/sandpiper.toml -j "$THREADS" --early build/pnr/dplace.odb --out build/ci/signoff-early
  step floorplan make -s check-floorplan
else
  echo "== early, floorplan: not run, because placement did not finish"
fi

# Collect the mutant run
if [ "$mutants_started" -eq 1 ]; then
  wait
  step mutants bash -c 'cat build/ci/mutants-run.log; exit "$(cat build/ci/mutants.rc 2>/dev/null || echo 1)"'
fi

echo
if [ "${#failures[@]}" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
