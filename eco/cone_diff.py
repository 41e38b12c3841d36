#!/usr/bin/env python3
"""Changed register cones"""

import argparse
import pathlib
import re
import sys

import netlist
from netlist import log

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="the released synthesized netlist")
parser.add_argument("--new", required=True, help="the patched synthesized netlist")
parser.add_argument("--registers", required=True, nargs="+", help="patterns of the registers that may change")
parser.add_argument("--platform", required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--prefix", required=True, help="the prefix of every new name")
parser.add_argument("--out", required=True, help="the cones to copy, for the patch step")
parser.add_argument("--work", required=True, type=pathlib.Path, help="a folder for the miter")
args = parser.parse_args()


def fail(message):
    log(f"cone_diff: {message}")
    log("cone_diff: FAIL")
    sys.exit(1)


def matches(name):
    return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) for pattern in args.registers)


def group_of(register):
    return re.sub(r"(\[\d+\])?_reg$", "", register.rsplit("/", 1)[-1])


# Read both netlists
try:
    directions = netlist.read_directions(netlist.lef_files(args.platform, args.macros))
    log(f"cone_diff: reading {args.old}")
    old = netlist.Netlist(args.old, directions)
    log(f"cone_diff: reading {args.new}")
    new = netlist.Netlist(args.new, directions)
except (OSError, ValueError) as error:
    fail(str(error))
log(f"cone_diff: {len(old.cells)} cells in the released netlist, {len(new.cells)} in the patched one")

# Compare the register sets
old_registers = old.registers()
new_registers = new.registers()
added = sorted(set(new_registers) - set(old_registers))
removed = sorted(set(old_registers) - set(new_registers))
for name in added:
    log(f"cone_diff: register only in the patched netlist: {name}")
for name in removed:
    log(f"cone_diff: register only in the released netlist: {name}")
if added or removed:
    fail(f"{len(added)} registers added and {len(removed)} removed, and the patch adds no flops")

# Compare each register's cone by structure
old_memo = {}
new_memo = {}
candidates = []
unexpected = []
for name in sorted(old_registers):
    if old_registers[name].type != new_registers[name].type:
        unexpected.append(f"{name} is {old_registers[name].type}, then {new_registers[name].type}")
        continue
    old_d = old.pin_net(old_registers[name], "D")
    new_d = new.pin_net(new_registers[name], "D")
    if old.structure(old_d, old_memo) != new.structure(new_d, new_memo):
        candidates.append(name)
log(f"cone_diff: {len(old_registers)} registers compared, {len(candidates)} cones differ in structure"
    f" ({sum(1 for name in candidates if matches(name))} of them expected)")

# Compare the differing cones by function
# Synthesis does not map unchanged logic alike. The patched RTL shifts the names of Yosys's
# internal cells, and ABC then maps whole units differently (u_pilot_path, whose RTL did not
# change, came out 200 cells larger). A structural difference is therefore proven by a miter
# that ABC fraigs, with SAT on the outputs left open.
args.work.mkdir(parents=True, exist_ok=True)
try:
    pairs = [(name, old.pin_net(old_registers[name], "D"), new.pin_net(new_registers[name], "D"))
             for name in candidates]
    outputs = netlist.write_miter(old, new, pairs, args.work / "miter.v")
    log(f"cone_diff: proving {len(outputs)} cones in {args.work}")
    verdicts = netlist.prove_miter(args.work / "miter.v", args.work, netlist.liberty_files(args.platform))
except (OSError, ValueError, RuntimeError) as error:
    fail(str(error))
changed = []
for (name, _, _), output in zip(pairs, outputs):
    verdict = verdicts.get(output, "missing")
    if verdict == "equal":
        continue
    if verdict == "differ" and matches(name):
        changed.append(name)
    else:
        unexpected.append(f"{name} ({verdict})")
log(f"cone_diff: {len(candidates) - len(changed) - len(unexpected)} restructured cones are equal,"
    f" {len(changed)} expected cones differ")
for name in unexpected:
    log(f"cone_diff: unexpected change: {name}")
if unexpected:
    fail(f"{len(unexpected)} registers outside {' '.join(args.registers)} changed or were not decided")
if not changed:
    fail("no register cone differs")
for name in sorted(old_registers):
    if matches(name) and name not in changed:
        log(f"cone_diff: note: {name} matches a pattern but its function is unchanged")

