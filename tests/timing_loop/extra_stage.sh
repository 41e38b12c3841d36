#!/usr/bin/env bash
# Timing loop check on a copy with extra pipeline stages

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${BUILD_DIR:-$root/build/timing_loop}
stages=${STAGES:-"1 3"}

fail() {
  echo "FAIL $*"
  exit 1
}

passed=0
failed=0
mkdir -p "$build"

# Expect the real RTL to pass
echo "Real RTL"
if BUILD_DIR=$build/rtl "$root/tests/timing_loop/run.sh"; then
  echo "PASS the timing loop check passes on the real RTL"
  passed=$((passed + 1))
else
  echo "FAIL the bench does not pass on the real RTL"
  failed=$((failed + 1))
fi

for count in $stages; do
  copy=$build/extra_$count

  # Delay the detector's error by one cycle per stage ahead of the loop filter
  echo ""
  echo "Copy with $count extra stage(s) in rxfe_timing_loop_filter.sv"
  rm -rf "$copy/rtl"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  python3 - "$copy/rtl/rxfe_timing_loop_filter.sv" "$count" <<'PY'
import sys
from pathlib import Path

path, count = Path(sys.argv[1]), int(sys.argv[2])
text = path.read_text()
stages = f"""    logic               extra_valid [{count + 1}];
    logic signed [24:0] extra_error [{count + 1}];

    always_comb begin
        extra_valid[0] = error_valid;
        extra_error[0] = error;
    end

    for (genvar s = 1; s <= {count}; s++) begin : g_extra
        always_ff @(posedge clk) begin
            extra_valid[s] <= clear ? 1'b0 : extra_valid[s-1];
            if (extra_valid[s-1]) begin
                extra_error[s] <= extra_error[s-1];
            end
        end
    end

"""
first = "    // Move each error one stage per cycle, and clock a stage only when an error enters it\n"
edits = [(first, stages + first),
         ("            scaled_valid <= error_valid;\n", f"            scaled_valid <= extra_valid[{count}];\n"),
         ("        .enable      (error_valid | clear),\n", f"        .enable      (extra_valid[{count}] | clear),\n"),
         ("    assign error_wide = 32'(error);\n", f"    assign error_wide = 32'(extra_error[{count}]);\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"ERROR the line {old.strip()!r} is not in {path} exactly once")
    text = text.replace(old, new)
path.write_text(text)
PY
  diff "$root/rtl/rxfe_timing_loop_filter.sv" "$copy/rtl/rxfe_timing_loop_filter.sv" > "$copy/patch.diff" \
    && fail "the patch did not change rxfe_timing_loop_filter.sv"
  echo "  $(grep -c '^>' "$copy/patch.diff") lines added or changed"

  # Expect the timing loop check to fail on the copy
  set +e
  RTL_DIR=$copy/rtl BUILD_DIR=$copy/bench TESTS=workload "$root/tests/timing_loop/run.sh" > "$copy/run.log" 2>&1
  status=$?
  set -e
  sed 's/^/  /' "$copy/run.log"
  log=$copy/bench/workload.log
  [ -f "$log" ] || fail "the run on the copy left no log"
  late=$(grep -c 'timing loop: no update 19 cycles after its pair' "$log" || true)
  beats=$(grep -c 'ERROR .*timing loop: the step of beat' "$log" || true)
  echo "  timing loop errors on the copy: $late from the RTL's 19-cycle assertion, $beats on the bench's 20-beat latency"
  if [ "$status" -ne 0 ] && [ "$late" -gt 0 ]; then
    echo "PASS the timing loop check fails on the copy with $count extra stage(s)"
    passed=$((passed + 1))
  else
    echo "FAIL the timing loop check does not fail on the copy with $count extra stage(s)"
    failed=$((failed + 1))
  fi
done

echo ""
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
