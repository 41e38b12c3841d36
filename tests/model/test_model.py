#!/usr/bin/env python3
# Reference model tests

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import numpy

from model import rxfe_model
from model.waveform import TestSignal

import gen_vectors

FAULTS = ("pilot_sign", "gardner_sign", "midamble_order", "theta_sign", "delay_clamp",
          "truncating_loop")
DELAY_BOUNDS = {0: 2, 1: 2, 2: 2, 3: 2, 1020: 1020, 1021: 1020, 1022: 1022, 1023: 1022}


def apply_fault(name):
    if name == "pilot_sign":
        loop_step = rxfe_model.PilotLoop.step
        rxfe_model.PilotLoop.step = lambda self, error: loop_step(self, -error)
    elif name == "gardner_sign":
        gardner = rxfe_model.TimingRecovery._gardner
        rxfe_model.TimingRecovery._gardner = (
            lambda self, beat, pair, y_a, y_b: gardner(self, beat, pair, y_a, (-y_b[0], -y_b[1])))
    elif name == "midamble_order":
        decisions = rxfe_model.midamble_decisions
        rxfe_model.midamble_decisions = (
            lambda rotation=0: [((d & 1) << 1) | (d >> 1) for d in decisions(rotation)])
    elif name == "theta_sign":
        rotate = rxfe_model.Derotator.rotate
        rxfe_model.Derotator.rotate = staticmethod(lambda samples, theta: rotate(samples, -theta))
    elif name == "delay_clamp":
        delay_beats = rxfe_model.delay_beats
        rxfe_model.delay_beats = lambda register: min(delay_beats(register), 1020)
    elif name == "truncating_loop":
        rxfe_model.round_shift = lambda value, shift: value >> shift


def stream_frames(stream):
    frames = []
    index = 0
    while index + 2050 <= len(stream):
        header = [stream[index][2], stream[index + 1][2]]
        words = stream[index + 2:index + 2050]
        if stream[index][0] != 1 or stream[index + 1][0] != 1 or words[-1][1] != 1:
            raise AssertionError("frame at word %d is malformed" % index)
        frames.append((header, [word[2] for word in words]))
        index += 2050
    if index != len(stream):
        raise AssertionError("%d words after the last whole frame" % (len(stream) - index))
    return frames


def decision_errors(stream, signal):
    results = []
    for header, words in stream_frames(stream):
        rotation = (header[1] >> 16) & 3
        received = [((word >> 15) & 1, (word >> 31) & 1) for word in words]
        best = None
        for frame in range(len(signal.frames)):
            sent = signal.frame_decisions(frame, rotation)
            errors = sum(1 for a, b in zip(received, sent) if a != b)
            if best is None or errors < best[1]:
                best = (frame, errors)
        results.append((header[0] & 0xFFFF, rotation) + best)
    return results


def symbol_phase_errors(symbols):
    values = numpy.array(symbols, dtype=float)
    phase = numpy.angle(values[:, 0] + 1j * values[:, 1])
    return numpy.degrees(phase % (math.pi / 2) - math.pi / 4)


def test_phase_step():
    frame_offset = 450
    step_symbol = frame_offset + 2048 + 600
    timing_offset = 1.3
    config = rxfe_model.Config(gen_vectors.registers(gen_vectors.MAIN_COEFFICIENTS, delay=184))
    signal = TestSignal(9000, seed=21, frame_offset=frame_offset, timing_offset=timing_offset,
                        signal_rms=36.0, pilot_amplitude=8.0, snr_db=40.0,
                        frequency_offset=250e3, phase_step=30.0,
                        step_sample=int(timing_offset + 3 * step_symbol))
    print("  running %d words, step at symbol %d" % (len(signal.words), step_symbol))
    model = rxfe_model.Rxfe(config).run(signal.words)
    stored = [entry for entry in model.frame_log if entry[0] == "stored"]
    if not stored:
        print("  no frame stored, log %s" % model.frame_log)
        return False

    # map transmitted symbols to received ones through the first stored frame
    shift = stored[0][3] - (frame_offset + 2048)
    step = step_symbol + shift
    errors = symbol_phase_errors(model.symbols)
    smooth = numpy.convolve(errors, numpy.ones(32) / 32, mode="valid")
    before = errors[step - 1000:step]
    after = errors[step:step + 1500]
    settled = errors[step + 300:step + 1500]
    worst = numpy.max(numpy.abs(smooth[step - 16:step + 1500]))
    print("  phase error before step: mean %+.2f rms %.2f deg" % (before.mean(), numpy.sqrt(numpy.mean(before ** 2))))
    print("  phase error after step:  max %.2f deg, 32-symbol mean max %.2f deg" % (numpy.max(numpy.abs(after)), worst))
    print("  phase error from 300 symbols after: mean %+.2f rms %.2f deg" % (settled.mean(), numpy.sqrt(numpy.mean(settled ** 2))))

    # check that the pilot loop holds the offset
    control = rxfe_model.wrap32(model.nco.control)
    ideal = 250e3 / gen_vectors.SAMPLE_RATE * 2 ** 32
    print("  pilot control word %d, %.1f%% of the 250 kHz offset" % (control, 100.0 * control / ideal))
    return (abs(control / ideal - 1.0) < 0.05 and numpy.max(numpy.abs(after)) < 30.0 and worst < 16.0
            and abs(settled.mean()) < 3.0 and numpy.sqrt(numpy.mean(settled ** 2)) < 5.0)


