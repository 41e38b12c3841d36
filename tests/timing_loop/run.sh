#!/usr/bin/env bash
# Bench runs with the RTL probes

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/timing_loop/rtl}
tests=${TESTS:-"workload scan_clock"}
jobs=${JOBS:-2}

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -d "$rtl" ] || fail "RTL folder $rtl is missing"
mkdir -p "$build"
echo "RTL from $rtl"
echo "Build folder $build"

# Collect the RTL, macro model and bench files
# The macro models are those that sign-off simulates, from the [[macro]] tables of signoff/rxfe.toml.
mapfile -t files < <(python3 - "$root" "$rtl" <<'PY'
import json
import sys
import tomllib
from pathlib import Path

root, rtl = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((root / "design.json").read_text())
config = tomllib.loads((root / "signoff/rxfe.toml").read_text())
for table in config.get("macro", []):
    for name in table.get("model", []):
        print(rtl / name.removeprefix("rtl/") if name.startswith("rtl/") else root / name)
for name in design["files"]:
    print(rtl / name.removeprefix("rtl/"))
for name in design["bench"]["files"]:
    print(root / name)
PY
)
[ "${#files[@]}" -gt 3 ] || fail "no file list from design.json and signoff/rxfe.toml"
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Build the bench with the probes and the RTL's assertions
echo "Building the bench on ${#files[@]} files with +define+RXFE_RTL_PROBES and --assert"
rm -rf "$build/obj"
if ! verilator --binary --assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= +define+RXFE_RTL_PROBES \
    --x-initial unique --x-assign unique -j "$jobs" --Mdir "$build/obj" --top-module rxfe_tb -o bench \
    "${files[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  fail "the bench did not build, see $build/build.log"
fi

# Run each test from the project root, as sign-off does
passed=0
failed=0
for test in $tests; do
  log=$build/$test.log
  echo "Running +test=$test"
  set +e
  (cd "$root" && timeout 300 "$build/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=1) > "$log" 2>&1
  status=$?
  set -e
  grep -E '^\[bench\] (timing loop|delay-line)' "$log" | sed 's/^/  /' || true
  grep -E 'timing loop' "$log" | grep -m 5 ERROR | sed 's/^/  /' || true
  # Skip Verilator's closing statistics, which start with a dash
  last=$(grep -v '^- ' "$log" | tail -1)
  # An RTL assertion reports through Verilator, which the bench does not see
  asserts=$(grep -c '%Error' "$log" || true)
  [ "$asserts" -eq 0 ] || grep -m 5 '%Error' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" && [ "$asserts" -eq 0 ]; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test (exit status $status, last line '$last', $asserts RTL assertion errors), see $log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
