#!/usr/bin/env python3
"""Equivalence of the patched database with the patched synthesis"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

import netlist
from netlist import log

HERE = pathlib.Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="the patched database")
parser.add_argument("--start", required=True, help="the database before the patch")
parser.add_argument("--synth", required=True, help="the patched synthesized netlist")
parser.add_argument("--cones", required=True, help="the cone list that names the changed registers")
parser.add_argument("--platform", required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--work", required=True, type=pathlib.Path)
parser.add_argument("--self-test", action="store_true",
                    help="also check that a copy with one input on the wrong bit fails")
args = parser.parse_args()


def fail(message):
    log(f"cone_equiv: {message}")
    log("cone_equiv: FAIL")
    sys.exit(1)


def write_netlist(database, path):
    log(f"cone_equiv: writing {path} from {database}")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(HERE / "write_netlist.tcl")],
                            env={**os.environ, "ODB": str(database), "NETLIST": str(path)},
                            capture_output=True, text=True)
    (path.parent / (path.stem + ".log")).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not path.exists() or "write_netlist: wrote" not in result.stdout:
        fail(f"openroad could not write {path}")


def prove(gold, gate, names, label):
    """The named registers whose D cones the miter does not prove equal"""
    work = args.work / label
    work.mkdir(parents=True, exist_ok=True)
    gold_registers = gold.registers()
    gate_registers = gate.registers()
    pairs = [(name, gold.pin_net(gold_registers[name], "D"), gate.pin_net(gate_registers[name], "D"))
             for name in names]
    outputs = netlist.write_miter(gold, gate, pairs, work / "miter.v")
    verdicts = netlist.prove_miter(work / "miter.v", work, netlist.liberty_files(args.platform))
    return {name: verdicts.get(output, "missing") for (name, _, _), output in zip(pairs, outputs)
            if verdicts.get(output) != "equal"}


# Read the netlists
args.work.mkdir(parents=True, exist_ok=True)
patched_path = args.work / "patched.v"
start_path = args.work / "start.v"
write_netlist(args.patched, patched_path)
write_netlist(args.start, start_path)
try:
    directions = netlist.read_directions(netlist.lef_files(args.platform, args.macros))
    synth = netlist.Netlist(args.synth, directions)
    patched = netlist.Netlist(patched_path, directions)
    start = netlist.Netlist(start_path, directions)
except (OSError, ValueError) as error:
    fail(str(error))
changed = []
for line in pathlib.Path(args.cones).read_text().splitlines():
    if line.startswith("register "):
        changed.append(line.split(" ", 1)[1].strip("{}"))
if not changed:
    fail(f"{args.cones} names no register")
log(f"cone_equiv: {len(changed)} changed registers, {len(patched.cells)} cells in the patched netlist")

# Compare the register sets
for label, other in (("the start", start), ("the synthesis", synth)):
    if set(patched.registers()) != set(other.registers()):
        difference = sorted(set(patched.registers()) ^ set(other.registers()))
        fail(f"the patched database and {label} hold different registers: {difference[:5]}")

# Prove the changed cones against the patched synthesis
try:
    failing = prove(synth, patched, changed, "changed")
except (OSError, ValueError, RuntimeError) as error:
    fail(str(error))
for name, verdict in sorted(failing.items()):
    log(f"cone_equiv: {name}: {verdict}")
if failing:
    fail(f"{len(failing)} of {len(changed)} changed cones do not equal the patched synthesis")
log(f"cone_equiv: {len(changed)} changed cones equal the patched synthesis")

# Compare every other endpoint with the start
# Each input of a register, latch, clock gate or macro and each output port keeps its
# cone exactly, buffers included.
start_memo = {}
patched_memo = {}
endpoints = []
changed_set = set(changed)
for name, cell in start.cells.items():
    if not (netlist.SEQUENTIAL.match(cell.type) or cell.type.startswith("fake")):
        continue
    if name not in patched.cells:
        fail(f"{name} is gone from the patched database")
    for pin, bit in cell.pins:
        if start.direction(cell, pin) != "INPUT" or (name in changed_set and pin == "D"):
            continue
        endpoints.append((f"{name}/{pin}", bit, patched.pin_net(patched.cells[name], pin)))
for port in start.outputs:
    endpoints.append((port, start._canonical(port), patched._canonical(port)))
differing = []
for label, start_bit, patched_bit in endpoints:
    if patched_bit is None:
        differing.append(label)
        continue
    if start.structure(start_bit, start_memo) != patched.structure(patched_bit, patched_memo):
        differing.append(label)
log(f"cone_equiv: {len(endpoints)} other endpoints compared with the start, {len(differing)} differ")
for label in differing[:20]:
    log(f"cone_equiv: changed outside the patch: {label}")
if differing:
    fail(f"{len(differing)} endpoints outside the changed registers differ from the start")

# Check that a broken copy fails
# One input of a copied cell that reads a counter bit is moved to the next bit's net.
if args.self_test:
    victim = None
    for name, cell in sorted(patched.cells.items()):
        if not name.startswith("eco_sat_"):
            continue
        for pin, bit in cell.pins:
            source = patched.source(bit)
            if (patched.direction(cell, pin) == "INPUT" and source and source[0] == "pin"
                    and re.search(r"lost_words\[(\d+)\]_reg$", source[1])):
                index = int(re.search(r"\[(\d+)\]_reg$", source[1]).group(1))
                other = source[1].replace(f"[{index}]_reg", f"[{(index + 1) % 16}]_reg")
                other_bit = patched.pin_net(patched.cells[other], "QN")
                if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", bit) and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", other_bit):
                    victim = (name, pin, bit, other_bit, source[1], other)
                    break
        if victim:
            break
    if victim is None:
        fail("self-test: no copied cell reads a counter bit through a plainly named net")
    name, pin, bit, other_bit, source_register, other_register = victim
    text = patched_path.read_text()
    pattern = re.compile(rf"(\b{re.escape(name)} \([^;]*?\.{pin}\(){re.escape(bit)}\)", re.DOTALL)
    broken_text, count = pattern.subn(rf"\g<1>{other_bit})", text, count=1)
    if count != 1:
        fail(f"self-test: cannot rewire {name}/{pin} in {patched_path}")
    broken_path = args.work / "broken.v"
    broken_path.write_text(broken_text)
    log(f"cone_equiv: self-test: {name}/{pin} moved from {source_register}/QN to {other_register}/QN")
    try:
        broken = netlist.Netlist(broken_path, directions)
        failing = prove(synth, broken, changed, "broken")
    except (OSError, ValueError, RuntimeError) as error:
        fail(f"self-test: {error}")
    for register, verdict in sorted(failing.items()):
        log(f"cone_equiv: self-test: {register}: {verdict}")
    if not any(verdict == "differ" for verdict in failing.values()):
        fail("self-test: the broken copy passed")
    log(f"cone_equiv: self-test: the broken copy fails on {len(failing)} registers, as it must")

log(f"cone_equiv: PASS, {len(changed)} changed cones proven and {len(endpoints)} other endpoints unchanged")
