#!/usr/bin/env bash
# Bad inputs for the view and power scripts

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=${RESULTS:-$root/build/flow/results/asap7/rxfe/base}
odb=${ODB:-$results/6_final.odb}
gds=${GDS:-$(dirname "$odb")/6_final.gds}
spef=${SPEF:-$results/6_final.spef}
chains=${CHAINS:-$results/scan_chains.txt}
activity=${ACTIVITY:-$root/build/signoff/rxfe/activity/activity.tcl}
work=${WORK:-$root/build/views_bad_inputs}
threads=${THREADS:-1}
wrong=0
checked=0

for input in "$odb" "$gds" "$spef" "$chains" "$activity"; do
    if [[ ! -r $input ]]; then
        echo "bad_inputs: FAIL, missing start input $input (set ODB, GDS, SPEF, CHAINS and ACTIVITY)"
        exit 1
    fi
done
mkdir -p "$work"
echo "bad_inputs: starting from $odb, work in $work"

# Run one script on one bad input and expect the named check to fail
expect_fail() {
    local label=$1 script=$2 check=$3
    shift 3
    local log=$work/$(basename "$script" .tcl)_${label// /_}.log
    checked=$((checked + 1))
    env "$@" openroad -no_init -exit -threads "$threads" "$root/$script" >"$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^FAIL $check" "$log" | head -n 1)
    if [[ $status -ne 0 && -n $verdict ]]; then
        echo "rejected: $(basename "$script") on $label ($verdict)"
    else
        echo "WRONG: $(basename "$script") on $label, exit $status and no 'FAIL $check', see $log"
        wrong=$((wrong + 1))
    fi
}

