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


def prove_cic(reference, revised, work, timeout, jobs, mutant):
    stand_in = work / "clock_gate_stand_in.sv"
    stand_in.write_text(GATE_STAND_IN)
    design = work / "cic_miter.il"
    script = "; ".join([
        f"read_slang {reference} {revised} {stand_in} {HERE / 'cic_miter.sv'} --top cic_miter",
        "hierarchy -top cic_miter", "proc", "flatten", "chformal -lower", "opt -fast",
        "select -assert-count 1 w:invariant", f"write_rtlil {design}",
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

    # Show the invariant after a reset to zero, then that one edge keeps each bit
    base = run_yosys(f"read_rtlil {design}; sat -seq 1 -set-init-zero -prove invariant {ones}"
                     f" -timeout {timeout} -verify", work / "cic_base.log", timeout + 60)
    log(f"  cic: base case {base}")
    outcomes = {"base": base}

    # A mutant needs one counterexample, so its other problems are stopped then
    stop = threading.Event()

    def step(bit):
        if stop.is_set():
            return bit, "stopped"
        outcome = run_yosys(
            f"read_rtlil {design}; sat -seq 2 -set-at 1 invariant {ones} "
            f"-prove invariant[{bit}] 1'b1 -prove-skip 1 -timeout {timeout} -verify",
            work / f"cic_step_{bit}.log", timeout + 60, stop)
        if mutant and outcome == "counterexample":
            stop.set()
        return bit, outcome

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for bit, outcome in pool.map(step, range(width)):
            log(f"  cic: induction step for invariant bit {bit} {outcome}")
            outcomes[bit] = outcome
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
    parser.add_argument("--jobs", type=int, default=3, help="solver processes at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per SAT problem")
    parser.add_argument("--self-test", action="store_true",
                        help="also prove a mutated copy of each unit, which must fail")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "equiv")
    args = parser.parse_args()

    for tool in ("yosys", "git"):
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
