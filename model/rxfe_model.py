#!/usr/bin/env python3
# rxfe reference model

import argparse
import collections
import os
import sys

MASK32 = 0xFFFFFFFF
FRAME_LENGTH = 2048
MIDAMBLE_END = 1039
MIDAMBLE = 0x1B9E4C27D8A365F0
HEADER_MAGIC = 0xF5A1
COUNTER_TOP = 0xFFFF
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
PILOT_FIR = (2, 5, 9, 16, 16, 9, 5, 2)
W_MIN = 0x14000
W_MAX = 0x1C000
PILOT_LATENCY = 25
TIMING_LATENCY = 20


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def sat16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    # round to nearest, halves up, so that a loop integrator fed small errors has no bias
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def count_up(count, amount=1):
    # LOST_WORDS, FRAMES_DROPPED and MIDAMBLE_MISSES stop at 0xFFFF instead of wrapping
    return min(count + amount, COUNTER_TOP)


def sine(t):
    t &= 0xFFF
    h = t & 0x7FF
    y = (h * (2048 - h)) >> 9
    z = (y * (1586 + ((461 * y) >> 11))) >> 11
    return -z if t >> 11 else z


SINE_TABLE = [sine(t) for t in range(4096)]
COSINE_TABLE = [sine(t + 1024) for t in range(4096)]


def unpack_word(word):
    return (signed(word, 8), signed(word >> 8, 8),
            signed(word >> 16, 8), signed(word >> 24, 8))


def delay_beats(register):
    delay = register & 0x3FE
    return delay if delay else 2


def midamble_decisions(rotation=0):
    symbols = []
    for k in range(32):
        d_i = (MIDAMBLE >> (2 * k + 1)) & 1
        d_q = (MIDAMBLE >> (2 * k)) & 1
        for _ in range(rotation):
            d_i, d_q = 1 - d_q, d_i
        symbols.append((d_i << 1) | d_q)
    return symbols


class Config:

    def __init__(self, registers=None, mf_taps=9):
        self.mf_taps = mf_taps
        values = {
            0x08: 0x55555555,
            0x0C: 0x00000F0A,
            0x10: 200,
            0x14: 0x00000D07,
            0x18: 0x00018000,
            0x1C: 0x0000021C,
        }
        for k in range(mf_taps):
            values[0x40 + 4 * k] = 0x7FFF if k == (mf_taps - 1) // 2 else 0
        values.update(registers or {})
        self.registers = values

        self.pilot_freq = values[0x08] & MASK32
        self.pilot_kp = values[0x0C] & 0x1F
        self.pilot_ki = (values[0x0C] >> 8) & 0x1F
        self.delay = delay_beats(values[0x10])
        self.timing_kp = values[0x14] & 0x1F
        self.timing_ki = (values[0x14] >> 8) & 0x1F
        self.timing_rate = values[0x18] & 0x3FFFF
        self.sync_threshold = values[0x1C] & 0x3F
        miss_limit = (values[0x1C] >> 8) & 0x7
        self.sync_miss_limit = miss_limit if miss_limit else 1
        self.mf_coef = [signed(values[0x40 + 4 * k], 16) for k in range(mf_taps)]

    def writes(self):
        order = [0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C]
        order += [0x40 + 4 * k for k in range(self.mf_taps)]
        return [(address, self.registers[address] & MASK32) for address in order]


class Tracer:

    UNITS = ("mixer", "cic", "fir", "cordic", "pilot_loop", "psi", "derotator",
             "farrow", "packer", "matched_filter", "gardner", "symbols",
             "frame_sync", "frame_buffer", "stream")

    def __init__(self, directory):
        os.makedirs(directory, exist_ok=True)
        self.files = {unit: open(os.path.join(directory, unit + ".txt"), "w")
                      for unit in self.UNITS}

    def write(self, unit, *fields):
        self.files[unit].write(" ".join(str(field) for field in fields) + "\n")

    def close(self):
        for handle in self.files.values():
            handle.close()


class PilotNco:

    def __init__(self, config):
        self.pilot_freq = config.pilot_freq
        self.phase = 0
        self.control = 0

    def mix(self, samples):
        frequency = (self.pilot_freq + self.control) & MASK32
        mixed = []
        for index, phase in enumerate((self.phase, (self.phase + frequency) & MASK32)):
            t = phase >> 20
            s = SINE_TABLE[t]
            c = COSINE_TABLE[t]
            i = samples[2 * index]
            q = samples[2 * index + 1]
            mixed.append(((i * c + q * s) >> 5, (q * c - i * s) >> 5))
        self.phase = (self.phase + 2 * frequency) & MASK32
        return mixed


