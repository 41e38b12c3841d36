#!/usr/bin/env bash
# Delay-line enable check on a copy with one chip enable stuck high

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${BUILD_DIR:-$root/build/delay_line_stuck_enable}
copy=$build/rtl

fail() {
  echo "FAIL $*"
  exit 1
}

# Hold the chip enable of macro 1 high in a copy of the RTL
# Its extra writes land in words that are rewritten before any read, so no output changes.
rm -rf "$copy"
mkdir -p "$build"
cp -r "$root/rtl" "$copy"
sed -i 's/^\( *\.chip_enable  *\)((write_request || read_request) \&\& bank_select == bank\[0\]),$/\1(bank == 1 || ((write_request || read_request) \&\& bank_select == bank[0])),/' \
  "$copy/rxfe_delay_line.sv"
if diff -q "$root/rtl/rxfe_delay_line.sv" "$copy/rxfe_delay_line.sv" > /dev/null; then
  fail "the patch did not change rxfe_delay_line.sv"
fi
echo "Chip enable of g_bank[1] held high:"
diff "$root/rtl/rxfe_delay_line.sv" "$copy/rxfe_delay_line.sv" || true

# Expect the workload to fail on the enable check alone
set +e
RTL_DIR=$copy BUILD_DIR=$build/bench TESTS=workload "$root/tests/timing_loop/run.sh" > "$build/run.log" 2>&1
status=$?
set -e
sed 's/^/  /' "$build/run.log"
log=$build/bench/workload.log
[ -f "$log" ] || fail "the run on the copy left no log"
enables=$(grep -c 'ERROR .*both delay-line macros were enabled' "$log" || true)
others=$(grep 'ERROR' "$log" | grep -vc 'both delay-line macros were enabled' || true)
echo "Errors on the copy: $enables from the enable check, $others others"
echo ""
if [ "$status" -ne 0 ] && [ "$enables" -eq 1 ] && [ "$others" -eq 0 ]; then
  echo "1 passed, 0 failed: the stuck chip enable was caught, and only by the enable check"
  exit 0
fi
echo "0 passed, 1 failed: the stuck chip enable was not caught as expected"
exit 1
