#!/usr/bin/env python3
# Scan shift bench data

import argparse
import random
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
LAUNCH_DELAY_NS = 0.02
FLUSH = (0, 0, 1, 1)
FLUSH_CYCLES = 64
RANDOM_CYCLES = 64

instance_pattern = re.compile(
    r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.MULTILINE | re.DOTALL)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
assign_pattern = re.compile(r"^ assign (\S+|\\\S+ ) = (\S+|\\\S+ );$", re.MULTILINE)
port_pattern = re.compile(r"^ (input|output) (?:\[(\d+):(\d+)\] )?(\S+);$", re.MULTILINE)
master_pattern = re.compile(r"^( )(\w+)_ASAP7_75t_(?:L|SL|R) ", re.MULTILINE)


def stop(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.driver = {}
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in port_pattern.findall(self.text):
            ports = self.inputs if direction == "input" else self.outputs
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
        for master, name, body in instance_pattern.findall(self.text):
            pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body)}
            name = net_name(name)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        for target, source in assign_pattern.findall(self.text):
            self.alias[net_name(target)] = net_name(source)

    # Follow a net back through buffers and inverters
    def trace(self, net):
        inversions = 0
        for _ in range(256):
            net = self.alias.get(net, net)
            if net in self.inputs:
                return ("port", net), inversions
            if net not in self.driver:
                return ("undriven", net), inversions
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if re.match(r"(BUF|HB)", master):
                net = self.instances[name][1].get("A", "")
            elif re.match(r"INV", master):
                inversions += 1
                net = self.instances[name][1].get("A", "")
            elif re.match(r"(SDF|DLL)", master):
                return ("cell", name), inversions
            else:
                return ("logic", f"{name} ({master})"), inversions
        return ("loop", net), inversions


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("flop", "lockup"):
            stop(f"{path}:{number}: cannot read '{line}'")
        chain, position, kind, instance, clock = fields
        chains.setdefault(int(chain), []).append((int(position), kind, instance, clock))
    for chain, members in chains.items():
        members.sort()
        if [member[0] for member in members] != list(range(len(members))):
            stop(f"chain {chain}: positions are not 0 to {len(members) - 1}")
    missing = sorted(set(range(CHAIN_COUNT)) - set(chains))
    if missing:
        stop(f"chain list has no chain {missing}")
    return chains


# Check each chain's links and count its inversions
def check_structure(netlist, chains):
    summary = {}
    for chain, members in sorted(chains.items()):
        problems = []
        inversions = 0
        flops = 0
        lockups = 0
        expected = ("port", f"scan_in[{chain}]")
        for position, kind, instance, clock in members:
            if instance not in netlist.instances:
                problems.append(f"position {position}: {instance} not in netlist")
                expected = None
                continue
            master, pins = netlist.instances[instance]
            input_pin = "SI" if kind == "flop" else "D"
            source, count = netlist.trace(pins.get(input_pin, ""))
            inversions += count
            if expected is not None and source != expected:
                problems.append(f"position {position}: {input_pin} of {instance} comes from "
                                f"{source[0]} {source[1]}, expected {expected[1]}")
            if kind == "flop":
                flops += 1
                inversions += 1
                if not master.startswith("SDFH"):
                    problems.append(f"position {position}: {instance} is {master}")
            else:
                lockups += 1
            expected = ("cell", instance)
        source, count = netlist.trace(f"scan_out[{chain}]")
        inversions += count
        if expected is not None and source != expected:
            problems.append(f"scan_out[{chain}] comes from {source[0]} {source[1]}, "
                            f"expected {expected[1]}")
        summary[chain] = {"flops": flops, "lockups": lockups,
                          "invert": inversions % 2, "problems": problems}
    return summary


# Write the simulation copy of the netlist
# Only RVT models are shipped, so every threshold flavour maps to its RVT twin. Every flop
# and latch output passes a small delay because the clock tree adds only delta cycles in a
# zero-delay netlist, so a deeper leaf would otherwise capture its neighbour's new value.
def write_simulation_netlist(netlist, path):
    delays = []

    def delay_output(match):
        master, name, body = match.groups()
        if not re.match(r"(SDF|DLL)", master):
            return match.group(0)

        def rename(pin_match):
            pin, net = pin_match.groups()
            if pin not in OUTPUT_PINS or not net.strip():
                return pin_match.group(0)
            launch = f"scan_launch_{len(delays)}"
            delays.append((launch, net.strip()))
            return f".{pin}({launch})"

        return f" {master} {name} ({pin_pattern.sub(rename, body)});"

    text = instance_pattern.sub(delay_output, netlist.text)
    text = master_pattern.sub(r"\1\2_ASAP7_75t_R ", text)
    wires = "".join(f" wire {launch};\n" for launch, _ in delays)
    assigns = "".join(f" assign #{LAUNCH_DELAY_NS} {net} = {launch};\n" for launch, net in delays)
    first = instance_pattern.search(text).start()
    end = text.rindex("endmodule")
    Path(path).write_text("`timescale 1ns/1ps\n" + text[:first] + wires + text[first:end]
                          + assigns + text[end:])
    return len(delays)


