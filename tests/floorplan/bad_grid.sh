#!/usr/bin/env bash
# Supply layers of the floorplan check on a good and three bad databases
#
# scripts/check_floorplan.tcl wants the supply pins on M9 and lets M7 carry supply straps of at
# most 0.6 um that cover at most a quarter of the core. Each bad copy of the placed database breaks
# one of those rules: a VDD strap of 1.0 um on M7, 0.5 um VSS straps on M7 every 1.5 um (over a
# quarter of the core with the grid's own), and a VDD pin on M8. The check must pass the
# database's supply_layers item and fail it on each copy, naming the broken rule.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${ODB:-$root/build/flow/results/asap7/rxfe/base/3_place.odb}
work=${WORK:-$root/build/bad_grid}
mkdir -p "$work"
if [[ ! -r $odb ]]; then
    echo "bad_grid: FAIL, no placed database at $odb"
    exit 1
fi
gp=${CHECK_GP_DB:-$(dirname "$odb")/3_3_place_gp.odb}

# Write the three bad copies
cat >"$work/make.tcl" <<TCL
proc open_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db \$db $odb
  return [[\$db getChip] getBlock]
}
proc first_swire {block name} {
  set swires [[\$block findNet \$name] getSWires]
  if {![llength \$swires]} { error "bad_grid: \$name has no special wire" }
  return [lindex \$swires 0]
}
proc save {block name} {
  odb::write_db [[\$block getChip] getDb] $work/\$name.odb
  puts "bad_grid: wrote \$name.odb"
}
foreach case {wide_m7 dense_m7 m8_pin} {
  set block [open_copy]
  set tech [[[\$block getChip] getDb] getTech]
  set core [\$block getCoreArea]
  set x0 [\$core xMin]
  set x1 [\$core xMax]
  set dbu [\$block getDbUnitsPerMicron]
  switch \$case {
    wide_m7 {
      set y [expr {[\$core yMin] + 50 * \$dbu}]
      odb::dbSBox_create [first_swire \$block VDD] [\$tech findLayer M7] \$x0 \$y \$x1 [expr {\$y + \$dbu}] STRIPE
    }
    dense_m7 {
      set swire [first_swire \$block VSS]
      for {set y [\$core yMin]} {\$y + \$dbu / 2 < [\$core yMax]} {incr y [expr {3 * \$dbu / 2}]} {
        odb::dbSBox_create \$swire [\$tech findLayer M7] \$x0 \$y \$x1 [expr {\$y + \$dbu / 2}] STRIPE
      }
    }
    m8_pin {
      set bterm [lindex [[\$block findNet VDD] getBTerms] 0]
      set bpin [odb::dbBPin_create \$bterm]
      odb::dbBox_create \$bpin [\$tech findLayer M8] \$x0 [\$core yMin] [expr {\$x0 + 2 * \$dbu}] [expr {[\$core yMin] + 2 * \$dbu}]
    }
  }
  save \$block \$case
}
TCL
if ! openroad -no_init -exit -threads 1 "$work/make.tcl" >"$work/make.log" 2>&1; then
    echo "bad_grid: FAIL, the bad databases could not be written, see $work/make.log"
    exit 1
fi
grep '^bad_grid:' "$work/make.log"

# Run the check on the good and the bad databases side by side
run_check() {
    local database=$1 log=$2
    CHECK_DB=$database CHECK_GP_DB=$gp openroad -no_init -exit -threads 1 "$root/scripts/check_floorplan.tcl" >"$log" 2>&1
}
run_check "$odb" "$work/good.log" &
for case in wide_m7 dense_m7 m8_pin; do
    run_check "$work/$case.odb" "$work/$case.log" &
done
wait

# Judge them
status=0
if grep -q '^PASS supply_layers' "$work/good.log"; then
    echo "bad_grid: the placed database passes: $(grep '^PASS supply_layers' "$work/good.log" | cut -c1-120)"
else
    echo "bad_grid: FAIL, the placed database does not pass supply_layers, see $work/good.log"
    status=1
fi
for pair in "wide_m7:M7 shape" "dense_m7:M7 supply straps cover" "m8_pin:pin on M8"; do
    case=${pair%%:*}
    want=${pair#*:}
    line=$(grep '^FAIL supply_layers' "$work/$case.log")
    if [[ -n $line && $line == *"$want"* ]]; then
        echo "bad_grid: rejected $case (${line:0:160})"
    else
        echo "bad_grid: FAIL, $case was not rejected for '$want', see $work/$case.log"
        status=1
    fi
done
[[ $status -eq 0 ]] && echo "bad_grid: PASS, each bad copy was rejected"
exit $status
