#!/usr/bin/env python3
"""Sample FIFO write-side reset bench, on the RTL and on patched copies that must fail"""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "fifo" / "fifo_reset_tb.sv"
SOURCES = [
    "rtl/rxfe_sample_fifo.sv",
    "rtl/rxfe_adc_capture.sv",
    "rtl/rxfe_fifo_write_control.sv",
    "rtl/rxfe_fifo_read_control.sv",
    "rtl/rxfe_fifo_ram_32x46.sv",
    "rtl/rxfe_bit_sync.sv",
    "rtl/macro_models/fakeregfile_32x46.sv",
]

# Each patch must be caught by the check named in its last field
BAD_INPUTS = [
    ("hold_3_cycles", "rtl/rxfe_fifo_write_control.sv",
     "in_reset && reset_cycles >= 4'd4", "in_reset && reset_cycles >= 4'd3",
     "held 3 adc_dclk cycles before it cleared"),
    ("clear_at_once", "rtl/rxfe_fifo_write_control.sv",
     "if (in_reset && reset_cycles >= 4'd4) begin", "if (in_reset) begin",
     "read side saw the pointer clear"),
    ("binary_write_pointer", "rtl/rxfe_fifo_write_control.sv",
     "write_pointer_gray <= write_pointer ^ (write_pointer >> 1);",
     "write_pointer_gray <= write_pointer;",
     "read side saw the pointer move"),
    ("read_pointer_restarts_at_1", "rtl/rxfe_fifo_read_control.sv",
     "            read_pointer <= '0;\n", "            read_pointer <= 6'd1;\n",
     "after a restart follows session"),
    ("read_side_ignores_write_reset", "rtl/rxfe_fifo_read_control.sv",
     "assign read_idle = reset || flush_request || write_in_reset_synced;",
     "assign read_idle = reset || flush_request;",
     "read word"),
]


def log(message):
    print(message, flush=True)


def simulate(name, sources, work, seed, timeout):
    work.mkdir(parents=True, exist_ok=True)
    image = work / "fifo_reset_tb.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), str(BENCH)] + [str(s) for s in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        log(f"  {name}: compile failed, see {work / 'compile.log'}")
        return None
    try:
        result = subprocess.run(["vvp", "-n", str(image), f"+seed={seed}"], capture_output=True,
                                text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        log(f"  {name}: simulation timed out after {timeout} s")
        return None
    text = result.stdout + result.stderr
    (work / "simulation.log").write_text(text)
    for line in text.splitlines():
        if line.startswith(("FIFO live", "shortest hold", "FAIL")) or "words written" in line:
            log(f"  {name}: {line}")
    return text


def verdict(text):
    lines = [line for line in text.splitlines() if line.strip() and "$finish" not in line]
    if lines and lines[-1] == "PASS" and "FAIL" not in text:
        return "pass"
    if any(line.startswith("FAIL") for line in lines):
        return "fail"
    return "no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--timeout", type=int, default=300, help="seconds per simulation")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "fifo")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            log(f"FAIL: {tool} is not installed, nothing was run")
            return 1

    failures = []

    # Run the RTL
    for seed in args.seeds:
        log(f"Running the bench on the RTL, seed {seed}")
        text = simulate(f"rtl seed {seed}", [ROOT / s for s in SOURCES], args.work / f"rtl_{seed}",
                        seed, args.timeout)
        outcome = "no result" if text is None else verdict(text)
        log(f"rtl seed {seed}: {outcome}")
        if outcome != "pass":
            failures.append(f"rtl seed {seed} {outcome}")

    # Run each patched copy, which must fail
    for name, path, old, new, expected in BAD_INPUTS:
        log(f"Running the bench on a copy with {name}, which must fail")
        work = args.work / name
        copy = work / "rtl"
        copy.mkdir(parents=True, exist_ok=True)
        sources = []
        for source in SOURCES:
            target = copy / pathlib.Path(source).name
            text = (ROOT / source).read_text()
            if source == path:
                if text.count(old) != 1:
                    log(f"  {name}: the patch no longer applies to {path}")
                    failures.append(f"{name} not applied")
                    break
                text = text.replace(old, new)
            target.write_text(text)
            sources.append(target)
        else:
            text = simulate(name, sources, work, args.seeds[0], args.timeout)
            outcome = "no result" if text is None else verdict(text)
            caught = outcome == "fail" and expected in text
            log(f"{name}: {outcome}, " + ("caught as expected" if caught else "not caught"))
            if not caught:
                failures.append(f"{name} {outcome}")

    if failures:
        log("FAIL: " + "; ".join(failures))
        return 1
    log(f"PASS: the RTL passes {len(args.seeds)} seeds and {len(BAD_INPUTS)} patched copies fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
