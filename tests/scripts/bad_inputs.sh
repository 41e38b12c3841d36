#!/usr/bin/env bash
# Bad inputs for the report scripts

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${ODB:-$root/build/flow/results/asap7/rxfe/base/4_cts.odb}
work=${WORK:-$root/build/bad_inputs}
threads=${THREADS:-4}
scripts=$root/scripts
wrong=0
checked=0
reason=""

if [[ ! -r $odb ]]; then
    echo "bad_inputs: FAIL, no database to start from at $odb (set ODB to a clock-tree or later database)"
    exit 1
fi
mkdir -p "$work"
echo "bad_inputs: starting from $odb, work in $work, $threads threads"

# Run one script on one bad input and expect it to fail
expect_fail() {
    local label=$1 script=$2
    shift 2
    local log=$work/$(basename "$script" .tcl)_${label// /_}.log
    checked=$((checked + 1))
    env "$@" OUT="$work/out" openroad -no_init -exit -threads "$threads" "$scripts/$script" >"$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^FAIL ${reason:-}" "$log" | head -n 1)
    if [[ $status -ne 0 && -n $verdict ]]; then
        echo "rejected: $script on $label ($verdict)"
    else
        echo "WRONG: $script passed $label (exit $status), see $log"
        wrong=$((wrong + 1))
    fi
}