# Run the entry point on one bad input and expect it to stop
expect_stop() {
    local label=$1 says=$2
    shift 2
    local log=$work/write_views_${label// /_}.log
    checked=$((checked + 1))
    env "$@" VIEWS_DIR="$work/views" "$root/scripts/views/write_views.sh" >"$log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && grep -q -- "$says" "$log"; then
        echo "rejected: write_views.sh on $label ($(tail -n 1 "$log"))"
    else
        echo "WRONG: write_views.sh on $label, exit $status without '$says', see $log"
        wrong=$((wrong + 1))
    fi
}

# Make the bad database, constraints, chain files, activity and limits
echo "bad_inputs: writing the bad inputs"
if ! ODB=$odb OUT=$work openroad -no_init -exit -threads "$threads" "$root/tests/views/make_bad_database.tcl" \
    >"$work/make_bad_database.log" 2>&1; then
    echo "bad_inputs: FAIL, the bad database could not be written, see $work/make_bad_database.log"
    exit 1
fi
grep '^make_bad_database:' "$work/make_bad_database.log"
# Check that a bad copy differs from its source
changed() {
    local source=$1 made=$2
    if [[ ! -s $made ]] || cmp -s "$source" "$made"; then
        echo "bad_inputs: FAIL, $(basename "$made") came out empty or equal to $(basename "$source")"
        exit 1
    fi
}
sdc=$root/constraints/rxfe.sdc
grep -v '^set_driving_cell' "$sdc" >"$work/no_driver.sdc"
changed "$sdc" "$work/no_driver.sdc"
grep -v 'set_case_analysis' "$sdc" >"$work/no_case.sdc"
changed "$sdc" "$work/no_case.sdc"
{ echo "0 0 flop"; tail -n +2 "$chains"; } >"$work/unreadable_chains.txt"
changed "$chains" "$work/unreadable_chains.txt"
grep -v '^0 ' "$chains" >"$work/fifteen_chains.txt"
changed "$chains" "$work/fifteen_chains.txt"
awk '$1 == 0 && $2 == 1 { $2 = 2; print; next } $1 == 0 && $2 == 2 { $2 = 1; print; next } { print }' "$chains" \
    >"$work/swapped_chains.txt"
changed "$chains" "$work/swapped_chains.txt"
awk '$1 == 0 { last = NR } { line[NR] = $0 } END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' "$chains" \
    >"$work/short_chain.txt"
changed "$chains" "$work/short_chain.txt"
sed '2s/ flop / flop no_such_/' "$chains" >"$work/unknown_flop.txt"
changed "$chains" "$work/unknown_flop.txt"
{ grep '^set "::so::activity([a-z_]*\(\\\[[0-9]*\\\]\)\?)"' "$activity"; grep -v '^set "::so::activity' "$activity"; } \
    >"$work/ports_only_activity.tcl"
changed "$activity" "$work/ports_only_activity.tcl"
grep -v '^macro_mw' "$root/signoff/rxfe.limits.toml" >"$work/no_macro_power.toml"
changed "$root/signoff/rxfe.limits.toml" "$work/no_macro_power.toml"
printf '*SPEF "IEEE 1481-1998"\n*DESIGN "other"\n' >"$work/other_design.spef"
mkdir -p "$work/two_rc/platforms/asap7"
rules=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/rcx_patterns.rules
cat "$rules" "$rules" >"$work/two_rc/platforms/asap7/rcx_patterns.rules"
changed "$rules" "$work/two_rc/platforms/asap7/rcx_patterns.rules"
missing=$work/no_such.odb
bad_odb=$work/bad_views.odb
views=$work/views

# Check the entry point
expect_stop "a missing database" "missing or empty input" ODB="$missing" GDS="$gds"
expect_stop "no openroad on PATH" "openroad is not on PATH" PATH=/usr/bin:/bin ODB="$odb" GDS="$gds" SPEF="$spef" CHAINS="$chains"
expect_stop "a FLOW_HOME without the platform" "rcx_patterns.rules" FLOW_HOME="$work/no_flow" ODB="$odb" GDS="$gds" SPEF="$spef" CHAINS="$chains"
expect_stop "extraction rules with two RC corners" "2 RC corners" FLOW_HOME="$work/two_rc" ODB="$odb" GDS="$gds" \
    SPEF="$spef" CHAINS="$chains"
expect_stop "the SPEF of another design" "is not the SPEF of rxfe" ODB="$odb" GDS="$gds" SPEF="$work/other_design.spef" \
    CHAINS="$chains"
expect_stop "two swapped flops" "scan_description failed" ODB="$odb" GDS="$gds" SPEF="$spef" \
    CHAINS="$work/swapped_chains.txt"

# Check the abstract
expect_fail "a missing database" scripts/views/abstract.tcl abstract ODB="$missing" VIEWS_DIR="$views"
expect_fail "a signal stripe on M9" scripts/views/abstract.tcl m9_supplies ODB="$bad_odb" VIEWS_DIR="$views"
expect_fail "a signal pin on M6" scripts/views/abstract.tcl signal_layers ODB="$bad_odb" VIEWS_DIR="$views"
expect_fail "no VDD port" scripts/views/abstract.tcl supply_VDD ODB="$bad_odb" VIEWS_DIR="$views"

# Check the netlists
expect_fail "a missing database" scripts/views/netlist.tcl netlist ODB="$missing" VIEWS_DIR="$views"
expect_fail "no VDD port" scripts/views/netlist.tcl supply_ports ODB="$bad_odb" VIEWS_DIR="$views"

# Check the timing models
expect_fail "an unknown corner" scripts/views/timing_model.tcl timing_model ODB="$odb" SPEF="$spef" CORNER=XX VIEWS_DIR="$views"
expect_fail "the shift mode" scripts/views/timing_model.tcl timing_model ODB="$odb" SPEF="$spef" CORNER=SS MODE=shift VIEWS_DIR="$views"
expect_fail "a missing SPEF" scripts/views/timing_model.tcl timing_model ODB="$odb" SPEF="$work/no_such.spef" CORNER=SS VIEWS_DIR="$views"
expect_fail "an SDC without driving cells" scripts/views/timing_model.tcl timing_model ODB="$odb" SPEF="$spef" CORNER=SS \
    SDC="$work/no_driver.sdc" VIEWS_DIR="$views"

# Check the mode constraints
expect_fail "an unknown mode" scripts/views/mode_sdc.tcl mode_sdc ODB="$odb" SPEF="$spef" MODE=capture VIEWS_DIR="$views"
expect_fail "an SDC without case analysis" scripts/views/mode_sdc.tcl mode_sdc ODB="$odb" SPEF="$spef" MODE=shift \
    SDC="$work/no_case.sdc" VIEWS_DIR="$views"

# Check the scan description
expect_fail "an unreadable chain line" scripts/views/scan_description.tcl scan_description ODB="$odb" \
    CHAINS="$work/unreadable_chains.txt" VIEWS_DIR="$views"
expect_fail "fifteen chains" scripts/views/scan_description.tcl scan_description ODB="$odb" \
    CHAINS="$work/fifteen_chains.txt" VIEWS_DIR="$views"
expect_fail "two swapped flops" scripts/views/scan_description.tcl scan_description ODB="$odb" \
    CHAINS="$work/swapped_chains.txt" VIEWS_DIR="$views"
expect_fail "a chain without its last flop" scripts/views/scan_description.tcl scan_description ODB="$odb" \
    CHAINS="$work/short_chain.txt" VIEWS_DIR="$views"
expect_fail "a flop missing from the database" scripts/views/scan_description.tcl scan_description ODB="$odb" \
    CHAINS="$work/unknown_flop.txt" VIEWS_DIR="$views"

# Check the power split
expect_fail "a missing activity" scripts/power_split.tcl inputs ODB="$odb" SPEF="$spef" \
    ACTIVITY="$work/no_such_activity.tcl" OUT="$work/out"
expect_fail "limits without macro power" scripts/power_split.tcl limits ODB="$odb" SPEF="$spef" \
    ACTIVITY="$activity" LIMITS="$work/no_macro_power.toml" OUT="$work/out"
expect_fail "the activity of the ports alone" scripts/power_split.tcl activity ODB="$odb" SPEF="$spef" \
    ACTIVITY="$work/ports_only_activity.tcl" OUT="$work/out"

echo "bad_inputs: $checked bad inputs, $wrong wrongly passed"
if [[ $wrong -ne 0 ]]; then
    echo "bad_inputs: FAIL"
    exit 1
fi
echo "bad_inputs: PASS"
