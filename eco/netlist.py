"""Gate-level Verilog netlists and their register cones"""

import gzip
import hashlib
import pathlib
import re
import subprocess

ZERO = "1'b0"
ONE = "1'b1"

# Cells whose outputs end a cone
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(DFF|SDF)")


def log(message):
    print(message, flush=True)


def read_directions(lef_paths):
    """Each LEF macro's pins and their directions, bus bits under their base name"""
    directions = {}
    macro = None
    pin = None
    for path in lef_paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return directions


TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_$][A-Za-z0-9_$]*|[()\[\]{}.,:=]")


def constant_bits(text):
    match = re.match(r"(\d+)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        value = format(int(digits), "b")
    value = value.rjust(width, "0")[-width:]
    return [ONE if bit == "1" else ZERO for bit in value]


class Cell:
    __slots__ = ("name", "type", "pins")

    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.pins = []  # (pin bit, net bit)


class Netlist:
    def __init__(self, path, directions):
        self.path = str(path)
        self.directions = directions
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.aliases = {}
        self._parse()
        self._connect()

    # Parse
    def _expand(self, tokens, position):
        """Bits of the expression at position, MSB first, and the position after it"""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self._expand(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in token:
            return constant_bits(token), position + 1
        name = token[1:] if token.startswith("\\") else token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            high = int(tokens[position + 2])
            if tokens[position + 3] == ":":
                low = int(tokens[position + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 6
            return [f"{name}[{high}]"], position + 4
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 1
        return [name], position + 1

    def _parse(self):
        opener = gzip.open if self.path.endswith(".gz") else open
        with opener(self.path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.DOTALL)
        if len(modules) != 1:
            raise ValueError(f"{self.path}: expected one module, found {len(modules)}")
        statements = modules[0].split(";")[1:]
        instances = []
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "wire", "inout"):
                position = 1
                width = None
                if tokens[1] == "[":
                    width = (int(tokens[2]), int(tokens[4]))
                    position = 6
                for token in tokens[position:]:
                    if token == ",":
                        continue
                    name = token[1:] if token.startswith("\\") else token
                    if width:
                        self.widths[name] = width
                    if keyword == "input":
                        self.inputs.append(name)
                    elif keyword == "output":
                        self.outputs.append(name)
                    elif keyword == "inout":
                        raise ValueError(f"{self.path}: inout port {name} is not handled")
            elif keyword == "assign":
                instances.append(("assign", tokens))
            else:
                instances.append(("cell", tokens))
        # Ports as bits
        self.inputs = [bit for name in self.inputs for bit in self._expand([name], 0)[0]]
        self.outputs = [bit for name in self.outputs for bit in self._expand([name], 0)[0]]
        for kind, tokens in instances:
            if kind == "assign":
                equals = tokens.index("=")
                left, _ = self._expand(tokens, 1)
                right, _ = self._expand(tokens, equals + 1)
                if len(left) != len(right):
                    raise ValueError(f"{self.path}: assign of unequal widths: {' '.join(tokens)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            cell_type = tokens[0]
            name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            if tokens[2] != "(":
                raise ValueError(f"{self.path}: unparsed statement: {' '.join(tokens[:12])}")
            cell = Cell(name, cell_type)
            position = 3
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"{self.path}: unparsed connection in {name}: {tokens[position:position + 6]}")
                pin = tokens[position + 1].lstrip("\\")
                if tokens[position + 3] == ")":
                    position += 4
                    continue
                bits, position = self._expand(tokens, position + 3)
                position += 1
                if len(bits) == 1:
                    cell.pins.append((pin, bits[0]))
                else:
                    for index, bit in enumerate(bits):
                        cell.pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            if name in self.cells:
                raise ValueError(f"{self.path}: two cells named {name}")
            self.cells[name] = cell

    def _canonical(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 1000:
                raise ValueError(f"{self.path}: assign loop at {bit}")
        return bit

    # Connect
    def direction(self, cell, pin):
        pins = self.directions.get(cell.type)
        if pins is None:
            raise ValueError(f"{self.path}: no LEF macro for {cell.type} ({cell.name})")
        base = re.sub(r"\[\d+\]$", "", pin)
        if base not in pins:
            raise ValueError(f"{self.path}: {cell.type} has no pin {pin}")
        return pins[base]

    def _connect(self):
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[self._canonical(port)] = ("port", port)
        for cell in self.cells.values():
            cell.pins = [(pin, self._canonical(bit)) for pin, bit in cell.pins]
            for pin, bit in cell.pins:
                if self.direction(cell, pin) == "OUTPUT":
                    if bit in self.driver and bit not in (ZERO, ONE):
                        raise ValueError(f"{self.path}: net {bit} has two drivers")
                    self.driver[bit] = (cell.name, pin)
                else:
                    self.loads.setdefault(bit, []).append((cell.name, pin))
        self.port_loads = {self._canonical(port) for port in self.outputs}

    # Cones
    def is_leaf_cell(self, cell):
        pins = self.directions[cell.type]
        return (SEQUENTIAL.match(cell.type) or TIE.match(cell.type)
                or cell.type.startswith("fake") or "INPUT" not in pins.values())

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if REGISTER.match(cell.type)}

    def pin_net(self, cell, pin):
        for name, bit in cell.pins:
            if name == pin:
                return bit
        return None

    def source(self, bit):
        """The leaf that drives a bit (a register or macro pin, a port or a constant), or None"""
        if bit in (ZERO, ONE):
            return ("const", bit)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", bit)
        if driver[0] == "port":
            return ("port", driver[1])
        cell = self.cells[driver[0]]
        if TIE.match(cell.type):
            return ("const", ONE if cell.type.startswith("TIEHI") else ZERO)
        if self.is_leaf_cell(cell):
            return ("pin", cell.name, driver[1])
        return None

    def cone(self, bit):
        """The combinational cells behind a bit, and its leaves"""
        cells = set()
        leaves = set()
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.source(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            cell = self.cells[self.driver[net][0]]
            cells.add(cell.name)
            for pin, input_bit in cell.pins:
                if self.direction(cell, pin) == "INPUT":
                    stack.append(input_bit)
        return cells, leaves

    def structure(self, bit, memo):
        """A hash of the cell types, pins and leaves of the cone behind a bit"""
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            leaf = self.source(net)
            if leaf is not None:
                memo[net] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            cell = self.cells[self.driver[net][0]]
            inputs = [(pin, b) for pin, b in cell.pins if self.direction(cell, pin) == "INPUT"]
            missing = [b for _, b in inputs if b not in memo]
            if missing:
                if len(stack) > 10 * len(self.cells) + 10:
                    raise ValueError(f"{self.path}: combinational loop near {net}")
                stack.extend(missing)
                continue
            text = cell.type + "|" + self.driver[net][1] + "|" + ",".join(
                f"{pin}:{memo[b]}" for pin, b in sorted(inputs))
            memo[net] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[bit]


def lef_files(platform_dir, macros):
    lef_dir = pathlib.Path(platform_dir) / "lef"
    paths = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    paths += [lef_dir / f"{macro}.lef" for macro in macros]
    for path in paths:
        if not path.exists():
            raise FileNotFoundError(path)
    return paths


def liberty_files(platform_dir, corner="SS"):
    lib_dir = pathlib.Path(platform_dir) / "lib" / "NLDM"
    paths = []
    for vt in ("L", "R", "SL"):
        for group in ("AO_%s_211120", "INVBUF_%s_220122", "OA_%s_211120", "SIMPLE_%s_211120"):
            paths.append(lib_dir / f"asap7sc7p5t_{group % (vt + 'VT_' + corner + '_nldm')}.lib.gz")
    for path in paths:
        if not path.exists():
            raise FileNotFoundError(path)
    return paths


def write_miter(gold, gate, pairs, path):
    """A combinational miter with one output for each (label, gold bit, gate bit)"""
    leaves = {}
    lines = []
    wires = []

    def side(netlist_, prefix, bits):
        names = {}
        cells = set()
        for bit in bits:
            found, _ = netlist_.cone(bit)
            cells |= found

        def wire(bit):
            if bit in names:
                return names[bit]
            leaf = netlist_.source(bit)
            if leaf is not None and leaf[0] == "const":
                names[bit] = leaf[1]
            elif leaf is not None:
                if leaf[0] == "undriven":
                    raise ValueError(f"{netlist_.path}: undriven net {bit} in a compared cone")
                key = repr(leaf)
                if key not in leaves:
                    leaves[key] = f"leaf{len(leaves)}"
                names[bit] = leaves[key]
            else:
                names[bit] = f"{prefix}{len(names)}"
                wires.append(names[bit])
            return names[bit]

        for index, name in enumerate(sorted(cells)):
            cell = netlist_.cells[name]
            connections = ", ".join(f".{pin}({wire(bit)})" for pin, bit in cell.pins)
            lines.append(f"  {cell.type} {prefix}cell{index} ({connections});")
        return [wire(bit) for bit in bits]

    gold_wires = side(gold, "gold", [pair[1] for pair in pairs])
    gate_wires = side(gate, "gate", [pair[2] for pair in pairs])
    outputs = [f"diff{index}" for index in range(len(pairs))]
    with open(path, "w") as stream:
        ports = list(leaves.values()) + outputs
        stream.write(f"module miter ({', '.join(ports)});\n")
        for name in leaves.values():
            stream.write(f"  input {name};\n")
        for name in outputs:
            stream.write(f"  output {name};\n")
        for name in wires:
            stream.write(f"  wire {name};\n")
        stream.write("\n".join(lines) + "\n")
        for name, left, right in zip(outputs, gold_wires, gate_wires):
            stream.write(f"  assign {name} = {left} ^ {right};\n")
        stream.write("endmodule\n")
    return outputs


def prove_miter(miter_path, work, libraries, conflicts=1000000):
    """Each miter output as 'equal', 'differ' or 'undecided', by fraiging and then SAT"""
    work = pathlib.Path(work)
    for name in ("miter.map", "miter.aig", "fraiged.aig"):
        (work / name).unlink(missing_ok=True)
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script = (f"{reads} read_verilog {miter_path}; hierarchy -top miter; flatten; aigmap; "
              f"opt_clean; write_aiger -map {work / 'miter.map'} {work / 'miter.aig'}")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "miter_yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed on the miter, see {work / 'miter_yosys.log'}")
    index_names = {}
    for line in (work / "miter.map").read_text().splitlines():
        words = line.split()
        if words and words[0] == "output":
            index_names[int(words[1])] = words[3]
    result = subprocess.run(["yosys-abc", "-c",
                             f"read_aiger {work / 'miter.aig'}; strash; fraig -C 1000; "
                             f"write_aiger {work / 'fraiged.aig'}"], capture_output=True, text=True)
    (work / "fraig_abc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "fraiged.aig").exists():
        raise RuntimeError(f"ABC failed to fraig the miter, see {work / 'fraig_abc.log'}")
    with open(work / "fraiged.aig", "rb") as stream:
        header = stream.readline().split()
        if header[0] != b"aig":
            raise RuntimeError(f"unexpected AIGER header {header}")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            stream.readline()
        literals = [int(stream.readline()) for _ in range(outputs)]
    if outputs != len(index_names):
        raise RuntimeError(f"the fraiged miter has {outputs} outputs, the map {len(index_names)}")
    verdicts = {}
    open_outputs = []
    for index, literal in enumerate(literals):
        name = index_names[index]
        if literal == 0:
            verdicts[name] = "equal"
        elif literal == 1:
            verdicts[name] = "differ"
        else:
            open_outputs.append(index)
    if open_outputs:
        commands = "; ".join(f"read_aiger {work / 'fraiged.aig'}; cone -O {index}; sat -C {conflicts}"
                             for index in open_outputs)
        result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True)
        (work / "sat_abc.log").write_text(result.stdout + result.stderr)
        answers = re.findall(r"\b(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", result.stdout)
        if len(answers) != len(open_outputs):
            raise RuntimeError(f"ABC answered {len(answers)} of {len(open_outputs)} SAT calls, "
                               f"see {work / 'sat_abc.log'}")
        for index, answer in zip(open_outputs, answers):
            verdicts[index_names[index]] = {"UNSATISFIABLE": "equal", "SATISFIABLE": "differ"}.get(
                answer, "undecided")
    return verdicts