# Run one script on the good input and expect it to pass
expect_pass() {
    local label=$1 script=$2
    shift 2
    local log=$work/$(basename "$script" .tcl)_${label// /_}.log
    env "$@" OUT="$work/out" openroad -no_init -exit -threads "$threads" "$scripts/$script" >"$log" 2>&1
    local status=$?
    echo "baseline: $script on $label exits $status ($(tail -n 1 "$log"))"
}

# Make the bad databases and constraints
echo "bad_inputs: writing the bad databases"
if ! ODB=$odb OUT=$work openroad -no_init -exit -threads "$threads" "$root/tests/scripts/make_bad_databases.tcl" \
    >"$work/make_bad_databases.log" 2>&1; then
    echo "bad_inputs: FAIL, the bad databases could not be written, see $work/make_bad_databases.log"
    exit 1
fi
grep '^make_bad_databases:' "$work/make_bad_databases.log"
sed 's#u_status_snapshot/status_\*#u_status_snapshot/no_such_register_*#' "$root/constraints/rxfe.sdc" >"$work/mcp_no_match.sdc"
if cmp -s "$root/constraints/rxfe.sdc" "$work/mcp_no_match.sdc"; then
    echo "bad_inputs: FAIL, the multicycle exception's register list was not found in constraints/rxfe.sdc"
    exit 1
fi
missing=$work/no_such.odb

# Show the good database passes where it should
expect_pass "the start database" hold_ledger.tcl ODB="$odb"
expect_pass "the start database" cell_mix.tcl ODB="$odb"

# Check the clock report
# The late sink is one clk_core flop behind twelve BUFx2, about 150 ps, timed with the
# start database's own extraction where it has one.
spef=${SPEF:-${odb%.odb}.spef}
[[ -r $spef ]] || spef=""
cat >"$work/late_sink.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set victim ""
foreach inst [$block getInsts] {
  if {[string match "u_pilot_path*" [$inst getName]] && [string match "SDFH*" [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq "" || $master eq "NULL"} {
  puts "late_sink: no clk_core flop or no BUFx2 in $::env(ODB)"
  exit 1
}
set pin [$victim findITerm CLK]
set net [$pin getNet]
lassign [$victim getLocation] x y
$pin disconnect
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master late_sink_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_sink_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$pin connect $net
odb::write_db [ord::get_db] $::env(OUT)
puts "late_sink: [$victim getName]/CLK now sits behind 12 BUFx2"
TCL
if ! ODB=$odb OUT=$work/late_sink.odb openroad -no_init -exit "$work/late_sink.tcl" >"$work/late_sink.log" 2>&1; then
    echo "bad_inputs: FAIL, the late-sink database could not be written, see $work/late_sink.log"
    exit 1
fi
grep '^late_sink:' "$work/late_sink.log"

# The early sink is one clk_core flop taken off its leaf and hung on the root mux's output,
# which puts it far under the 250 ps floor from the pin on any parasitics. Its name has no
# brackets, so that it can stand in the expected failure's pattern.
cat >"$work/early_sink.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[string match "u_pilot_path*" [$inst getName]] && [string match "SDFH*" [[$inst getMaster] getName]] &&
      [regexp {^[A-Za-z0-9_/]+$} [string map {\\ ""} [$inst getName]]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "early_sink: no clk_core flop in $::env(ODB)"
  exit 1
}

# Walk up the tree through its buffers and clock gates to the root
set pin [$victim findITerm CLK]
set net [$pin getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts "early_sink: [$net getName] has no driving cell"
    exit 1
  }
  set master [[$driver getMaster] getName]
  if {[string match "BUF*" $master]} {
    set net [[$driver findITerm A] getNet]
  } elseif {[string match "ICG*" $master]} {
    set net [[$driver findITerm CLK] getNet]
  } else {
    break
  }
}
$pin disconnect
$pin connect $net
odb::write_db [ord::get_db] $::env(OUT)
puts "early_sink: [$victim getName]/CLK now hangs on [$net getName], the output of [$driver getName] ($master)"
puts "early_sink_pin: [string map {\\ ""} [$victim getName]]/CLK"
TCL
if ! ODB=$odb OUT=$work/early_sink.odb openroad -no_init -exit "$work/early_sink.tcl" >"$work/early_sink.log" 2>&1; then
    echo "bad_inputs: FAIL, the early-sink database could not be written, see $work/early_sink.log"
    exit 1
fi
grep '^early_sink:' "$work/early_sink.log"
early_pin=$(sed -n 's/^early_sink_pin: //p' "$work/early_sink.log")
expect_fail "a missing database" clock_report.tcl ODB="$missing"
expect_fail "a corner without Liberty" clock_report.tcl ODB="$odb" CORNER=XX
expect_fail "an unknown mode" clock_report.tcl ODB="$odb" MODE=scan
expect_fail "a missing SPEF" clock_report.tcl ODB="$odb" SPEF="$work/no_such.spef"
expect_fail "a missing TT SPEF" clock_report.tcl ODB="$odb" CORNER=TT SPEF_TT="$work/no_such.spef"
expect_fail "estimated parasitics at SS" clock_report.tcl ODB="$odb" SPEF=
expect_fail "a late clock sink" clock_report.tcl ODB="$work/late_sink.odb" SPEF="$spef"

# The early sink must fail the clk_core window itself, named as its earliest sink
reason="clk_core_window: .* [1-9][0-9]* under and [0-9]+ over, earliest $early_pin"
expect_fail "an early clock sink" clock_report.tcl ODB="$work/early_sink.odb" SPEF="$spef"
reason=""

# Check the hold ledger
expect_fail "a missing database" hold_ledger.tcl ODB="$missing"
expect_fail "a hold buffer with no load" hold_ledger.tcl ODB="$work/hold_unclassified.odb"
expect_fail "a hold loop outside the ledger sum" hold_ledger.tcl ODB="$work/hold_loop.odb"

# Check the threshold-voltage mix
expect_fail "a missing database" cell_mix.tcl ODB="$missing"
expect_fail "too many SLVT cells" cell_mix.tcl ODB="$work/slvt_heavy.odb"

# Check the multicycle report
expect_fail "a missing database" multicycle_hold.tcl ODB="$missing"
expect_fail "a corner without Liberty" multicycle_hold.tcl ODB="$odb" CORNER=XX
expect_fail "an exception that matches nothing" multicycle_hold.tcl ODB="$odb" SDC="$work/mcp_no_match.sdc"

echo "bad_inputs: $checked bad inputs, $wrong wrongly passed"
if [[ $wrong -ne 0 ]]; then
    echo "bad_inputs: FAIL"
    exit 1
fi
echo "bad_inputs: PASS"
