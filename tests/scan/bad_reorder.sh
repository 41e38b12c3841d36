#!/usr/bin/env bash
# Scan reorder on bad chains

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan_bad_reorder}

fail() {
  echo "FAIL $*"
  exit 1
}

[ -n "${ODB:-}" ] && [ -s "$ODB" ] || fail "ODB is not set or missing"
[ -n "${CHAINS:-}" ] && [ -s "$CHAINS" ] || fail "CHAINS is not set or missing"
command -v openroad > /dev/null || fail "openroad is not on PATH"
mkdir -p "$build"

# Edit a database before the reorder
# Chain 3 gives up one flop, which goes to the head of chain 4, or one SI pin of chain 9 is
# left open.
cat > "$build/edit.tcl" <<'EOF'
proc source_cell { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        break
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc chain_flop { chain position } {
  set file [open $::env(CHAINS)]
  while { [gets $file line] >= 0 } {
    if { [lindex $line 0] == $chain && [lindex $line 1] == $position } {
      close $file
      foreach inst [[ord::get_db_block] getInsts] {
        if { [string map {\\ {}} [$inst getName]] == [lindex $line 3] } {
          return $inst
        }
      }
    }
  }
  error "no flop at position $position of chain $chain"
}

proc reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

set block [ord::get_db_block]
switch $::env(EDIT) {
  move_flop {
    set moved [chain_flop 3 100]
    set before [source_cell [[$moved findITerm SI] getNet]]
    set output [expr { [string match "DLL*" [[$before getMaster] getName]] ? "Q" : "QN" }]
    set head [$block findBTerm "scan_in\[4\]"]
    foreach inst [$block getInsts] {
      if { ![string match "SDF*" [[$inst getMaster] getName]] } {
        continue
      }
      set source [source_cell [[$inst findITerm SI] getNet]]
      if { $source == $moved } {
        reconnect [$inst findITerm SI] [[$before findITerm $output] getNet]
      } elseif { $source == [$head getNet] } {
        set first $inst
      }
    }
    reconnect [$first findITerm SI] [[$moved findITerm QN] getNet]
    reconnect [$moved findITerm SI] [$head getNet]
    puts "Moved [$moved getName] from chain 3 to the head of chain 4"
  }
  open_input {
    set inst [chain_flop 9 300]
    [$inst findITerm SI] disconnect
    puts "Left SI of [$inst getName] open"
  }
}
EOF

# Run one case and expect a message
# The case's chain file is copied to the folder that stands for RESULTS_DIR, and the
# no_file case gets none.
passed=0
failed=0
run_case() {
  local name=$1 chains=$2 expect=$3 edit=${4:-none}
  local work=$build/$name
  mkdir -p "$work"
  rm -f "$work/scan_chains.txt" "$work/run.log"
  if [ "$chains" != "none" ]; then
    cp "$chains" "$work/scan_chains.txt"
  fi
  echo "Case $name"
  cat > "$work/run.tcl" <<EOF
read_db $ODB
source $build/edit.tcl
source $root/flow/scan_reorder.tcl
EOF
  set +e
  EDIT=$edit RESULTS_DIR=$work openroad -no_init -exit -threads 1 "$work/run.tcl" > "$work/run.log" 2>&1
  local status=$?
  set -e
  grep -E "^(ERROR|Before|After|Moved|Left)" "$work/run.log" | head -5 | sed 's/^/  /'
  local ok=1
  if [ "$expect" = "pass" ]; then
    [ "$status" -eq 0 ] && grep -q "^After:" "$work/run.log" || ok=0
  else
    [ "$status" -ne 0 ] && grep -q "$expect" "$work/run.log" || ok=0
  fi
  if [ "$ok" -eq 1 ]; then
    echo "  PASS exit status $status"
    passed=$((passed + 1))
  else
    echo "  FAIL exit status $status, expected '$expect'"
    failed=$((failed + 1))
  fi
}

# Write the bad chain files
# Chain 3 hands its flop at position 100 to chain 4, chain 2 swaps its last two members, and
# the flop at position 200 of chain 7 is listed under another clock than its neighbours.
echo "Writing bad chain files from $CHAINS"
python3 - "$CHAINS" "$build" <<'EOF'
import sys
from pathlib import Path

chains, build = sys.argv[1:]
rows = [line.split() for line in Path(chains).read_text().splitlines()]


def write(case, edited):
    (Path(build) / f"{case}.txt").write_text("".join(" ".join(row) + "\n" for row in edited))


def find(chain, position):
    for index, row in enumerate(rows):
        if row[:2] == [str(chain), str(position)]:
            return index
    sys.exit(f"ERROR {chains} has no position {position} in chain {chain}")


unbalanced = [list(row) for row in rows]
unbalanced[find(3, 100)][:2] = ["4", "100000"]
write("unbalanced_file", unbalanced)

other_end = [list(row) for row in rows]
last = max(int(row[1]) for row in rows if row[0] == "2")
first, second = find(2, last - 1), find(2, last)
other_end[first][2:4], other_end[second][2:4] = rows[second][2:4], rows[first][2:4]
write("other_end", other_end)

mixed = [list(row) for row in rows]
row = mixed[find(7, 200)]
row[4] = "adc_dclk" if row[4] != "adc_dclk" else "clk_core"
write("mixed_clock", mixed)
EOF

run_case intact "$CHAINS" pass
run_case unbalanced_file "$build/unbalanced_file.txt" "chain 3 lists [0-9]* members in the chain file"
run_case other_end "$build/other_end.txt" "chain 2 ends on"
run_case mixed_clock "$build/mixed_clock.txt" "no lockup latch between them"
run_case moved_flop "$CHAINS" "chain lengths differ by 2 flops" move_flop
run_case open_input "$CHAINS" "is not fed by a scan_in port" open_input
run_case no_file none "chain file .* not found"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