def test_frames_and_rate():
    cases = [(150, 0.2, 0.0, 31), (777, 2.7, 40.0, 32), (1290, 1.5, -40.0, 33)]
    config = rxfe_model.Config(gen_vectors.registers(gen_vectors.MAIN_COEFFICIENTS))
    good = True
    for frame_offset, timing_offset, clock_ppm, seed in cases:
        words = int((frame_offset + 3 * 2048 + 200) * 1.5) + config.delay
        signal = TestSignal(words, seed=seed, frame_offset=frame_offset, timing_offset=timing_offset,
                            clock_ppm=clock_ppm, signal_rms=36.0, pilot_amplitude=8.0, snr_db=20.0,
                            frequency_offset=200e3, linewidth=10e3)
        model = rxfe_model.Rxfe(config).run(signal.words)
        stream = model.drain()
        status = model.status()
        frames = stream_frames(stream)
        matched = [entry[2] for entry in decision_errors(stream, signal)]

        # measure the symbol rate after lock
        beats = model.symbol_beats
        start = len(beats) // 3
        rate = (len(beats) - 1 - start) / (beats[-1] - beats[start])
        expected = 2.0 / (3.0 * (1.0 + clock_ppm * 1e-6))
        print("  frame offset %4d, timing offset %.1f, %+3.0f ppm: %d frames (tx %s), dropped %d, misses %d, "
              "%.5f symbols per beat, %.4f per cycle at 0.9 beats per cycle" % (
                  frame_offset, timing_offset, clock_ppm, len(frames), matched,
                  status["FRAMES_DROPPED"], status["MIDAMBLE_MISSES"], rate, 0.9 * rate))
        good &= len(frames) == 2 and matched == [1, 2]
        good &= status["FRAMES_DROPPED"] == 0 and status["MIDAMBLE_MISSES"] == 0
        good &= abs(rate - expected) < 1e-3 and abs(0.9 * rate - 0.6) < 1e-3
    return good


def test_decisions():
    good = True
    for name, scenario in gen_vectors.SCENARIOS.items():
        words = rxfe_model.read_hex(os.path.join(ROOT, "tests", "cases", name, "adc_words.hex"))
        config = rxfe_model.Config(scenario["registers"])
        settings = scenario["signal"]
        signal = gen_vectors.make_signal(settings, gen_vectors.signal_words(scenario, config))
        if signal.words[:len(words)] != words:
            print("  %s: adc_words.hex does not match the generator" % name)
            good = False
        model = rxfe_model.Rxfe(config).run(words)
        stream = model.drain()
        results = decision_errors(stream, signal)
        expected = list(scenario.get("sent", range(1, scenario["frames"] + 1)))
        errors = sum(result[3] for result in results)
        print("  %-13s frames (sequence, rotation, tx frame, errors) %s" % (name, results))
        good &= [result[2] for result in results] == expected and errors == 0
        good &= [result[0] for result in results] == list(range(scenario["frames"]))
    return good


def noise_words(count, rms, seed):
    random = numpy.random.RandomState(seed)
    values = numpy.clip(numpy.round(random.normal(0.0, rms, (2 * count, 2))), -128, 127).astype(int) & 0xFF
    return [int(values[2 * b, 0] | (values[2 * b, 1] << 8) | (values[2 * b + 1, 0] << 16)
                | (values[2 * b + 1, 1] << 24)) for b in range(count)]


def stored_beats(model):
    return [model.symbol_beats[entry[1]] + model.delay for entry in model.frame_log if entry[0] == "stored"]


