#!/usr/bin/env python3
# Generates the case folders beside this script

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

import numpy

from model import rxfe_model
from model.waveform import SAMPLE_RATE, TestSignal, root_raised_cosine

TRAILING_BEATS = 256


def rrc_coefficients(peak, roll_off=0.2, shift=0.0, taps=9):
    t = (numpy.arange(taps) - (taps - 1) / 2 + shift) / 2.0
    pulse = root_raised_cosine(t, roll_off)
    return [int(round(value)) for value in pulse / pulse.max() * peak]


def registers(coefficients, pilot_freq=0x55555555, pilot_gain=0x0F0A, delay=200,
              timing_gain=0x0D07, timing_rate=0x18000, sync=0x021C):
    values = {0x08: pilot_freq, 0x0C: pilot_gain, 0x10: delay, 0x14: timing_gain,
              0x18: timing_rate, 0x1C: sync}
    for k, coefficient in enumerate(coefficients):
        values[0x40 + 4 * k] = coefficient & 0xFFFF
    return values


MAIN_COEFFICIENTS = rrc_coefficients(32767)
OTHER_COEFFICIENTS = rrc_coefficients(26000, roll_off=0.25, shift=0.3)

# frame 0 starts at frame_offset symbols, so the first stored frame is frame 1
SCENARIOS = {
    "workload": dict(
        frames=5,
        registers=registers(MAIN_COEFFICIENTS),
        signal=dict(seed=11, frame_offset=300, timing_offset=0.37, clock_ppm=20.0,
                    frequency_offset=100e3, linewidth=10e3)),
    "phase_step": dict(
        frames=2,
        registers=registers(MAIN_COEFFICIENTS, delay=184),
        signal=dict(seed=12, frame_offset=450, timing_offset=1.8, frequency_offset=250e3,
                    phase_step=30.0, step_symbol=450 + 2048 + 600)),
    "short": dict(
        frames=2,
        registers=registers(MAIN_COEFFICIENTS),
        signal=dict(seed=13, frame_offset=200, timing_offset=2.6, clock_ppm=-30.0,
                    frequency_offset=-150e3, linewidth=10e3)),
    "coefficients": dict(
        frames=2,
        registers=registers(OTHER_COEFFICIENTS, pilot_freq=0x55800000, pilot_gain=0x0D09,
                            delay=216, timing_gain=0x0C06, timing_rate=0x18020, sync=0x031A),
        signal=dict(seed=14, frame_offset=620, timing_offset=0.9, pilot_freq=0x55800000,
                    frequency_offset=50e3, linewidth=10e3)),

    # frame 2 misses its midamble, frame sync searches again and finds frame 3
    "impaired": dict(
        frames=3,
        sent=(1, 3, 7),
        misses=3,
        registers=registers(MAIN_COEFFICIENTS, sync=0x021C),
        signal=dict(seed=15, frame_offset=150, timing_offset=1.2, clock_ppm=10.0,
                    frequency_offset=-80e3, linewidth=10e3, data_rotation=1, corrupt_frames=(2, 4, 5))),
}


# Sequence gaps for the clock_stop run. Each outage is (core reset before it, ADC words sent while
# clk_core is stopped, words sent once it runs again). The FIFO is empty when clk_core stops, so it
# keeps FIFO_DEPTH words of each outage and drops the rest.
FIFO_DEPTH = 32
OUTAGES = {
    "lost_words": [
        (False, 16000 + FIFO_DEPTH, 8),
        (False, 16000 + FIFO_DEPTH, 8),
        (False, 16000 + FIFO_DEPTH, 8),
        (False, 16000 + FIFO_DEPTH, 8),
        (False, 1534 + FIFO_DEPTH, 8),
        (False, 5 + FIFO_DEPTH, 8),
        (False, 1 + FIFO_DEPTH, 8),
        (True, 16384 + FIFO_DEPTH, 8),
        (False, 18000 + FIFO_DEPTH, 8),
    ],
}


def make_signal(settings, words):
    arguments = dict(settings)
    step_symbol = arguments.pop("step_symbol", None)
    if step_symbol is not None:
        arguments["step_sample"] = int(arguments.get("timing_offset", 0.37) + 3 * step_symbol)
    return TestSignal(words, signal_rms=36.0, pilot_amplitude=8.0, snr_db=20.0, **arguments)


def signal_words(scenario, config):
    last = scenario.get("sent", (scenario["frames"],))[-1]
    return int((scenario["signal"]["frame_offset"] + (last + 1.5) * 2048) * 1.5) + config.delay + 2000


