#!/usr/bin/env python3
"""Equivalence of the pilot CIC decimator and NCO with an earlier revision"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import threading

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "equiv"

# The revision before the CIC and NCO sums were restructured
DEFAULT_REFERENCE = "724ab0e"

UNITS = {
    "cic": ("rtl/rxfe_cic_filter.sv", "rxfe_cic_filter"),
    "nco": ("rtl/rxfe_pilot_nco.sv", "rxfe_pilot_nco"),
}

# Each mutation must make its proof fail
MUTATIONS = {
    "cic": ("(32'($signed(previous_triple)) << 1)", "32'($signed(previous_triple))"),
    "nco": ("(update_integral << 1)", "update_integral"),
}

# Every flop of the CIC sits behind its one clock gate, so a cycle without a beat or a
# clear changes nothing there. The proof therefore lets every cycle be a gated edge.
GATE_STAND_IN = """module rxfe_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
    assign gated_clk = clk;
endmodule
"""


def log(message):
    print(message, flush=True)


def run_yosys(script, log_file, timeout, stop=None):
    command = ["yosys", "-q", "-l", str(log_file), "-p", script]
    process = subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    waited = 0
    while True:
        try:
            process.wait(timeout=1)
            break
        except subprocess.TimeoutExpired:
            waited += 1
            if waited >= timeout or (stop is not None and stop.is_set()):
                process.kill()
                process.wait()
                return "undecided (time-out)" if waited >= timeout else "stopped"
    text = log_file.read_text() if log_file.exists() else ""
    if "TIMEOUT" in text:
        return "undecided (time-out)"
    if "model found: FAIL" in text or "model found for base case: FAIL" in text:
        return "counterexample"
    if process.returncode != 0:
        return f"error (yosys exit {process.returncode})"
    return "proven"


def write_reference(unit, revision, work):
    path, module = UNITS[unit]
    try:
        text = subprocess.run(["git", "-C", str(ROOT), "show", f"{revision}:{path}"],
                              check=True, capture_output=True, text=True).stdout
    except subprocess.CalledProcessError as error:
        sys.exit(f"cannot read {path} at {revision}: {error.stderr.strip()}")
    renamed, count = re.subn(rf"^module {module}\b", f"module {module}_reference", text,
                             flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"{path} at {revision} does not declare module {module} once")
    target = work / f"{unit}_reference.sv"
    target.write_text(renamed)
    return target


def write_revised(unit, work, mutate):
    path, _ = UNITS[unit]
    text = (ROOT / path).read_text()
    if mutate:
        old, new = MUTATIONS[unit]
        if old not in text:
            sys.exit(f"the mutation of {path} no longer applies")
        text = text.replace(old, new, 1)
    target = work / pathlib.Path(path).name
    target.write_text(text)
    return target


def prove_nco(reference, revised, work, timeout):
    # Both clocks are kept, so the latch of the clock gate is modelled as it is
    script = "; ".join([
        f"read_slang {reference} {revised} {ROOT / 'rtl/rxfe_clock_gate.sv'} "
        f"{HERE / 'nco_miter.sv'} --top nco_miter",
        "hierarchy -top nco_miter", "proc", "flatten", "opt_clean", "chformal -lower",
        "clk2fflogic", "opt -fast",
        "select -assert-min 5 t:$assert",
        f"sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -timeout {timeout} -verify",
    ])
    outcome = run_yosys(script, work / "nco_proof.log", timeout + 60)
    if outcome == "proven" and "Induction step proven: SUCCESS!" not in \
            (work / "nco_proof.log").read_text():
        outcome = "error (no induction result in the log)"
    log(f"  nco: temporal induction {outcome}")
    return outcome


def split_expressions(text):
    text = re.sub(r";[^\n]*", "", text)
    items = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character == "(":
            if depth == 0:
                start = index
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                items.append(text[start:index + 1])
    if depth != 0:
        raise ValueError("unbalanced parentheses")
    return items


def flatten_smt2(text, module):
    # Give every state function of Yosys's SMT-LIB output one constant per step (0 and 1),
    # so that the solver sees plain bit-vector terms and can substitute the invariants.
    sort = re.escape(f"|{module}_s|")
    state_call = re.compile(r"\((\|[^|]+\|) (state|next_state)\)")
    lines = ["(set-logic QF_BV)"]

    def at_step(expression, steps):
        return state_call.sub(lambda match: f"{match.group(1)[:-1]}@{steps[match.group(2)]}|",
                              expression)

    for item in split_expressions(text):
        if re.match(r"\((set-info|set-option|set-logic|declare-sort " + sort + r" 0\))", item):
            continue
        declared = re.fullmatch(r"\(declare-fun (\|[^|]+\|) \(" + sort + r"\) (.+)\)", item, re.S)
        defined = re.fullmatch(r"\(define-fun (\|[^|]+\|) \(\(state " + sort + r"\)\) "
                               r"(Bool|\(_ BitVec \d+\)) (.+)\)", item, re.S)
        transition = re.fullmatch(r"\(define-fun (\|[^|]+\|) \(\(state " + sort + r"\) "
                                  r"\(next_state " + sort + r"\)\) Bool (.+)\)", item, re.S)
        if declared:
            for step in (0, 1):
                lines.append(f"(declare-fun {declared.group(1)[:-1]}@{step}| () {declared.group(2)})")
        elif defined:
            for step in (0, 1):
                body = at_step(defined.group(3), {"state": step})
                lines.append(f"(define-fun {defined.group(1)[:-1]}@{step}| () {defined.group(2)} {body})")
        elif transition:
            body = at_step(transition.group(2), {"state": 0, "next_state": 1})
            lines.append(f"(define-fun {transition.group(1)[:-1]}@t| () Bool {body})")
        else:
            raise ValueError(f"unexpected item in the SMT-LIB output: {item[:80]}")
    lines += [f"(assert |{module}_t@t|)", f"(assert |{module}_a@0|)",
              f"(assert |{module}_u@0|)", f"(assert |{module}_u@1|)"]
    return "\n".join(lines) + "\n"


def smt_name(text, pattern, what):
    match = re.search(pattern, text)
    if not match:
        raise ValueError(f"no {what} in the SMT-LIB output")
    return match.group(1)


def induction_cases(text, module):
    # Split each step on clear, mixed_valid and the history step of both filters. The cases
    # set every control register to a constant, so that the implications among the
    # invariants become plain equations. A last case takes every other history value.
    def register(name):
        return smt_name(text, r"declare-fun \|(" + module + r"#\d+)\| \(\|" + module
                        + r"_s\|\) [^;\n]*; \\" + re.escape(name) + r"\n", name)

    clear = register("clear")
    valid = register("mixed_valid")
    step = register("u_reference.history_step")
    revised_step = register("u_revised.history_step")
    phases = {"idle": ("#b00", "#b000"), "step 0": ("#b01", "#b001"),
              "step 1": ("#b10", "#b010"), "step 2": ("#b00", "#b100")}

    def phase(values):
        return f"(and (= |{step}@0| {values[0]}) (= |{revised_step}@0| {values[1]}))"

    cases = {}
    for clear_value in ("false", "true"):
        for valid_value in ("false", "true"):
            for name, values in phases.items():
                label = f"clear {clear_value[0]}, valid {valid_value[0]}, {name}"
                cases[label] = (f"(assert (= |{clear}@0| {clear_value}))\n"
                                f"(assert (= |{valid}@0| {valid_value}))\n"
                                f"(assert {phase(values)})\n")
    others = " ".join(phase(values) for values in phases.values())
    cases["other history"] = f"(assert (not (or {others})))\n"
    return cases


def run_z3(path, timeout, stop=None):
    if stop is not None and stop.is_set():
        return "stopped"
    try:
        result = subprocess.run(["z3", f"-T:{timeout}", str(path)], capture_output=True,
                                text=True, timeout=timeout + 30)
    except subprocess.TimeoutExpired:
        return "undecided (time-out)"
    answer = result.stdout.strip()
    if answer == "unsat":
        return "proven"
    if answer == "sat":
        return "counterexample"
    if answer in ("unknown", "timeout"):
        return "undecided (time-out)"
    return f"error (z3: {(answer or result.stderr.strip())[:60]})"


def prove_cic(reference, revised, work, timeout, jobs, mutant):
    stand_in = work / "clock_gate_stand_in.sv"
    stand_in.write_text(GATE_STAND_IN)
    design = work / "cic_miter.il"
    smt = work / "cic_miter.smt2"
    script = "; ".join([
        f"read_slang {reference} {revised} {stand_in} {HERE / 'cic_miter.sv'} --top cic_miter",
        "hierarchy -top cic_miter", "proc", "flatten", "chformal -lower", "opt -fast",
        "select -assert-count 1 w:invariant", f"write_rtlil {design}",
        "async2sync", "dffunmap", f"write_smt2 -wires {smt}",
    ])
    outcome = run_yosys(script, work / "cic_prepare.log", 600)
    if outcome != "proven":
        log(f"  cic: preparing the miter gave {outcome}")
        return outcome
    match = re.search(r"wire width (\d+) \\invariant\b", design.read_text())
    if not match:
        log("  cic: no invariant wire in the prepared miter")
        return "error"
    width = int(match.group(1))
    ones = f"{width}'b{'1' * width}"

    # Show the invariant after a reset to zero
    base = run_yosys(f"read_rtlil {design}; sat -seq 1 -set-init-zero -prove invariant {ones}"
                     f" -timeout {timeout} -verify", work / "cic_base.log", timeout + 60)
    log(f"  cic: base case {base}")
    outcomes = {"base": base}

    # Show that one edge keeps each invariant bit, case by case
    text = smt.read_text()
    try:
        common = flatten_smt2(text, "cic_miter")
        cases = induction_cases(text, "cic_miter")
        bits = {}
        for match in re.finditer(r"define-fun \|(cic_miter#\d+)\| \(\(state \|cic_miter_s\|\)\) "
                                 r"Bool [^\n]*; \\invariant \[(\d+)\]", text):
            bits[int(match.group(2))] = match.group(1)
        if sorted(bits) != list(range(width)):
            raise ValueError(f"{len(bits)} invariant bits in the SMT-LIB output, {width} expected")
    except ValueError as error:
        log(f"  cic: {error}")
        return "error"
    folder = work / "cic_step"
    folder.mkdir(exist_ok=True)

    # Every case but the last must be reachable from the invariant, or its proofs say nothing
    for number, (label, assumption) in enumerate(cases.items()):
        if label == "other history":
            continue
        path = folder / f"case{number:02d}_satisfiable.smt2"
        path.write_text(common + assumption + "(check-sat)\n")
        if run_z3(path, timeout) != "counterexample":
            log(f"  cic: the case '{label}' contradicts the invariant")
            return "error (vacuous case)"
    log(f"  cic: each of {len(cases) - 1} cases is consistent with the invariant")

    problems = []
    for bit, name in sorted(bits.items()):
        for number, (label, assumption) in enumerate(cases.items()):
            path = folder / f"bit{bit:02d}_case{number:02d}.smt2"
            path.write_text(common + assumption + f"(assert (not |{name}@1|))\n(check-sat)\n")
            problems.append((bit, label, path))
    log(f"  cic: {len(problems)} step problems, {len(cases)} cases for each of {width} bits, "
        f"on {jobs} z3 processes")

    # A mutant needs one counterexample, so its other problems are stopped then
    stop = threading.Event()

    def step(problem):
        bit, label, path = problem
        outcome = run_z3(path, timeout, stop)
        if mutant and outcome == "counterexample":
            stop.set()
        return bit, label, outcome

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(step, problems))
    for bit in sorted(bits):
        own = [(label, outcome) for key, label, outcome in results if key == bit]
        failed = [f"{label}: {outcome}" for label, outcome in own if outcome != "proven"]
        decided = [entry for entry in failed if not entry.endswith("stopped")]
        if not failed:
            outcome = "proven"
        elif decided:
            outcome = "; ".join(decided[:3])
        else:
            outcome = "stopped after a counterexample elsewhere"
        log(f"  cic: induction step for invariant bit {bit} in {len(own)} cases {outcome}")
        outcomes[bit] = "proven" if not failed else (
            "counterexample" if any("counterexample" in entry for entry in failed)
            else "undecided or failed")
    failed = [key for key, outcome in outcomes.items() if outcome != "proven"]
    if not failed:
        return "proven"
    if any(outcomes[key] == "counterexample" for key in failed):
        return "counterexample"
    return f"undecided or failed ({', '.join(map(str, failed))})"


def check(unit, revision, work, timeout, jobs, mutate):
    work.mkdir(parents=True, exist_ok=True)
    reference = write_reference(unit, revision, work)
    revised = write_revised(unit, work, mutate)
    # A mutant is caught by a counterexample, which comes quickly, so its problems get a
    # short time limit
    if mutate:
        timeout = min(timeout, 300)
    if unit == "nco":
        return prove_nco(reference, revised, work, timeout)
    return prove_cic(reference, revised, work, timeout, jobs, mutate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default=DEFAULT_REFERENCE,
                        help="git revision that holds the reference RTL")
    parser.add_argument("--units", nargs="+", choices=sorted(UNITS), default=sorted(UNITS))
    parser.add_argument("--jobs", type=int, default=2, help="solver processes at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per SAT problem")
    parser.add_argument("--self-test", action="store_true",
                        help="also prove a mutated copy of each unit, which must fail")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "equiv")
    args = parser.parse_args()

    for tool in ("yosys", "git", "z3"):
        if shutil.which(tool) is None:
            sys.exit(f"FAIL: {tool} is not installed, nothing was proven")

    failures = []
    for unit in args.units:
        log(f"Proving {unit} against {args.reference}")
        outcome = check(unit, args.reference, args.work / unit, args.timeout, args.jobs, False)
        log(f"{unit}: {outcome}")
        if outcome != "proven":
            failures.append(f"{unit} {outcome}")
        if args.self_test:
            log(f"Proving a mutated {unit}, which must give a counterexample")
            outcome = check(unit, args.reference, args.work / f"{unit}_mutant", args.timeout,
                            args.jobs, True)
            log(f"{unit} mutant: {outcome}")
            if outcome != "counterexample":
                failures.append(f"{unit} mutant {outcome}")

    if failures:
        log("FAIL: " + "; ".join(failures))
        return 1
    log("PASS: " + ", ".join(args.units) + " equal their reference"
        + (", and every mutant failed" if args.self_test else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
