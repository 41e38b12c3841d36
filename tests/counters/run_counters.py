#!/usr/bin/env python3
"""Status counter benches: the saturating counters stop at 0xFFFF and FRAMES_SENT wraps"""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "counters"

# Each case: counter, bench, RTL files, and whether the counter saturates or wraps
CASES = [
    ("FRAMES_DROPPED", "frames_dropped_tb.sv",
     ["rxfe_frame_writer.sv", "rxfe_clock_gate.sv"], "saturates"),
    ("MIDAMBLE_MISSES", "midamble_misses_tb.sv",
     ["rxfe_frame_sync.sv", "rxfe_clock_gate.sv"], "saturates"),
    ("LOST_WORDS", "lost_words_tb.sv",
     ["rxfe_fifo_read_control.sv", "rxfe_bit_sync.sv", "rxfe_fifo_ram_32x46.sv",
      "macro_models/fakeregfile_32x46.sv"], "saturates"),
    ("FRAMES_SENT", "frames_sent_tb.sv",
     ["rxfe_stream_output.sv"], "wraps"),
]


def log(message):
    print(message, flush=True)


def simulate(counter, bench, sources, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    image = work / "bench.vvp"
    compile_command = ["iverilog", "-g2012", "-I", str(HERE), "-o", str(image), str(HERE / bench)] + [str(s) for s in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        log(f"  {counter}: compile failed, see {work / 'compile.log'}")
        return None
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        log(f"  {counter}: simulation timed out after {timeout} s")
        return None
    text = result.stdout + result.stderr
    (work / "simulation.log").write_text(text)
    for line in text.splitlines():
        if line.startswith((counter, "FAIL", "tracking", "sending", "dropping")):
            log(f"  {line}")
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
    parser.add_argument("rtl", type=pathlib.Path, help="RTL folder to test")
    parser.add_argument("--expect-wrapping-fails", action="store_true",
                        help="pass only if the saturation cases fail and FRAMES_SENT still wraps")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per simulation")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "counters")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            log(f"FAIL: {tool} is not installed, nothing was run")
            return 1

    work = args.work / ("wrapping" if args.expect_wrapping_fails else "saturating")
    rtl = args.rtl.resolve()
    if not rtl.is_dir():
        log(f"FAIL: no RTL folder at {rtl}, nothing was run")
        return 1

    failures = []
    for counter, bench, files, behaviour in CASES:
        sources = [rtl / name for name in files]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            log(f"{counter}: missing {', '.join(missing)}")
            failures.append(f"{counter} missing files")
            continue

        # Expect a failure that names the counter on wrapping RTL, else a pass
        must_fail = args.expect_wrapping_fails and behaviour == "saturates"
        log(f"Running {bench} on {rtl}" + (", which must fail" if must_fail else ""))
        text = simulate(counter, bench, sources, work / counter.lower(), args.timeout)
        outcome = "no result" if text is None else verdict(text)
        if must_fail:
            caught = outcome == "fail" and f"FAIL: {counter} is" in text
            log(f"{counter}: {outcome}, " + ("the wrap is caught" if caught else "the wrap is not caught"))
            if not caught:
                failures.append(f"{counter} {outcome} where the wrap must fail")
        else:
            log(f"{counter}: {outcome}")
            if outcome != "pass":
                failures.append(f"{counter} {outcome}")

    if failures:
        log("FAIL: " + "; ".join(failures))
        return 1
    if args.expect_wrapping_fails:
        log(f"PASS: on {rtl} the saturation cases fail and FRAMES_SENT wraps")
    else:
        log(f"PASS: on {rtl} LOST_WORDS, FRAMES_DROPPED and MIDAMBLE_MISSES stop at 0xFFFF and FRAMES_SENT wraps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
