#!/usr/bin/env python3
"""DELAY bounds: the delay line's output on the RTL against the model, for each bound"""

import argparse
import json
import pathlib
import random
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rxfe_model  # noqa: E402

BENCH = ROOT / "tests" / "delay_bounds" / "delay_bounds_tb.sv"
VALUES = [0, 1, 2, 200, 1020, 1021, 1022, 1023]
WORDS = 2600


def log(message):
    print(message, flush=True)


class DelayRecorder(rxfe_model.Rxfe):

    def __init__(self, config):
        super().__init__(config)
        self.delayed = []

    def _back(self, delayed_beat, word):
        self.delayed.append((self.beat, word))
        super()._back(delayed_beat, word)


def model_stream(words, value, clamp=None):
    config = rxfe_model.Config({0x10: value})
    if clamp is not None:
        config.delay = min(config.delay, clamp)
    model = DelayRecorder(config)
    model.run(words)
    return config.delay, model.delayed


def write_expected(path, delayed):
    path.write_text("".join(f"{beat:08x}{word:08x}\n" for beat, word in delayed))


def build(work, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(ROOT / name) for name in design["files"]]
    sources += [str(path) for path in sorted((ROOT / "rtl" / "macro_models").glob("*.sv"))]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "delay_bounds_tb", "-j", str(jobs), "-Mdir", str(work / "obj"),
               "-o", "delay_bounds_tb", str(BENCH)] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    binary = work / "obj" / "delay_bounds_tb"
    if result.returncode != 0 or not binary.exists():
        log(f"  the Verilator build failed, see {work / 'build.log'}")
        return None
    return binary


def simulate(binary, work, name, value, expected, timeout):
    word_count = len((work / "words.hex").read_text().split())
    expected_count = len(expected.read_text().split())
    try:
        result = subprocess.run([str(binary), f"+words={work / 'words.hex'}",
                                 f"+expected={expected}", f"+delay={value}",
                                 f"+word_count={word_count}", f"+expected_count={expected_count}"],
                                capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        log(f"  {name}: timed out after {timeout} s")
        return "no result", ""
    text = result.stdout + result.stderr
    (work / f"{name}.log").write_text(text)
    for line in text.splitlines():
        if line.startswith(("DELAY written", "BENCH FAIL")) or "beats entered" in line:
            log(f"  {name}: {line}")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text:
        return "pass", text
    if "BENCH FAIL" in text:
        return "fail", text
    return f"no verdict (exit {result.returncode})", text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build threads")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "delay_bounds")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        log("FAIL: verilator is not installed, nothing was run")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)

    # Write the words and the model's delayed stream for every value
    generator = random.Random(args.seed)
    words = [generator.getrandbits(32) for _ in range(WORDS)]
    (args.work / "words.hex").write_text("".join(f"{word:08x}\n" for word in words))
    delays = {}
    for value in VALUES:
        delays[value], delayed = model_stream(words, value)
        write_expected(args.work / f"expected_{value}.hex", delayed)
        log(f"Model: DELAY {value} gives D = {delays[value]}, {len(delayed)} delayed beats")

    # A model held to the range 2 to 1,020 must disagree with the RTL at 1,022, and a model
    # stream cut short must fail the count
    _, delayed = model_stream(words, 1022, clamp=1020)
    write_expected(args.work / "expected_clamped_1022.hex", delayed)
    _, delayed = model_stream(words, 200)
    write_expected(args.work / "expected_short_200.hex", delayed[:-100])

    log(f"Building the bench with Verilator on {args.jobs} threads")
    binary = build(args.work, args.jobs)
    if binary is None:
        log("FAIL: the bench did not build, nothing was run")
        return 1

    failures = []
    for value in VALUES:
        log(f"Running DELAY {value}")
        outcome, _ = simulate(binary, args.work, f"delay_{value}", value,
                              args.work / f"expected_{value}.hex", args.timeout)
        log(f"DELAY {value} (D = {delays[value]}): {outcome}")
        if outcome != "pass":
            failures.append(f"DELAY {value} {outcome}")

    log("Running DELAY 1022 against a model clamped to 1,020, which must fail")
    outcome, text = simulate(binary, args.work, "clamped_1022", 1022,
                             args.work / "expected_clamped_1022.hex", args.timeout)
    caught = outcome == "fail" and "delayed beat 0 left" in text
    log(f"clamped model: {outcome}, " + ("caught as expected" if caught else "not caught"))
    if not caught:
        failures.append(f"clamped model {outcome}")

    log("Running DELAY 200 against a model stream 100 beats short, which must fail")
    outcome, text = simulate(binary, args.work, "short_200", 200,
                             args.work / "expected_short_200.hex", args.timeout)
    caught = outcome == "fail" and "beyond the model" in text and "delayed beats left" in text
    log(f"short model stream: {outcome}, " + ("caught as expected" if caught else "not caught"))
    if not caught:
        failures.append(f"short model stream {outcome}")

    if failures:
        log("FAIL: " + "; ".join(failures))
        return 1
    log(f"PASS: {len(VALUES)} DELAY values match the model, and both bad model streams fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
