#!/usr/bin/env bash
# Four-state simulation with a reset removed

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${BUILD_DIR:-$root/build/four_state_bad_reset}

# Copy the RTL and drop the reset of the write address flag
# awready depends on the flag, and no write is made, so the flag stays unknown.
rm -rf "$build/rtl"
mkdir -p "$build"
cp -r "$root/rtl" "$build/rtl"
sed -i '/if (reset) begin/,/end else begin/{/write_address_held <= 1.b0;/d}' \
  "$build/rtl/rxfe_regfile.sv"
if diff -q "$root/rtl/rxfe_regfile.sv" "$build/rtl/rxfe_regfile.sv" > /dev/null; then
  echo "FAIL the patch did not change rxfe_regfile.sv"
  exit 1
fi
echo "Removed the reset of write_address_held:"
diff "$root/rtl/rxfe_regfile.sv" "$build/rtl/rxfe_regfile.sv" || true

# Expect the four-state run to fail on s_axil_awready
set +e
RTL_DIR=$build/rtl BUILD_DIR=$build/simulation "$root/scripts/four_state_sim.sh" \
  | tee "$build/four_state.log"
status=${PIPESTATUS[0]}
set -e
echo ""
if [ "$status" -ne 0 ] && grep -q '^s_axil_awready .* FAIL$' "$build/four_state.log"; then
  echo "1 passed, 0 failed: the missing reset was caught"
  exit 0
fi
echo "0 passed, 1 failed: the missing reset was not caught (exit status $status)"
exit 1
