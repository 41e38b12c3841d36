#!/usr/bin/env bash
# Memory guard of make route

set -u
unset MAKEFLAGS MFLAGS MAKELEVEL
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/memory_guard}
tree=$work/tree
results=build/flow/results/asap7/rxfe/base
wrong=0
checked=0

# Copy the tracked files into a scratch tree
rm -rf "$work"
mkdir -p "$tree"
if ! (cd "$root" && git ls-files -z | sort -zu | xargs -0 cp --parents -t "$tree"); then
    echo "memory_guard: FAIL, the tracked files could not be copied into $tree"
    exit 1
fi
echo "memory_guard: scratch tree in $tree"

# Stand in for the stages before detailed routing
# The flow is replaced by echo, so make route can only print the router's command. The stamps
# are written first and set in the past, and each stage's database is newer than its stamp.
flow="echo flow:"
if ! make -C "$tree" --no-print-directory ORFS="$flow" build/flow/stamps/route.hash >"$work/stamps.log" 2>&1; then
    echo "memory_guard: FAIL, the stage stamps could not be written, see $work/stamps.log"
    exit 1
fi
mkdir -p "$tree/$results"
touch -d '3 hours ago' "$tree"/build/flow/stamps/*.hash
minutes=60
for stage in 1_synth 2_floorplan 3_place 4_cts 5_1_grt; do
    touch -d "$minutes minutes ago" "$tree/$results/$stage.odb"
    minutes=$((minutes - 10))
done

# Write the stand-in meminfo files
meminfo() {
    printf 'MemTotal:       %s kB\nMemFree:         1000000 kB\nSwapTotal:      %s kB\n' "$1" "$2"
}
meminfo 49490100 33554424 >"$work/with_swap"
meminfo 49490100 0 | sed 's/^Swap.*/SwapTotal:      unknown kB/' >"$work/unparsed"
meminfo 16000000 0 >"$work/small"
meminfo 24000000 0 >"$work/half"
meminfo 49487516 0 >"$work/no_swap"
grep -v '^SwapTotal' "$work/with_swap" >"$work/no_swap_line"

# Run make route and look for the router's command
run_route() {
    local label=$1
    shift
    local log=$work/${label// /_}.log
    make -C "$tree" --no-print-directory ORFS="$flow" "$@" route >"$log" 2>&1
    status=$?
    started=0
    grep -q 'flow: .*do-5_2_route' "$log" && started=1
    message=$(grep -m 1 -E 'Routing stopped|Memory and swap hold' "$log")
}

# Expect the guard to stop routing
expect_stop() {
    local label=$1
    shift
    checked=$((checked + 1))
    run_route "$label" "$@"
    if [[ $status -ne 0 && $started -eq 0 && $message == "Routing stopped"* ]]; then
        echo "stopped: $label ($message)"
    else
        echo "WRONG: make route went on with $label (exit $status), see $work/${label// /_}.log"
        wrong=$((wrong + 1))
    fi
}

# Show routing starting with enough memory: the project's machine without swap, and with swap
baseline() {
    local label=$1
    shift
    run_route "$label" "$@"
    if [[ $status -eq 0 && $started -eq 1 ]]; then
        echo "baseline: make route reaches the router with $label ($message)"
    else
        echo "memory_guard: FAIL, make route did not reach the router with $label (exit $status), see $work/${label// /_}.log"
        exit 1
    fi
}
baseline "49.5 GB and no swap" MEMINFO="$work/no_swap"
baseline "memory and swap of 83.0 GB" MEMINFO="$work/with_swap"

# Check the bad inputs
expect_stop "16.0 GB and no swap" MEMINFO="$work/small"
expect_stop "24.0 GB and no swap" MEMINFO="$work/half"
expect_stop "a missing meminfo" MEMINFO="$work/no_such_meminfo"
expect_stop "no SwapTotal line" MEMINFO="$work/no_swap_line"
expect_stop "an unparsed SwapTotal" MEMINFO="$work/unparsed"
expect_stop "a peak above this machine" ROUTE_PEAK_GB=100000
expect_stop "a peak that is not a number" MEMINFO="$work/with_swap" ROUTE_PEAK_GB=49GB

echo "memory_guard: this machine: $(make -C "$root" --no-print-directory route-memory 2>&1 | head -n 1)"
echo "memory_guard: $checked bad inputs, $wrong wrongly passed"
if [[ $wrong -ne 0 ]]; then
    echo "memory_guard: FAIL"
    exit 1
fi
echo "memory_guard: PASS"
