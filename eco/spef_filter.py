#!/usr/bin/env python3
"""SPEF without the nets that a patch changed"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("nets", nargs="+", help="files whose lines start with a net's name")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


# Read the nets to drop
dropped_names = set()
for path in args.nets:
    with open(path) as stream:
        for line in stream:
            if line.strip():
                dropped_names.add(plain(line.split()[0]))
print(f"spef_filter: dropping {len(dropped_names)} nets from {args.spef}", flush=True)

# Copy every other net
# Names in the SPEF are indices into its name map, which comes before the first net.
indexes = {}
kept = 0
dropped = 0
in_map = False
skipping = False
with open(args.spef) as source, open(args.out, "w") as target:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*D_NET"):
            in_map = False
            name = line.split()[1]
            skipping = indexes.get(name, plain(name)) in dropped_names
            if skipping:
                dropped += 1
            else:
                kept += 1
        elif in_map and line.startswith("*"):
            words = line.split()
            if len(words) == 2 and words[0][1:].isdigit():
                indexes[words[0]] = plain(words[1])
        if not skipping:
            target.write(line)
        elif line.startswith("*END"):
            skipping = False

print(f"spef_filter: kept {kept} nets and dropped {dropped}, and {len(dropped_names) - dropped} of the named"
      f" nets are new and have no parasitics", flush=True)
if kept == 0 or dropped == 0:
    print("spef_filter: FAIL, a filtered SPEF must keep nets and drop some")
    sys.exit(1)
print(f"spef_filter: PASS, wrote {args.out}")