def run_model(config, words, tracer=None):
    model = rxfe_model.Rxfe(config, tracer)
    model.run(words)
    return model


class StepRecorder:

    def __init__(self):
        self.updates = []

    def write(self, unit, *fields):
        if unit == "gardner":
            self.updates.append((fields[6], fields[5]))

    def close(self):
        pass


# Back-half beats whose step the bench accepts, since the de-rotation pipeline may hold a few
LAG_BEATS = 16


def final_steps(config, words):
    recorder = StepRecorder()
    model = run_model(config, words, recorder)
    last = len(words) - 1 - config.delay
    steps = []
    for beat in range(last - LAG_BEATS + 1, last + 1):
        in_effect = [value for effect, value in recorder.updates if effect <= beat]
        steps.append(in_effect[-1] if in_effect else config.timing_rate)
    return steps


def build(name, scenario):
    config = rxfe_model.Config(scenario["registers"])
    frames = scenario["frames"]
    settings = scenario["signal"]

    # size the run from a long signal
    signal = make_signal(settings, signal_words(scenario, config))
    model = run_model(config, signal.words)
    stored = [entry for entry in model.frame_log if entry[0] == "stored"]
    if len(stored) < frames:
        raise SystemExit("%s: only %d frames stored, log %s" % (name, len(stored), model.frame_log))
    last_symbol = stored[frames - 1][1]
    end = model.symbol_beats[last_symbol] + config.delay + TRAILING_BEATS

    # end where no loop update lands on the next beat
    while True:
        model = run_model(config, signal.words[:end])
        status = model.status()
        if (model.next_control() == status["PILOT_CONTROL"]
                and model.next_step() == status["TIMING_STEP"]):
            break
        end += 1
    stream = model.drain()
    status = model.status()
    if status["FRAMES_SENT"] != frames:
        raise SystemExit("%s: %d frames sent, expected %d" % (name, status["FRAMES_SENT"], frames))
    if status["MIDAMBLE_MISSES"] != scenario.get("misses", 0):
        raise SystemExit("%s: %d midamble misses, log %s" % (name, status["MIDAMBLE_MISSES"], model.frame_log))

    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for address, data in config.writes():
            handle.write("%02x%08x\n" % (address, data))
    with open(os.path.join(folder, "adc_words.hex"), "w") as handle:
        for word in signal.words[:end]:
            handle.write("%08x\n" % word)
    with open(os.path.join(folder, "expected_stream.hex"), "w") as handle:
        for tuser, tlast, data in stream:
            handle.write("%09x\n" % ((tuser << 33) | (tlast << 32) | data))
    with open(os.path.join(folder, "expected_status.hex"), "w") as handle:
        for key in ("FRAMES_SENT", "FRAMES_DROPPED", "MIDAMBLE_MISSES", "PILOT_CONTROL",
                    "TIMING_STEP"):
            handle.write("%08x\n" % status[key])
    with open(os.path.join(folder, "expected_steps.hex"), "w") as handle:
        for step in final_steps(config, signal.words[:end]):
            handle.write("%08x\n" % step)

    found = [entry[1] for entry in model.frame_log if entry[0] == "found"]
    rotations = sorted(set((word >> 16) & 3 for tuser, tlast, word in stream[1::2050]))
    print("%-13s %6d words  %d frames  found at symbol %s  rotation %s  clipped %d  status %s" % (
        name, end, frames, found[0] if found else "-", rotations, signal.clipped,
        " ".join("%s=%08x" % item for item in status.items())))


def build_outages(name, outages):
    lines = []
    counts = []
    sequence = 0
    for reset, stopped, running in outages:
        # a core reset clears LOST_WORDS and restarts the FIFO and its word count
        if reset:
            counts = []
            sequence = 0
        kept = min(stopped, FIFO_DEPTH)
        counts += [(sequence + index) & 0x3FFF for index in range(kept)]
        sequence += stopped
        counts += [(sequence + index) & 0x3FFF for index in range(running)]
        sequence += running
        lines.append((int(reset), stopped, running, rxfe_model.lost_words(counts)))

    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "outages.hex"), "w") as handle:
        for line in lines:
            handle.write("%02x%06x%06x%08x\n" % line)
    print("%-13s %d outages  LOST_WORDS %s" % (
        name, len(lines), " ".join("%d" % line[3] for line in lines)))


def main():
    names = sys.argv[1:] or list(SCENARIOS) + list(OUTAGES)
    for name in names:
        print("generating %s" % name)
        if name in OUTAGES:
            build_outages(name, OUTAGES[name])
        else:
            build(name, SCENARIOS[name])
    return 0


if __name__ == "__main__":
    sys.exit(main())