class CicFilter:

    def __init__(self):
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.combs = [[0, 0, 0], [0, 0, 0]]
        self.count = 0

    def step(self, u):
        for component in range(2):
            stage = self.integrators[component]
            stage[0] = wrap32(stage[0] + u[component])
            stage[1] = wrap32(stage[1] + stage[0])
            stage[2] = wrap32(stage[2] + stage[1])
        self.count += 1
        if self.count < 32:
            return None
        self.count = 0

        output = []
        for component in range(2):
            history = self.combs[component]
            value = self.integrators[component][2]
            for n in range(3):
                value, history[n] = wrap32(value - history[n]), value
            output.append(sat16(value >> 15))
        return tuple(output)


class PilotFir:

    def __init__(self):
        self.history = collections.deque([(0, 0)] * 8, maxlen=8)

    def step(self, v):
        self.history.appendleft(v)
        total_i = sum(h * x[0] for h, x in zip(PILOT_FIR, self.history))
        total_q = sum(h * x[1] for h, x in zip(PILOT_FIR, self.history))
        return signed(total_i >> 6, 16), signed(total_q >> 6, 16)


def cordic_phase(f_i, f_q):
    if f_i < 0:
        x, y, z = -f_i, -f_q, 0x8000
    else:
        x, y, z = f_i, f_q, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = signed(x, 19)
        y = signed(y, 19)
        z &= 0xFFFF
    return signed(z, 16)


class PilotLoop:

    def __init__(self, config):
        self.kp = config.pilot_kp
        self.ki = config.pilot_ki
        self.integrator = 0

    def step(self, error):
        scaled = wrap32(error << 16)
        self.integrator = wrap32(self.integrator + round_shift(scaled, self.ki))
        return wrap32(self.integrator + (scaled >> self.kp))


class Derotator:

    @staticmethod
    def rotate(samples, theta):
        t = (theta & MASK32) >> 20
        s = SINE_TABLE[t]
        c = COSINE_TABLE[t]
        output = []
        for index in range(2):
            i = samples[2 * index]
            q = samples[2 * index + 1]
            output.append((signed((i * c + q * s) >> 4, 16), signed((q * c - i * s) >> 4, 16)))
        return output


def farrow(points, mu):
    result = []
    for component in range(2):
        xm1, x0, x1, x2 = (point[component] for point in points)
        a1 = x1 - xm1
        a2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
        a3 = x2 - xm1 + 3 * (x0 - x1)
        t3 = (a3 * mu) >> 12
        t2 = ((t3 + a2) * mu) >> 12
        t1 = ((t2 + a1) * mu) >> 13
        result.append(sat16(x0 + t1))
    return tuple(result)


class TimingRecovery:

    def __init__(self, config, tracer=None):
        self.coefficients = config.mf_coef
        self.rate = config.timing_rate
        self.kp = config.timing_kp
        self.ki = config.timing_ki
        self.tracer = tracer
        self.position = 0
        self.step_size = config.timing_rate
        self.pending = collections.deque()
        self.samples = {}
        self.interpolants = collections.deque([(0, 0)] * len(self.coefficients),
                                              maxlen=len(self.coefficients))
        self.first_half = None
        self.pair_count = 0
        self.previous = None
        self.integrator = 0

    def _interpolate(self, beat, position):
        base = 2 * beat + (position >> 16)
        mu = (position & 0xFFFF) >> 4
        points = [self.samples.get(n, (0, 0)) for n in range(base - 1, base + 3)]
        value = farrow(points, mu)
        if self.tracer:
            self.tracer.write("farrow", beat, position, mu, value[0], value[1])
        return value

    def _filter(self):
        total_i = 0
        total_q = 0
        for h, x in zip(self.coefficients, self.interpolants):
            total_i += h * x[0]
            total_q += h * x[1]
        return sat16(total_i >> 15), sat16(total_q >> 15)

    def _push(self, beat, value):
        # pack pairs and filter them
        self.interpolants.appendleft(value)
        if self.first_half is None:
            self.first_half = (value, self._filter())
            return None
        a_value, y_a = self.first_half
        self.first_half = None
        y_b = self._filter()
        pair = self.pair_count
        self.pair_count += 1
        if self.tracer:
            self.tracer.write("packer", beat, pair, a_value[0], a_value[1], value[0], value[1])
            self.tracer.write("matched_filter", beat, pair, y_a[0], y_a[1], y_b[0], y_b[1])
        self._gardner(beat, pair, y_a, y_b)
        return y_a

    def _gardner(self, beat, pair, y_a, y_b):
        # error of the previous pair and PI loop
        if self.previous is not None:
            a_old, b_old = self.previous
            error = (a_old[0] - y_a[0]) * b_old[0] + (a_old[1] - y_a[1]) * b_old[1]
            scaled = error >> 8
            self.integrator = max(W_MIN - self.rate, min(W_MAX - self.rate,
                                  self.integrator + round_shift(scaled, self.ki)))
            control = wrap32(self.integrator + (scaled >> self.kp))
            step_size = max(W_MIN, min(W_MAX, self.rate + control))
            self.pending.append((beat + TIMING_LATENCY, step_size))
            if self.tracer:
                self.tracer.write("gardner", beat, pair - 1, error, scaled, self.integrator,
                                  step_size, beat + TIMING_LATENCY)
        self.previous = (y_a, y_b)

    def step(self, beat, samples):
        # load W updates due on this beat
        while self.pending and self.pending[0][0] <= beat:
            self.step_size = self.pending.popleft()[1]

        # keep the samples the interpolants can reach
        self.samples[2 * beat] = samples[0]
        self.samples[2 * beat + 1] = samples[1]
        self.samples.pop(2 * beat - 8, None)
        self.samples.pop(2 * beat - 7, None)

        # place one or two interpolants
        symbols = []
        first = self.position - 0x20000
        positions = [first]
        second = first + self.step_size
        if second < 0:
            positions.append(second)
            self.position = second + self.step_size
        else:
            self.position = second
        for position in positions:
            symbol = self._push(beat, self._interpolate(beat, position))
            if symbol is not None:
                symbols.append(symbol)
        return symbols


