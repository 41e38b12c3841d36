#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/four_state}

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -d "$rtl" ] || fail "RTL folder $rtl is missing"
mkdir -p "$build/patched"
rm -f "$build/four_state.vvp" "$build/simulation.log"
echo "RTL from $rtl"
echo "Build folder $build"

# Collect the design's file list
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json")
[ "${#sources[@]}" -gt 0 ] || fail "no RTL files in design.json"

# Patch a copy of the CORDIC for Icarus
# Icarus 13 rejects unpacked (and packed) array parameters, so the angle table is compiled
# as a variable with the same initial value. The RTL itself keeps its localparam.
files=()
for source in "${sources[@]}"; do
  file=$rtl/${source#rtl/}
  [ -f "$file" ] || fail "$file is missing"
  if [ "$(basename "$file")" = rxfe_cordic.sv ]; then
    sed 's/^\( *\)localparam logic \[15:0\] ANGLE \[14\] = /\1logic [15:0] ANGLE [14] = /' \
      "$file" > "$build/patched/rxfe_cordic.sv"
    grep -q '^ *logic \[15:0\] ANGLE \[14\] = ' "$build/patched/rxfe_cordic.sv" \
      || fail "the angle table in rxfe_cordic.sv has changed and the patch no longer applies"
    echo "Compiling a copy of rxfe_cordic.sv with its angle table as a variable"
    file=$build/patched/rxfe_cordic.sv
  fi
  # Icarus 13 also rejects the assignment of a whole unpacked array, so the timing NCO's held
  # steps are copied one slot at a time in the compiled copy.
  if [ "$(basename "$file")" = rxfe_timing_nco.sv ]; then
    sed 's/^\( *\)pending_step <= next_step;$/\1for (int k = 0; k < SLOTS; k++) pending_step[k] <= next_step[k];/' \
      "$file" > "$build/patched/rxfe_timing_nco.sv"
    grep -q 'for (int k = 0; k < SLOTS; k++) pending_step\[k\] <= next_step\[k\];' "$build/patched/rxfe_timing_nco.sv" \
      || fail "the held steps in rxfe_timing_nco.sv have changed and the patch no longer applies"
    echo "Compiling a copy of rxfe_timing_nco.sv that copies its held steps one slot at a time"
    file=$build/patched/rxfe_timing_nco.sv
  fi
  files+=("$file")
done
macros=("$rtl"/macro_models/*.sv)
[ -f "${macros[0]}" ] || fail "no SRAM models under $rtl/macro_models"

# Compile
echo "Compiling ${#files[@]} RTL files with Icarus"
if ! iverilog -g2012 -s four_state_tb -o "$build/four_state.vvp" \
    "$root/tests/four_state/four_state_tb.sv" "${files[@]}" "${macros[@]}" \
    > "$build/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$build/compile.log" | head -20
  fail "compilation failed, see $build/compile.log"
fi

# Simulate
echo "Simulating"
set +e
timeout 600 vvp -n "$build/four_state.vvp" 2>&1 | tee "$build/simulation.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || fail "vvp exited with $status"

# Name the design's own assertion messages
# They are reported but not judged here, since this run checks outputs for X and Z only.
assertions=$(grep -c '^ERROR: ' "$build/simulation.log" || true)
echo "Design assertion messages during the run: $assertions"

# Judge by the bench's own count
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/simulation.log" | tail -1)
[ -n "$summary" ] || fail "the bench printed no result"
[[ "$summary" == *", 0 failed" ]] || exit 1
