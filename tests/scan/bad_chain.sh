#!/usr/bin/env bash
# Scan shift simulation on broken chains

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan_bad_chain}
skipped_chain=5
open_chain=9

fail() {
  echo "FAIL $*"
  exit 1
}

[ -n "${NETLIST:-}" ] && [ -s "$NETLIST" ] || fail "NETLIST is not set or missing"
[ -n "${CHAINS:-}" ] && [ -s "$CHAINS" ] || fail "CHAINS is not set or missing"
mkdir -p "$build"

# Break two chains in a copy of the netlist
# On chain 5 one SI pin is tied to the net of the SI pin before it, so a flop is skipped and
# the chain comes out one cycle short and inverted. On chain 9 one SI pin is left open, so
# the rest of the chain fills with X.
echo "Breaking chain $skipped_chain (skipped flop) and chain $open_chain (open SI)"
python3 - "$NETLIST" "$CHAINS" "$build/netlist_bad.v" "$skipped_chain" "$open_chain" <<'EOF'
import re
import sys

netlist, chains, output, skipped_chain, open_chain = sys.argv[1:]
members = {}
for line in open(chains):
    fields = line.split()
    if len(fields) == 5 and fields[2] == "flop":
        members[(int(fields[0]), int(fields[1]))] = fields[3]
text = open(netlist).read()


def find(chain, position):
    if (chain, position) not in members:
        sys.exit(f"ERROR chain {chain} has no flop at position {position}")
    instance = members[(chain, position)]
    name = re.escape("\\" + instance + " ") if re.search(r"\W", instance) else re.escape(instance)
    match = re.search(r"^ SDF\w+ " + name + r" \((.*?)\);$", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"ERROR {instance} not found in {netlist}")
    return instance, match


def set_si(chain, position, net):
    global text
    instance, match = find(chain, position)
    body = re.sub(r"\.SI\([^()]*\)", f".SI({net})", match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]
    print(f"  SI of {instance} now on '{net.strip()}'")


source = re.search(r"\.SI\(([^()]*)\)", find(int(skipped_chain), 399)[1].group(1)).group(1)
set_si(int(skipped_chain), 400, source)
set_si(int(open_chain), 300, "")
open(output, "w").write(text)
EOF

# Run the simulation and expect exactly the two broken chains to fail
set +e
NETLIST=$build/netlist_bad.v BUILD_DIR=$build/simulation "$root/scripts/scan_shift_sim.sh" \
  | tee "$build/scan_shift.log"
status=${PIPESTATUS[0]}
set -e

row() {
  awk -v chain="$1" '$1 == chain && NF == 9 { print }' "$build/scan_shift.log"
}
skipped_row=$(row "$skipped_chain")
open_row=$(row "$open_chain")
passing=$(awk 'NF == 9 && $9 == "PASS"' "$build/scan_shift.log" | wc -l)
echo ""
echo "Exit status $status, $passing chains passed"
echo "Chain $skipped_chain: ${skipped_row:-no row}"
echo "Chain $open_chain: ${open_row:-no row}"

failures=0
if [ "$status" -eq 0 ]; then
  echo "FAIL the run passed"
  failures=$((failures + 1))
fi
if [ "$(echo "$skipped_row" | awk '{ print ($7 > 0 && $9 == "FAIL") }')" != 1 ]; then
  echo "FAIL chain $skipped_chain shows no mismatch"
  failures=$((failures + 1))
fi
if [ "$(echo "$open_row" | awk '{ print ($8 > 0 && $9 == "FAIL") }')" != 1 ]; then
  echo "FAIL chain $open_chain shows no unknown bit"
  failures=$((failures + 1))
fi
if [ "$passing" -ne 14 ]; then
  echo "FAIL $passing intact chains passed, expected 14"
  failures=$((failures + 1))
fi
echo "$((4 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