class FrameSync:

    def __init__(self, config):
        self.threshold = config.sync_threshold
        self.miss_limit = config.sync_miss_limit
        self.patterns = [midamble_decisions(r) for r in range(4)]
        self.history = collections.deque([0] * 32, maxlen=32)
        self.state = "SEARCH"
        self.count = 0
        self.position = 0
        self.misses = 0
        self.midamble_misses = 0

    def correlate(self):
        best = (-1, 0)
        for rotation, pattern in enumerate(self.patterns):
            matches = sum(1 for a, b in zip(self.history, pattern) if a == b)
            if matches > best[0]:
                best = (matches, rotation)
        return best

    def step(self, symbol):
        # decide and correlate
        decision = (int(symbol[0] < 0) << 1) | int(symbol[1] < 0)
        self.history.append(decision)
        metric, rotation = self.correlate()

        if self.state == "SEARCH":
            if metric >= self.threshold:
                self.state = "WAIT"
                self.count = FRAME_LENGTH - MIDAMBLE_END
                return ("found", None, metric, rotation)
            return (None, None, metric, rotation)

        if self.state == "WAIT":
            self.count -= 1
            if self.count > 0:
                return (None, None, metric, rotation)
            self.state = "TRACK"
            self.position = 0

        # track: store, check the midamble at position 1039
        position = self.position
        self.position = (self.position + 1) % FRAME_LENGTH
        if position != MIDAMBLE_END:
            return ("store", position, metric, rotation)
        if metric >= self.threshold:
            self.misses = 0
            return ("midamble", position, metric, rotation)
        self.misses += 1
        self.midamble_misses = count_up(self.midamble_misses)
        if self.misses >= self.miss_limit:
            self.state = "SEARCH"
            self.misses = 0
            return ("lost", position, metric, rotation)
        return ("miss", position, metric, rotation)