def prepare(arguments):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    print(f"Reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    print(f"  {len(netlist.instances)} instances, {len(netlist.driver)} driven nets", flush=True)
    missing_ports = [f"scan_{kind}[{chain}]" for chain in range(CHAIN_COUNT)
                     for kind, ports in (("in", netlist.inputs), ("out", netlist.outputs))
                     if f"scan_{kind}[{chain}]" not in ports]
    if missing_ports:
        stop(f"netlist lacks ports {missing_ports}")

    print(f"Reading {arguments.chains}", flush=True)
    chains = read_chains(arguments.chains)
    summary = check_structure(netlist, chains)
    for chain, entry in summary.items():
        state = "ok" if not entry["problems"] else f"{len(entry['problems'])} broken links"
        print(f"  chain {chain}: {entry['flops']} flops, {entry['lockups']} lockup latches, "
              f"output {'inverted' if entry['invert'] else 'true'}, {state}", flush=True)
        for problem in entry["problems"][:3]:
            print(f"    {problem}", flush=True)

    count = write_simulation_netlist(netlist, build / "netlist_sim.v")
    print(f"Wrote {build / 'netlist_sim.v'} with {count} delayed flop and latch outputs",
          flush=True)

    # Build the stimulus, a flush of 0011 then random bits
    # Every bit seen at scan_out has passed every flop of its chain, so each flop carries
    # both flush and random bits even though the run is only one chain length longer.
    longest = max(entry["flops"] for entry in summary.values())
    cycles = longest + FLUSH_CYCLES + RANDOM_CYCLES
    generator = random.Random(arguments.seed)
    streams = []
    for chain in range(CHAIN_COUNT):
        stream = [FLUSH[(cycle + chain) % 4] for cycle in range(FLUSH_CYCLES)]
        stream += [generator.getrandbits(1) for _ in range(cycles - FLUSH_CYCLES)]
        streams.append(stream)

    # Expect each bit after exactly the chain's flop count
    # A lockup latch is transparent while its clock is low, so it adds no cycle.
    with open(build / "stimulus.hex", "w") as stimulus, \
         open(build / "expected.hex", "w") as expected, \
         open(build / "compare.hex", "w") as compare:
        for cycle in range(cycles):
            word_in = word_out = word_mask = 0
            for chain in range(CHAIN_COUNT):
                word_in |= streams[chain][cycle] << chain
                length = summary[chain]["flops"]
                if cycle >= length:
                    bit = streams[chain][cycle - length] ^ summary[chain]["invert"]
                    word_out |= bit << chain
                    word_mask |= 1 << chain
            stimulus.write(f"{word_in:04x}\n")
            expected.write(f"{word_out:04x}\n")
            compare.write(f"{word_mask:04x}\n")

    with open(build / "chains.txt", "w") as table:
        for chain, entry in summary.items():
            table.write(f"{chain} {entry['flops']} {entry['lockups']} {entry['invert']} "
                        f"{len(entry['problems'])}\n")
    (build / "cycles.txt").write_text(f"{cycles}\n")
    print(f"Wrote {cycles} shift cycles of stimulus ({FLUSH_CYCLES} of 0011, then random)",
          flush=True)


def report(arguments):
    build = Path(arguments.build)
    chains = {}
    for line in (build / "chains.txt").read_text().splitlines():
        chain, flops, lockups, invert, problems = map(int, line.split())
        chains[chain] = {"flops": flops, "lockups": lockups, "invert": invert,
                         "problems": problems}

    results = {}
    finished = False
    for line in Path(arguments.log).read_text().splitlines():
        match = re.match(r"RESULT chain (\d+) compared (\d+) mismatched (\d+) unknown (\d+)$", line)
        if match:
            chain, compared, mismatched, unknown = map(int, match.groups())
            results[chain] = (compared, mismatched, unknown)
        elif line.startswith("SHIFT DONE"):
            finished = True

    failures = 0
    print("")
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'output':>8} {'links':>6} "
          f"{'compared':>8} {'mismatch':>8} {'unknown':>7}  result")
    for chain in range(CHAIN_COUNT):
        entry = chains[chain]
        compared, mismatched, unknown = results.get(chain, (0, 0, 0))
        links = "ok" if entry["problems"] == 0 else "broken"
        passed = (finished and chain in results and compared > 0 and mismatched == 0
                  and unknown == 0 and entry["problems"] == 0)
        failures += not passed
        print(f"{chain:>5} {entry['flops']:>6} {entry['lockups']:>7} "
              f"{'inverted' if entry['invert'] else 'true':>8} {links:>6} "
              f"{compared:>8} {mismatched:>8} {unknown:>7}  {'PASS' if passed else 'FAIL'}")
    print("")
    if not finished:
        print("FAIL the simulation did not finish")
    print(f"{CHAIN_COUNT - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "report"))
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--build", required=True)
    parser.add_argument("--log")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
        return 0
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