# Collect the new cones
new_cells = {}
new_leaves = set()
for register in changed:
    cells, leaves = new.cone(new.pin_net(new_registers[register], "D"))
    for cell in sorted(cells):
        new_cells.setdefault(cell, group_of(register))
    new_leaves |= leaves
for leaf in new_leaves:
    if leaf[0] == "undriven":
        fail(f"the patched cones read an undriven net {leaf[1]}")

# Name the new cells and nets
names = {}
counters = {}
for cell in sorted(new_cells, key=lambda name: (new_cells[name], name)):
    group = new_cells[cell]
    counters[group] = counters.get(group, 0) + 1
    names[cell] = f"{args.prefix}{group}_cell{counters[group]}"


def net_name(cell, pin):
    outputs = [name for name, _ in new.cells[cell].pins if new.direction(new.cells[cell], name) == "OUTPUT"]
    name = names[cell].replace("_cell", "_net")
    return name if len(outputs) == 1 else f"{name}_{pin.lower()}"


def reference(bit):
    leaf = new.source(bit)
    if leaf is None:
        return f"net {net_name(*new.driver[bit])}"
    if leaf[0] == "const":
        return f"const {1 if leaf[1] == netlist.ONE else 0}"
    if leaf[0] == "port":
        return f"port {{{leaf[1]}}}"
    return f"pin {{{leaf[1]}}} {{{leaf[2]}}}"


# Find the old cells that lose every load
old_cone = set()
for register in changed:
    cells, _ = old.cone(old.pin_net(old_registers[register], "D"))
    old_cone |= cells
changed_d = {(register, "D") for register in changed}
dead = set()
growing = True
while growing:
    growing = False
    for name in old_cone - dead:
        cell = old.cells[name]
        outputs = [bit for pin, bit in cell.pins if old.direction(cell, pin) == "OUTPUT"]
        if any(bit in old.port_loads for bit in outputs):
            continue
        loads = [load for bit in outputs for load in old.loads.get(bit, [])]
        if all(load in changed_d or load[0] in dead for load in loads):
            dead.add(name)
            growing = True

# Estimate the patch from the netlists
# Existing nets change where a swept cell loses its input or a new cone reads a source.
touched_sources = set()
for name in dead:
    cell = old.cells[name]
    for pin, bit in cell.pins:
        if old.direction(cell, pin) != "INPUT" or bit in (netlist.ZERO, netlist.ONE):
            continue
        driver = old.driver[bit]
        if driver[0] == "port" or driver[0] not in dead:
            touched_sources.add(driver)
for leaf in new_leaves:
    if leaf[0] == "port":
        touched_sources.add(leaf)
    elif leaf[0] == "pin":
        touched_sources.add((leaf[1], leaf[2]))
tie_loads = sum(1 for name in new_cells for pin, bit in new.cells[name].pins
                if new.direction(new.cells[name], pin) == "INPUT" and (new.source(bit) or ("",))[0] == "const")
log(f"cone_diff: estimate from the netlists: {len(new_cells) + tie_loads} cells added"
    f" ({len(new_cells)} cone cells, {tie_loads} ties), {len(dead)} cone cells removed of {len(old_cone)},"
    f" {len(new_cells) + len(touched_sources)} nets rerouted ({len(new_cells)} new,"
    f" {len(touched_sources)} existing)")
log("cone_diff: the estimate leaves out repair buffers and the fill under new cells")

# Write the cones for the patch step
with open(args.out, "w") as stream:
    stream.write(f"# {len(changed)} changed registers, {len(new_cells)} cells\n")
    for register in changed:
        stream.write(f"register {{{register}}}\n")
    ordered = sorted(new_cells, key=lambda name: names[name])
    for name in ordered:
        stream.write(f"cell {names[name]} {new.cells[name].type} {{{name}}} {{{new_cells[name]}}}\n")
    for name in ordered:
        cell = new.cells[name]
        for pin, bit in cell.pins:
            if new.direction(cell, pin) == "OUTPUT":
                stream.write(f"output {names[name]} {pin} {net_name(name, pin)}\n")
            else:
                stream.write(f"input {names[name]} {pin} {reference(bit)}\n")
    for register in changed:
        stream.write(f"drive {{{register}}} {reference(new.pin_net(new_registers[register], 'D'))}\n")
log(f"cone_diff: wrote {args.out}")
log(f"cone_diff: PASS, {len(changed)} registers changed")