class FrameBuffer:

    def __init__(self, reader_rate=1):
        self.reader_rate = reader_rate
        self.memory = [0] * 4096
        self.unread = [False] * 16
        self.half = 0
        self.writing = False
        self.header = None
        self.ready = collections.deque()
        self.sequence = 0
        self.frames_sent = 0
        self.frames_dropped = 0
        self.output = []
        self.current = None

    def write(self, position, symbol):
        if position == 0:
            self.writing = True
        if not self.writing:
            return "skip"
        address = self.half * FRAME_LENGTH + position
        bank = address >> 8

        # drop the whole frame at an unread bank
        if position % 256 == 0 and self.unread[bank]:
            self.writing = False
            self.frames_dropped = count_up(self.frames_dropped)
            return "drop"
        self.memory[address] = ((symbol[1] & 0xFFFF) << 16) | (symbol[0] & 0xFFFF)
        return "write"

    def midamble(self, metric, rotation):
        self.header = (metric, rotation)

    def discard(self):
        self.writing = False

    def finish(self):
        if not self.writing:
            return None
        self.writing = False
        first_bank = self.half * 8
        for bank in range(first_bank, first_bank + 8):
            self.unread[bank] = True
        metric, rotation = self.header
        self.ready.append((self.half, self.sequence, metric, rotation))
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.half ^= 1
        return sequence

    def _next_words(self):
        half, sequence, metric, rotation = self.ready[0]
        words = [(1, 0, (HEADER_MAGIC << 16) | sequence),
                 (1, 0, (rotation << 16) | metric)]
        for position in range(FRAME_LENGTH):
            words.append((0, int(position == FRAME_LENGTH - 1),
                          self.memory[half * FRAME_LENGTH + position]))
        return half, words

    # Read one word per beat with tready high. The RTL reader is never slower,
    # since a beat takes at least one clk_core cycle.
    def read(self, count=None):
        budget = self.reader_rate if count is None else count
        while budget > 0 and (self.current or self.ready):
            if self.current is None:
                half, words = self._next_words()
                self.current = [half, words, 0]
            half, words, index = self.current
            take = min(budget, len(words) - index)
            self.output.extend(words[index:index + take])
            budget -= take
            index += take
            self.current[2] = index

            # clear a bank's flag after its last word
            read_positions = index - 2
            for bank in range(8):
                if read_positions >= 256 * (bank + 1):
                    self.unread[half * 8 + bank] = False
            if index == len(words):
                self.current = None
                self.ready.popleft()
                # FRAMES_SENT is a running count and wraps
                self.frames_sent = (self.frames_sent + 1) & 0xFFFF


