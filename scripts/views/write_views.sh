#!/usr/bin/env bash
# Hand-off views

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=${RESULTS:-$root/build/flow/results/asap7/rxfe/base}
views=${VIEWS_DIR:-$root/build/views}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
odb=${ODB:-$results/6_final.odb}
gds=${GDS:-$results/6_final.gds}
spef=${SPEF:-$results/6_final.spef}
chains=${CHAINS:-$results/scan_chains.txt}
sdc=${SDC:-$root/constraints/rxfe.sdc}
rcx_rules=$flow_home/platforms/asap7/rcx_patterns.rules
scripts=$root/scripts/views
logs=$views/logs

stop() {
    echo "write_views: FAIL, $1"
    exit 1
}

# Check the tools and inputs
echo "write_views: database $odb"
echo "write_views: views into $views"
command -v openroad >/dev/null || stop "openroad is not on PATH"
for input in "$odb" "$gds" "$spef" "$chains" "$sdc" "$rcx_rules"; do
    [[ -r $input && -s $input ]] || stop "missing or empty input $input"
done
mkdir -p "$logs" || stop "cannot create $logs"

# Run one OpenROAD step, keep its log and stop on a failure
run_step() {
    local label=$1 script=$2
    shift 2
    local log=$logs/$label.log
    echo "write_views: $label"
    env "$@" ODB="$odb" VIEWS_DIR="$views" FLOW_HOME="$flow_home" SDC="$sdc" \
        openroad -no_init -exit -threads 1 "$scripts/$script" >"$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^[a-z_]+: PASS, ' "$log" | tail -n 1)
    if [[ $status -ne 0 || -z $verdict ]] || grep -q -E '^FAIL ' "$log"; then
        stop "$label failed (exit $status): $(grep -E '^FAIL|ERROR|Error' "$log" | head -n 1), see $log"
    fi
    echo "write_views: $label done, $verdict"
}

# Copy the layout
echo "write_views: copying the GDS"
cp "$gds" "$views/rxfe.gds" && cmp -s "$gds" "$views/rxfe.gds" || stop "the GDS copy differs from $gds"

# Copy the parasitics
# The platform's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF.
rc_corners=$(grep -c '^DensityModel ' "$rcx_rules")
echo "write_views: $rc_corners RC corner in $rcx_rules"
if [[ $rc_corners -ne 1 ]]; then
    stop "the rules hold $rc_corners RC corners, so a SPEF must be extracted for each"
fi
grep -q -m1 '^\*DESIGN "rxfe"' "$spef" || stop "$spef is not the SPEF of rxfe"
cp "$spef" "$views/rxfe.spef" && cmp -s "$spef" "$views/rxfe.spef" || stop "the SPEF copy differs from $spef"
echo "write_views: rxfe.spef serves SS, TT and FF"

# Describe the scan chains
run_step scan_description scan_description.tcl CHAINS="$chains"

# Write the abstract and the netlists
run_step abstract abstract.tcl
run_step netlist netlist.tcl

# Write the timing models, one corner a session
for corner in SS TT FF; do
    run_step "timing_model_$corner" timing_model.tcl SPEF="$spef" CORNER="$corner" MODE=func
done

# Write the mode constraints
for mode in func shift; do
    run_step "mode_sdc_$mode" mode_sdc.tcl SPEF="$spef" CORNER=SS MODE="$mode"
done

# List what was written
echo "write_views: files in $views"
missing=0
for view in rxfe.gds rxfe.lef rxfe.v rxfe_pg.v rxfe.spef rxfe_SS.lib rxfe_TT.lib rxfe_FF.lib \
    rxfe_func.sdc rxfe_shift.sdc rxfe_scan.rst; do
    if [[ -s $views/$view ]]; then
        printf 'write_views:   %-16s %12d bytes\n' "$view" "$(stat -c %s "$views/$view")"
    else
        printf 'write_views:   %-16s missing\n' "$view"
        missing=$((missing + 1))
    fi
done
[[ $missing -eq 0 ]] || stop "$missing views are missing"
echo "write_views: PASS, 11 views in $views"
