#!/usr/bin/env bash
# Bad input for the ECO's threshold families (flow/eco_threshold.tcl)
#
# Reads the kit's technology LEF and its three threshold flavours of the standard cells, and a
# LEF written here at run time from the kit's INVx1 and BUFx2 macros under new names: the BUFx2
# family unchanged, and the INVx1 family with the L flavour's first pin rectangle moved by one
# grid step. The check must accept every kit family and the unchanged copy, and refuse the
# changed one. Nothing of the kit is kept after the run.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/cells"

for flavour in SL L R; do
    file=$lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    [[ -r $file ]] || { echo "bad_family: FAIL, $file is missing"; exit 1; }
    for cell in INVx1 BUFx2; do
        awk -v name="${cell}_ASAP7_75t_${flavour}" '
            $1 == "MACRO" && $2 == name { keep = 1 }
            keep { print }
            keep && $1 == "END" && $2 == name { exit }' "$file" \
            | sed "s/${cell}_ASAP7_75t_${flavour}/TEST${cell}_ASAP7_75t_${flavour}/g" \
            > "$work/cells/${cell}_${flavour}.lef"
        [[ -s $work/cells/${cell}_${flavour}.lef ]] || { echo "bad_family: FAIL, ${cell}_ASAP7_75t_${flavour} not found in $file"; exit 1; }
    done
done
# Move the first RECT of the L flavour's inverter by 0.036 um in x
awk '!done && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.036); $4 = sprintf("%.3f", $4 + 0.036); done = 1 } { print }' \
    "$work/cells/INVx1_L.lef" > "$work/INVx1_L.moved"
if cmp -s "$work/INVx1_L.moved" "$work/cells/INVx1_L.lef"; then
    echo "bad_family: FAIL, the moved pin did not change the LEF"
    exit 1
fi
mv "$work/INVx1_L.moved" "$work/cells/INVx1_L.lef"
{
    echo "VERSION 5.8 ;"
    echo 'BUSBITCHARS "[]" ;'
    echo 'DIVIDERCHAR "/" ;'
    cat "$work"/cells/*.lef
    echo "END LIBRARY"
} > "$work/test_cells.lef"

cat > "$work/check.tcl" <<TCL
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {SL L R} { read_lef $lef/asap7sc7p5t_28_\${flavour}_1x_220121a.lef }
read_lef $work/test_cells.lef
source $root/flow/eco_threshold.tcl
set families [eco_threshold_families [ord::get_db]]
set status 0
foreach flavour {SL L R} {
  if { ![dict exists \$families TESTBUFx2_ASAP7_75t_\$flavour] } {
    puts "bad_family: FAIL, the unchanged copy TESTBUFx2_ASAP7_75t_\$flavour was refused"
    set status 1
  }
  if { [dict exists \$families TESTINVx1_ASAP7_75t_\$flavour] } {
    puts "bad_family: FAIL, the family with a moved pin was accepted (TESTINVx1_ASAP7_75t_\$flavour)"
    set status 1
  }
}
set kit 0
foreach master [dict keys \$families] {
  if { ![string match TEST* \$master] } { incr kit }
}
if { \$kit != 3 * 212 } {
  puts "bad_family: FAIL, \$kit of the kit's 636 masters accepted"
  set status 1
}
if { \$status == 0 } {
  puts "bad_family: the moved pin's family is refused; the unchanged copy and all 636 kit masters are accepted"
}
exit \$status
TCL
openroad -no_init -exit "$work/check.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^(ECO|bad_family):' "$work/check.log"
if [[ $status -ne 0 ]] || ! grep -q '^bad_family: the moved pin' "$work/check.log"; then
    echo "bad_family: FAIL (exit $status)"
    tail -n 20 "$work/check.log"
    exit 1
fi
echo "bad_family: PASS"
