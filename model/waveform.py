# rxfe test signal generator

import math

import numpy

SAMPLE_RATE = 1.8e9
SAMPLES_PER_SYMBOL = 3.0
ROLL_OFF = 0.2
PULSE_SPAN = 10
FRAME_LENGTH = 2048
MIDAMBLE_START = 1008
MIDAMBLE = 0x1B9E4C27D8A365F0


def midamble_bits():
    return [((MIDAMBLE >> (2 * k + 1)) & 1, (MIDAMBLE >> (2 * k)) & 1) for k in range(32)]


def root_raised_cosine(t, roll_off=ROLL_OFF):
    t = numpy.asarray(t, dtype=float)
    result = numpy.empty_like(t)
    beta = roll_off
    centre = numpy.abs(t) < 1e-9
    edge = numpy.abs(numpy.abs(t) - 1.0 / (4.0 * beta)) < 1e-9
    normal = ~(centre | edge)
    tn = t[normal]
    numerator = numpy.sin(math.pi * tn * (1 - beta)) + 4 * beta * tn * numpy.cos(math.pi * tn * (1 + beta))
    denominator = math.pi * tn * (1 - (4 * beta * tn) ** 2)
    result[normal] = numerator / denominator
    result[centre] = 1 - beta + 4 * beta / math.pi
    result[edge] = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                         + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    return result


class TestSignal:

    def __init__(self, words, seed=1, frame_offset=300, timing_offset=0.37, clock_ppm=0.0,
                 snr_db=20.0, signal_rms=28.0, pilot_amplitude=9.0, pilot_freq=0x55555555,
                 frequency_offset=0.0, linewidth=0.0, phase_step=0.0, step_sample=None,
                 initial_phase=None, data_rotation=0, corrupt_frames=(), corrupt_symbols=16,
                 roll_off=ROLL_OFF, signal_peak=None, noise_rms=None, alternating=False):
        random = numpy.random.RandomState(seed)
        samples = 2 * words
        self.words_count = words
        self.frame_offset = frame_offset
        self.timing_offset = timing_offset
        self.period = SAMPLES_PER_SYMBOL * (1.0 + clock_ppm * 1e-6)

        # draw symbols and frames
        symbol_count = int(samples / self.period) + 2 * PULSE_SPAN + 2
        frame_count = (symbol_count - frame_offset) // FRAME_LENGTH + 1
        total = frame_offset + frame_count * FRAME_LENGTH
        bits = random.randint(0, 2, size=(total, 2))
        midamble = numpy.array(midamble_bits())
        self.frames = []
        for frame in range(frame_count):
            start = frame_offset + frame * FRAME_LENGTH
            bits[start + MIDAMBLE_START:start + MIDAMBLE_START + 32] = midamble

            # Invert the first midamble symbols of a corrupted frame. Each inverted symbol matches only
            # the midamble rotated by 180 degrees, so 16 of them leave a metric of 16.
            if frame in corrupt_frames:
                first = start + MIDAMBLE_START
                bits[first:first + corrupt_symbols] ^= 1
            self.frames.append(bits[start:start + FRAME_LENGTH].copy())

        # Replace every symbol, midamble included, with one that alternates between (1 + j) and -(1 + j).
        # This timing preamble leaves the Gardner detector no data-dependent jitter. The draw above
        # still runs, so the noise does not change.
        if alternating:
            bits[:] = (numpy.arange(total) % 2)[:, None]
            self.frames = [bits[start:start + FRAME_LENGTH].copy()
                           for start in range(frame_offset, total, FRAME_LENGTH)]
        self.bits = bits
        symbols = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / math.sqrt(2)

        # rotate the data against the pilot
        self.data_rotation = data_rotation % 4
        if self.data_rotation:
            symbols = symbols * (1, 1j, -1, -1j)[self.data_rotation]

        # shape with the RRC pulse
        waveform = numpy.zeros(samples, dtype=complex)
        times = timing_offset + numpy.arange(total) * self.period
        span = int(PULSE_SPAN * SAMPLES_PER_SYMBOL) + 2
        for offset in range(-span, span + 1):
            index = numpy.floor(times).astype(int) + offset
            keep = (index >= 0) & (index < samples)
            pulse = root_raised_cosine((index[keep] - times[keep]) / self.period, roll_off)
            numpy.add.at(waveform, index[keep], symbols[keep] * pulse)

        # scale to the rms or to the peak magnitude
        if signal_peak is None:
            power = numpy.mean(numpy.abs(waveform[samples // 4:]) ** 2)
            waveform *= signal_rms / math.sqrt(power)
        else:
            waveform *= signal_peak / numpy.max(numpy.abs(waveform))

        # build the common laser phase
        n = numpy.arange(samples)
        if initial_phase is None:
            initial_phase = random.uniform(0, 2 * math.pi)
        phase = initial_phase + 2 * math.pi * frequency_offset / SAMPLE_RATE * n
        if linewidth > 0:
            sigma = math.sqrt(2 * math.pi * linewidth / SAMPLE_RATE)
            phase = phase + numpy.cumsum(random.normal(0.0, sigma, samples))
        if step_sample is not None:
            phase = phase + numpy.where(n >= step_sample, math.radians(phase_step), 0.0)
        self.phase = phase
        self.step_sample = step_sample

        # add the pilot tone and noise
        pilot_turns = ((n.astype(numpy.uint64) * numpy.uint64(pilot_freq)) & numpy.uint64(0xFFFFFFFF))
        pilot_phase = 2 * math.pi * pilot_turns.astype(float) / 2.0 ** 32
        received = waveform * numpy.exp(1j * phase) + pilot_amplitude * numpy.exp(1j * (pilot_phase + phase))
        if noise_rms is None:
            noise_rms = math.sqrt(signal_rms ** 2 * SAMPLES_PER_SYMBOL / 10 ** (snr_db / 10.0) / 2)
        noise = random.normal(0.0, noise_rms, (samples, 2))
        received = received + noise[:, 0] + 1j * noise[:, 1]

        # quantize and pack
        in_phase = numpy.clip(numpy.round(received.real), -128, 127).astype(int)
        quadrature = numpy.clip(numpy.round(received.imag), -128, 127).astype(int)
        self.clipped = int(numpy.sum(numpy.abs(received.real) > 127.5) + numpy.sum(numpy.abs(received.imag) > 127.5))
        in_phase &= 0xFF
        quadrature &= 0xFF
        self.words = [int(in_phase[2 * b] | (quadrature[2 * b] << 8) | (in_phase[2 * b + 1] << 16)
                          | (quadrature[2 * b + 1] << 24)) for b in range(words)]

    def frame_decisions(self, frame, rotation=0):
        result = []
        for d_i, d_q in self.frames[frame]:
            for _ in range(rotation):
                d_i, d_q = 1 - d_q, d_i
            result.append((int(d_i), int(d_q)))
        return result
