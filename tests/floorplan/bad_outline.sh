#!/usr/bin/env bash
# Outline utilization on a good and a bad netlist

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${ODB:-$root/build/flow/results/asap7/rxfe/base/1_synth.odb}
work=${WORK:-$root/build/bad_outline}
mkdir -p "$work"
if [[ ! -r $odb ]]; then
    echo "bad_outline: FAIL, no synthesized database at $odb"
    exit 1
fi
export PLACE_SITE=${PLACE_SITE:-asap7sc7p5t}
export TAP_CELL_NAME=${TAP_CELL_NAME:-TAPCELL_ASAP7_75t_R}

# Run the floorplan hook on one database
run_outline() {
    local database=$1 log=$2
    cat >"$work/run.tcl" <<TCL
read_db $database
source $root/flow/floorplan.tcl
TCL
    openroad -no_init -exit -threads 1 "$work/run.tcl" >"$log" 2>&1
}

# Check the synthesized netlist
echo "bad_outline: the synthesized netlist $odb"
run_outline "$odb" "$work/good.log"
good=$?
grep -E '^  utilization|^(PASS|FAIL) floorplan' "$work/good.log"

# Make a netlist with every second standard cell removed
echo "bad_outline: writing a netlist with half its standard cells"
cat >"$work/halve.tcl" <<TCL
read_db $odb
set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[\$inst getMaster] isBlock] && ![\$inst isDoNotTouch] && [incr index] % 2 == 0} {
    odb::dbInst_destroy \$inst
    incr removed
  }
}
puts "bad_outline: removed \$removed cells"
write_db $work/halved.odb
TCL
if ! openroad -no_init -exit -threads 1 "$work/halve.tcl" >"$work/halve.log" 2>&1; then
    echo "bad_outline: FAIL, the halved netlist could not be written, see $work/halve.log"
    exit 1
fi
grep '^bad_outline:' "$work/halve.log"
run_outline "$work/halved.odb" "$work/bad.log"
bad=$?
grep -E '^  utilization|^(PASS|FAIL) floorplan' "$work/bad.log"

# Judge both
if [[ $good -ne 0 ]] || ! grep -q '^PASS floorplan' "$work/good.log"; then
    echo "bad_outline: FAIL, the synthesized netlist does not pass, see $work/good.log"
    exit 1
fi
if [[ $bad -eq 0 ]] || ! grep -q '^FAIL floorplan' "$work/bad.log"; then
    echo "bad_outline: FAIL, the halved netlist was not rejected, see $work/bad.log"
    exit 1
fi
echo "bad_outline: PASS, the halved netlist was rejected"
