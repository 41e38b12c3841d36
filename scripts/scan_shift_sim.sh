#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD_DIR:-$root/build/scan_shift}
time_limit=${SCAN_TIME_LIMIT:-3600}

fail() {
  echo "FAIL $*"
  exit 1
}

# Check the inputs
[ -n "${NETLIST:-}" ] || fail "NETLIST is not set"
[ -n "${CHAINS:-}" ] || fail "CHAINS is not set"
[ -s "$NETLIST" ] || fail "netlist $NETLIST is missing or empty"
[ -s "$CHAINS" ] || fail "chain list $CHAINS is missing or empty"
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
models=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ -f "${models[0]}" ] || fail "no ASAP7 cell models under $flow_home/platforms/asap7/verilog/stdcell"
macros=("$root"/rtl/macro_models/*.sv)
[ -f "${macros[0]}" ] || fail "no SRAM models under rtl/macro_models"

mkdir -p "$build"
rm -f "$build/scan_shift.vvp" "$build/simulation.log"
echo "Netlist $NETLIST"
echo "Chains $CHAINS"
echo "Build folder $build"

# Trace the chains and write the stimulus
python3 "$root/scripts/scan_shift.py" prepare --netlist "$NETLIST" --chains "$CHAINS" \
  --build "$build" || fail "could not prepare the simulation"

# Compile with the cell and SRAM models
# The models' timing checks and edge paths are not simulated, so their warnings are dropped.
echo "Compiling with Icarus"
if ! iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift.vvp" \
    "$root/tests/scan/scan_shift_tb.sv" "$build/netlist_sim.v" "${models[@]}" "${macros[@]}" \
    > "$build/compile.log" 2>&1; then
  grep -v "Timing checks are not supported\|ifnone with an edge" "$build/compile.log" | head -20
  fail "compilation failed, see $build/compile.log"
fi

# Shift every chain at once
echo "Simulating (limit ${time_limit} s)"
start=$SECONDS
set +e
timeout "$time_limit" vvp -n "$build/scan_shift.vvp" "+build=$build" 2>&1 | tee "$build/simulation.log"
status=${PIPESTATUS[0]}
set -e
echo "Simulation took $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

# Compare and report
python3 "$root/scripts/scan_shift.py" report --build "$build" --log "$build/simulation.log"