def test_dropout():
    # 3,000 words of noise after lock, then the same signal again for about seven frames
    locked_words = 14400
    dropout_words = 3000
    return_beat = locked_words + dropout_words
    config = rxfe_model.Config(gen_vectors.registers(gen_vectors.MAIN_COEFFICIENTS))
    good = True
    for seed in (11, 12, 13):
        signal = TestSignal(40000, seed=seed, frame_offset=300, timing_offset=0.37, signal_rms=36.0,
                            pilot_amplitude=8.0, snr_db=20.0, frequency_offset=100e3, linewidth=10e3)
        words = (signal.words[:locked_words] + noise_words(dropout_words, 6.0, seed)
                 + signal.words[return_beat:])
        model = rxfe_model.Rxfe(config)
        model.run(words[:locked_words])
        step_locked = model.timing.step_size
        model.run(words[locked_words:return_beat])
        step_return = model.timing.step_size
        model.run(words[return_beat:])
        stream = model.drain()

        # after the return every frame is stored, the first within four frame periods
        beat_of = lambda index: model.symbol_beats[index] + model.delay
        stored = [entry for entry in model.frame_log if entry[0] == "stored"]
        before = [entry for entry in stored if beat_of(entry[1]) < locked_words]
        after = [entry for entry in stored if beat_of(entry[3]) > return_beat]
        later = [entry[0] for entry in model.frame_log if after and entry[1] > after[0][1]]
        first = beat_of(after[0][1]) - return_beat if after else None
        recovered = (first is not None and first < 4 * 3072 and len(after) >= 4
                     and all(event == "stored" for event in later))

        # frames made wholly after the return decode without error
        sequences = [entry[2] for entry in after]
        errors = [result[3] for result in decision_errors(stream, signal) if result[0] in sequences]
        print("  seed %d: W 0x%05x at the dropout, 0x%05x at the return, 0x%05x at the end, "
              "%d frames stored before, %d after (first %s beats after the return, errors %s)" % (
                  seed, step_locked, step_return, model.timing.step_size, len(before), len(after),
                  first, errors))
        good &= len(before) >= 2 and recovered and len(errors) == len(after) and not any(errors)
    return good


def test_weak_start():
    # 12 LSB peak per component at 0.5 LSB rms noise per component
    config = rxfe_model.Config(gen_vectors.registers(gen_vectors.MAIN_COEFFICIENTS))
    good = True
    for seed in (21, 22, 23):
        signal = TestSignal(15000, seed=seed, frame_offset=300, timing_offset=0.37, signal_rms=7.2,
                            pilot_amplitude=8.0, snr_db=24.9, frequency_offset=100e3, linewidth=10e3)
        model = rxfe_model.Rxfe(config).run(signal.words)
        results = decision_errors(model.drain(), signal)
        step = model.timing.step_size
        print("  seed %d: W 0x%05x at the end, frames (sequence, rotation, tx frame, errors) %s" % (
            seed, step, results))
        good &= [result[2] for result in results] == [1, 2, 3] and results[1][3] == results[2][3] == 0
        good &= abs(step - 0x18000) < 0x200
    return good


def test_delay_bounds():
    words = [(0x01000000 * (index % 97)) ^ index for index in range(2600)]
    good = True
    for value, delay in DELAY_BOUNDS.items():
        model = rxfe_model.Rxfe(rxfe_model.Config({0x10: value}))
        left = []
        back = model._back
        model._back = lambda beat, word: (left.append((model.beat, beat, word)), back(beat, word))
        model.run(words)
        in_order = all(entering - beat == delay and word == words[beat]
                       for entering, beat, word in left)
        first = left[0] if left else None
        print("  DELAY %4d: D = %4d, first word leaves with beat %s entering, %d words delayed" % (
            value, model.delay, first[0] if first else "none", len(left)))
        good &= model.delay == delay and in_order and first is not None and first[:2] == (delay, 0)
        good &= len(left) == len(words) - delay
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=FAULTS, help="break the model on purpose")
    arguments = parser.parse_args()
    if arguments.fault:
        print("fault injected: %s" % arguments.fault)
        apply_fault(arguments.fault)

    tests = [("phase step", test_phase_step), ("frames and rate", test_frames_and_rate),
             ("decisions", test_decisions), ("dropout", test_dropout), ("weak start", test_weak_start),
             ("delay bounds", test_delay_bounds)]
    passed = 0
    failed = 0
    for name, test in tests:
        print("test %s" % name)
        if test():
            print("  PASS")
            passed += 1
        else:
            print("  FAIL")
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
