#!/usr/bin/env bash
# Detailed routing in steps (flow/route_steps.tcl) against the router's own loop
#
# The flow's platform design gcd is built to global routing in a scratch folder and routed twice
# from that database: once by the stock routing script, once with the flow's hook, which steps
# the router through flow/route_steps.tcl's table with ROUTE_ALL_SIZE=7 (no region made
# smaller). The two routed blocks are written as DEF and must be equal. gcd is clean after four
# iterations, so this compares the table's first four rows and the stepping itself, not the
# rows after them. A third route with ROUTE_ALL_SIZE=14, the flow's setting, must end with no
# violation. Then every fifth signal net of the stock route is cleared and rerouted as the ECO
# stage does (tests/route/reroute.tcl), once by the router's own loop and once in steps with
# ROUTE_ALL_SIZE=7: the block keeps its other wires, so the first passes are incremental, and the
# two DEFs must be equal. Last, route_in_steps must refuse bad settings before it starts the
# router.

set -u
unset MAKEFLAGS MFLAGS MAKELEVEL
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/route_steps}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-2}
config=$flow_home/designs/asap7/gcd/config.mk
results=$work/results/asap7/gcd/base
logs=$work/logs/asap7/gcd/base
orfs=(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES="$threads")
wrong=0

fail() {
    echo "route_steps: FAIL, $1"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"
[ -r "$config" ] || fail "the platform design's configuration $config cannot be read"

# Build gcd to global routing
if ! "${orfs[@]}" grt >"$work/grt.log" 2>&1; then
    fail "gcd did not reach global routing, see $work/grt.log"
fi
cp "$results/5_1_grt.odb" "$work/grt.odb"

# Route from the global route and write the routed block as DEF
route() {
    local label=$1
    shift
    cp "$work/grt.odb" "$results/5_1_grt.odb"
    rm -f "$results/5_2_route.odb"
    if ! "${orfs[@]}" "$@" do-5_2_route >"$work/$label.log" 2>&1; then
        fail "the $label route failed, see $work/$label.log"
    fi
    cp "$logs/5_2_route.log" "$work/${label}_router.log"
    if ! ODB="$results/5_2_route.odb" DEF="$work/$label.def" \
        openroad -no_init -no_splash -exit "$root/tests/route/write_def.tcl" >"$work/${label}_def.log" 2>&1; then
        fail "the $label route's DEF could not be written, see $work/${label}_def.log"
    fi
}
hook=(PRE_DETAIL_ROUTE_TCL="$root/flow/route_detail.tcl")

route stock
cp "$results/5_2_route.odb" "$work/stock.odb"
route steps7 "${hook[@]}" ROUTE_ALL_SIZE=7
route steps14 "${hook[@]}" ROUTE_ALL_SIZE=14

# The stepped routes must have run in steps
for label in steps7 steps14; do
    grep -q '^Route steps: done after iteration [0-9]* with 0 violations' "$work/${label}_router.log" \
        || fail "the $label route did not end its steps with no violation, see $work/${label}_router.log"
done
grep -q '^Route steps' "$work/stock_router.log" && fail "the stock route ran in steps"
iterations=$(grep -c '^Route steps: iteration' "$work/steps7_router.log")
if ! cmp -s <(grep -v '^#' "$work/stock.def") <(grep -v '^#' "$work/steps7.def"); then
    echo "route_steps: the stepped route with ROUTE_ALL_SIZE=7 differs from the stock route:"
    diff <(grep -v '^#' "$work/stock.def") <(grep -v '^#' "$work/steps7.def") | head -n 20
    wrong=$((wrong + 1))
else
    echo "equal: the stepped route with ROUTE_ALL_SIZE=7 ($iterations iterations) and the stock route"
fi
echo "clean: the stepped route with ROUTE_ALL_SIZE=14 ($(grep -c '^Route steps: iteration' "$work/steps14_router.log") iterations)"

# Reroute every fifth net of the stock route, by the router's own loop and in steps
reroute() {
    local mode=$1
    if ! MODE=$mode ROUTED_ODB="$work/stock.odb" DEF="$work/reroute_$mode.def" ROUTE_ALL_SIZE=7 \
        "${orfs[@]}" run RUN_SCRIPT="$root/tests/route/reroute.tcl" RUN_LOG_NAME_STEM="reroute_$mode" \
        >"$work/reroute_$mode.log" 2>&1; then
        fail "the $mode reroute failed, see $work/reroute_$mode.log"
    fi
    grep -q '^Reroute: 0 violations, 0 cleared nets without a wire' "$work/reroute_$mode.log" \
        || fail "the $mode reroute left a violation or an unrouted net, see $work/reroute_$mode.log"
}
reroute stock
reroute steps
grep -q '^Route steps: passes over every net in regions of 7 gcells, the first three incrementally' \
    "$work/reroute_steps.log" || fail "the stepped reroute did not route incrementally, see $work/reroute_steps.log"
grep -q '^Route steps' "$work/reroute_stock.log" && fail "the stock reroute ran in steps"
cleared=$(sed -n 's/^Reroute: cleared \([0-9]*\) nets$/\1/p' "$work/reroute_steps.log")
if ! cmp -s <(grep -v '^#' "$work/reroute_stock.def") <(grep -v '^#' "$work/reroute_steps.def"); then
    echo "route_steps: the stepped reroute differs from the stock reroute:"
    diff <(grep -v '^#' "$work/reroute_stock.def") <(grep -v '^#' "$work/reroute_steps.def") | head -n 20
    wrong=$((wrong + 1))
else
    echo "equal: the stepped reroute of $cleared nets ($(grep -c '^Route steps: iteration' "$work/reroute_steps.log") iterations) and the stock reroute"
fi

# Bad settings must stop route_in_steps before the router starts
checked=0
expect_refusal() {
    local label=$1 size=$2 arguments=$3
    checked=$((checked + 1))
    local log=$work/bad_${checked}.log
    printf 'source %s\nroute_in_steps %s\n' "$root/flow/route_steps.tcl" "$arguments" >"$work/bad_${checked}.tcl"
    if [ "$size" = unset ]; then
        env -u ROUTE_ALL_SIZE openroad -no_init -no_splash -exit "$work/bad_${checked}.tcl" >"$log" 2>&1
    else
        ROUTE_ALL_SIZE=$size openroad -no_init -no_splash -exit "$work/bad_${checked}.tcl" >"$log" 2>&1
    fi
    if grep -q 'Route steps: \(ROUTE_ALL_SIZE must\|-droute_end_iter .* is not\)' "$log" \
        && ! grep -q 'Route steps: passes over' "$log"; then
        echo "refused: $label"
    else
        echo "WRONG: route_in_steps went on with $label, see $log"
        wrong=$((wrong + 1))
    fi
}
expect_refusal "no ROUTE_ALL_SIZE" unset ""
expect_refusal "ROUTE_ALL_SIZE of 2" 2 ""
expect_refusal "ROUTE_ALL_SIZE of 26" 26 ""
expect_refusal "ROUTE_ALL_SIZE that is not a number" 3x ""
expect_refusal "-droute_end_iter 0" 3 "-droute_end_iter 0"
expect_refusal "-droute_end_iter 65" 3 "-droute_end_iter 65"
expect_refusal "-droute_end_iter that is not a number" 3 "-droute_end_iter many"

echo "route_steps: two comparisons and $checked bad settings, $wrong wrong results"
if [ "$wrong" -ne 0 ]; then
    echo "route_steps: FAIL"
    exit 1
fi
echo "route_steps: PASS"