class Rxfe:

    def __init__(self, config=None, tracer=None, reader_rate=1):
        self.config = config or Config()
        self.tracer = tracer
        self.nco = PilotNco(self.config)
        self.cic = CicFilter()
        self.fir = PilotFir()
        self.loop = PilotLoop(self.config)
        self.timing = TimingRecovery(self.config, tracer)
        self.sync = FrameSync(self.config)
        self.buffer = FrameBuffer(reader_rate)
        self.delay = self.config.delay
        self.delay_line = collections.deque()
        self.beat = 0
        self.block = 0
        self.psi = 0
        self.psi_starts = []
        self.theta = 0
        self.pending = None
        self.symbols = []
        self.symbol_beats = []
        self.pilot_errors = []
        self.frame_log = []

    def _front(self, word):
        beat = self.beat
        trace = self.tracer

        # load the pilot update due on this beat
        if self.pending and self.pending[0] == beat:
            _, self.nco.control, self.theta = self.pending
            self.pending = None

        # sample psi on the first beat of a block
        if beat % 32 == 0:
            self.psi_starts.append(self.psi)
            if trace:
                trace.write("psi", beat // 32, beat, "%08x" % self.psi)

        # mix and sum the beat
        samples = unpack_word(word)
        mixed = self.nco.mix(samples)
        if trace:
            for index in range(2):
                trace.write("mixer", beat, 2 * beat + index, mixed[index][0], mixed[index][1])
        u = (mixed[0][0] + mixed[1][0], mixed[0][1] + mixed[1][1])
        control = self.nco.control
        self.psi = (self.psi + 2 * control) & MASK32

        # filter, discriminator and loop at the end of a block
        v = self.cic.step(u)
        if v is None:
            return
        k = self.block
        self.block += 1
        f = self.fir.step(v)
        error = cordic_phase(*f)
        self.pilot_errors.append(error)
        new_control = self.loop.step(error)
        base = self.psi_starts[k - 4] if k >= 4 else 0
        theta = (base + (error << 16)) & MASK32
        effect = 32 * k + 31 + PILOT_LATENCY
        self.pending = (effect, new_control, theta)
        if trace:
            trace.write("cic", k, beat, v[0], v[1])
            trace.write("fir", k, f[0], f[1])
            trace.write("cordic", k, error)
            trace.write("pilot_loop", k, effect, self.loop.integrator, new_control,
                        "%08x" % (new_control & MASK32), "%08x" % theta)

    def _back(self, delayed_beat, word):
        trace = self.tracer
        samples = Derotator.rotate(unpack_word(word), self.theta)
        if trace:
            trace.write("derotator", delayed_beat, delayed_beat + self.delay,
                        "%08x" % self.theta, samples[0][0], samples[0][1],
                        samples[1][0], samples[1][1])
        for symbol in self.timing.step(delayed_beat, samples):
            self._symbol(delayed_beat, symbol)

    def _symbol(self, delayed_beat, symbol):
        index = len(self.symbols)
        self.symbols.append(symbol)
        self.symbol_beats.append(delayed_beat)
        trace = self.tracer
        if trace:
            trace.write("symbols", delayed_beat, index, symbol[0], symbol[1])

        event, position, metric, rotation = self.sync.step(symbol)
        if event is None:
            return
        if event == "found":
            self.frame_log.append(("found", index, metric, rotation))
            if trace:
                trace.write("frame_sync", delayed_beat, index, "found", metric, rotation)
            return

        status = self.buffer.write(position, symbol)
        if trace and status != "skip":
            trace.write("frame_buffer", delayed_beat, index, status, position,
                        self.buffer.half * FRAME_LENGTH + position)
        if event == "midamble":
            self.buffer.midamble(metric, rotation)
            if trace:
                trace.write("frame_sync", delayed_beat, index, "midamble", metric, rotation)
        elif event in ("miss", "lost"):
            self.buffer.discard()
            self.frame_log.append((event, index, metric, rotation))
            if trace:
                trace.write("frame_sync", delayed_beat, index, event, metric, rotation)
        if position == FRAME_LENGTH - 1:
            sequence = self.buffer.finish()
            if sequence is not None:
                self.frame_log.append(("stored", index, sequence, index - FRAME_LENGTH + 1))
                if trace:
                    trace.write("frame_sync", delayed_beat, index, "stored", sequence,
                                index - FRAME_LENGTH + 1)

    def step(self, word):
        self._front(word)

        # run the back half once D beats are in the delay line
        self.delay_line.append(word)
        if len(self.delay_line) > self.delay:
            delayed_beat = self.beat - self.delay
            self._back(delayed_beat, self.delay_line.popleft())
        self.buffer.read()
        self.beat += 1

    def run(self, words):
        for word in words:
            self.step(word)
        return self

    def drain(self):
        self.buffer.read(count=1 << 30)
        if self.tracer:
            for tuser, tlast, data in self.buffer.output:
                self.tracer.write("stream", tuser, tlast, "%08x" % data)
        return self.buffer.output

    def status(self):
        return {
            "FRAMES_SENT": self.buffer.frames_sent,
            "FRAMES_DROPPED": self.buffer.frames_dropped,
            "MIDAMBLE_MISSES": self.sync.midamble_misses,
            "PILOT_CONTROL": self.nco.control & MASK32,
            "TIMING_STEP": self.timing.step_size & 0x3FFFF,
        }

    def next_control(self):
        if self.pending and self.pending[0] == self.beat:
            return self.pending[1] & MASK32
        return self.nco.control & MASK32

    def next_step(self):
        next_beat = self.beat - self.delay
        step_size = self.timing.step_size
        for effect, value in self.timing.pending:
            if effect <= next_beat:
                step_size = value
        return step_size & 0x3FFFF


def lost_words(counts):
    # Each gap is taken modulo 2^14, the width of the word sequence count, so a
    # gap of 16,384 words adds 0 and one of 18,000 adds 1,616. The sum stops at
    # 0xFFFF.
    lost = 0
    expected = None
    for count in counts:
        if expected is not None:
            lost = count_up(lost, (count - expected) & 0x3FFF)
        expected = (count + 1) & 0x3FFF
    return lost


def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser(description="Run the rxfe reference model on a test case.")
    parser.add_argument("--scenario", required=True,
                        help="folder under tests/cases, or a path to a case folder")
    parser.add_argument("--trace", help="write per-unit trace files to this folder")
    arguments = parser.parse_args()

    case = arguments.scenario
    if not os.path.isdir(case):
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        case = os.path.join(root, "tests", "cases", arguments.scenario)
    registers = {}
    for line in read_hex(os.path.join(case, "config.hex")):
        registers[line >> 32] = line & MASK32
    words = read_hex(os.path.join(case, "adc_words.hex"))
    print("model: %d ADC words from %s" % (len(words), case))

    tracer = Tracer(arguments.trace) if arguments.trace else None
    model = Rxfe(Config(registers), tracer)
    model.run(words)
    stream = model.drain()
    if tracer:
        tracer.close()
        print("model: traces written to %s" % arguments.trace)

    status = model.status()
    for name, value in status.items():
        print("model: %-16s 0x%08x" % (name, value))

    expected_path = os.path.join(case, "expected_stream.hex")
    if os.path.exists(expected_path):
        expected = read_hex(expected_path)
        actual = [(tuser << 33) | (tlast << 32) | data for tuser, tlast, data in stream]
        if actual != expected:
            print("model: stream differs from expected_stream.hex")
            return 1
        print("model: stream matches expected_stream.hex (%d words)" % len(actual))
    return 0


if __name__ == "__main__":
    sys.exit(main())
