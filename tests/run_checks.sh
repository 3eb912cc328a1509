#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."

LOGS=build/checks
mkdir -p "$LOGS"
passed=0
failed=0
listed=0
failures=()

# Own checks that are known to miss stand in signoff/pending under keys without a colon.
pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

# run_step(name, command...): run one check, log it, count it
run_step() {
  local name=$1
  shift
  local log=$LOGS/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  elif reason=$(pending_reason "$name"); then
    listed=$((listed + 1))
    echo "   listed miss ($((SECONDS - start)) s): $reason"
    tail -n 5 "$log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# expect_failure(pattern, command...): the command must fail and print the pattern
expect_failure() {
  local pattern=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "expected a failure, but the command passed"
    return 1
  fi
  echo "$output"
  grep -q -- "$pattern" <<< "$output"
}

# model and vectors
run_step model-tests python3 -m pytest -q tests/test_model.py
run_step model-cases python3 model/gen_cases.py --check
run_step model-schedule python3 model/check_schedule.py

# function at both levels
# The tile is tested where it stands, by the top's bench, so its function run
# draws its mutants from the tile's RTL.
run_step top-function signoff run signoff/dnr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/checks/signoff/dnr_top.function
run_step tile-function signoff run signoff/dnr_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/checks/signoff/dnr_tile.function

# layout at full size, through detailed routing
run_step tile-flow make tile
run_step top-flow make top top-gds
run_step tile-routed python3 scripts/flow_gate.py dnr_tile
run_step top-routed python3 scripts/flow_gate.py dnr_top

# flat timing of the final top with its tiles, and three inputs that must fail for their fault
run_step flat-timing make flat-timing
run_step flat-timing-case-blackbox expect_failure '^FAIL flat ss func tile cells:' make flat-timing-case-blackbox
run_step flat-timing-case-truncated expect_failure '^FAIL flat ss func parasitics:' make flat-timing-case-truncated
run_step flat-timing-case-tight expect_failure '^FAIL flat ss func setup:' make flat-timing-case-tight

# constraints and taps on the placed databases
run_step tile-early signoff run signoff/dnr_tile.toml --early build/dnr_tile/3_place.def --out build/checks/signoff/dnr_tile.early
run_step top-early signoff run signoff/dnr_top.toml --early build/dnr_top/3_place.def --out build/checks/signoff/dnr_top.early

# floorplan and scan targets
run_step tile-floorplan python3 scripts/check_floorplan.py dnr_tile
run_step top-floorplan python3 scripts/check_floorplan.py dnr_top

# the floorplan check on its own cases: a good one, and three that must fail for their fault
cases=tests/cases/floorplan
run_step floorplan-case-good python3 scripts/check_floorplan.py dnr_top --def $cases/good.def --tile-lef $cases/dnr_tile.lef
run_step floorplan-case-keepout expect_failure '^FAIL keep-out' \
  python3 scripts/check_floorplan.py dnr_top --def $cases/keepout_strap.def --tile-lef $cases/dnr_tile.lef
run_step floorplan-case-pins expect_failure '^FAIL pin sides' \
  python3 scripts/check_floorplan.py dnr_top --def $cases/pin_edge.def --tile-lef $cases/dnr_tile.lef
run_step floorplan-case-apb-split expect_failure '^FAIL pin order: APB .*apb_pwdata\[18\]' \
  python3 scripts/check_floorplan.py dnr_top --def $cases/apb_split.def --tile-lef $cases/dnr_tile.lef

# equivalence of the last netlists
run_step tile-equiv make tile-equiv
run_step top-equiv make top-equiv

# scan chains, reset state and cell mix
run_step tile-scan make tile-scan
run_step top-scan make top-scan
run_step top-scan-case-test-mode-low expect_failure '^scan shift: FAIL, .* enabled edges' make top-scan-case-test-mode-low
run_step reset-check make reset-check
run_step reset-start make reset-start
run_step reset-start-case-framing expect_failure '^reset start: FAIL random start [0-9]*:' make reset-start-case-framing
run_step tile-mix make tile-mix
run_step top-mix make top-mix

# the cell mix on its own cases: a good one, and one with a buffer that no step names
cases=tests/cases/cell_mix
run_step cell-mix-case-good python3 scripts/cell_mix.py dnr_tile --def $cases/good.def
run_step cell-mix-case-unknown expect_failure '^FAIL kinds' \
  python3 scripts/cell_mix.py dnr_tile --def $cases/unknown_buffer.def

# the repair cell classes on their own cases: a good one, and one with a buffer that nothing drives
cases=tests/cases/repair_cells
run_step repair-cells-case-good python3 scripts/repair_cells.py dnr_top --def $cases/good.def --place-def none \
  --tile-lef none --power $cases/good_cells.rpt
run_step repair-cells-case-no-driver expect_failure '^FAIL dnr_top: net pixel_buffered has 0 drivers' \
  python3 scripts/repair_cells.py dnr_top --def $cases/no_driver.def --place-def none --tile-lef none

echo
if [ "$failed" -gt 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
if [ "$listed" -gt 0 ]; then
  echo "$listed listed misses stand in signoff/pending"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
