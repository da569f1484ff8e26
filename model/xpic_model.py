# Jalandhar-XPIC reference model

import math

import numpy

CHANNELS = 8
BURST = 64
POINTS = 128
STAGES = 7
LOAD_SHIFT = 3
WEIGHT_FRACTION = 15
DISC_RADIUS = 12288
STEP_RESET = 4
FORWARD_SCALING = (1, 1, 1, 1, 1, 1, 1)
INVERSE_SCALING = (1, 1, 0, 0, 0, 0, 0)
WORD_MIN = -32768
WORD_MAX = 32767
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047

HORIZONTAL = 0
VERTICAL = 1


def rc(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1)) - 1 + ((value >> bits) & 1)) >> bits


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    if value < 0:
        return -magnitude
    return magnitude


def sat12(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def bitrev7(n):
    return int(format(n, "07b")[::-1], 2)


def twiddle(j, inverse):
    angle = 2.0 * math.pi * j / POINTS
    real = round_half_away(32767.0 * math.cos(angle))
    imag = -round_half_away(32767.0 * math.sin(angle))
    if inverse:
        imag = -imag
    return real, imag


def build_plan(inverse):
    scaling = INVERSE_SCALING if inverse else FORWARD_SCALING
    plan = []
    for stage in range(STAGES):
        span = (POINTS // 2) >> stage
        butterflies = []
        for p in range(POINTS):
            if p & span:
                continue
            twiddle_real, twiddle_imag = twiddle((p % span) << stage, inverse)
            butterflies.append((p, p + span, twiddle_real, twiddle_imag))
        plan.append((scaling[stage], butterflies))
    return plan


FORWARD_PLAN = build_plan(False)
INVERSE_PLAN = build_plan(True)
BIN_POINT = [bitrev7(k) for k in range(POINTS)]


def check_words(name, real, imag):
    if min(real) < WORD_MIN or max(real) > WORD_MAX or min(imag) < WORD_MIN or max(imag) > WORD_MAX:
        raise OverflowError(f"{name} leaves 16 bits")


def transform(real, imag, inverse, polarization=HORIZONTAL, probe=None):
    plan = INVERSE_PLAN if inverse else FORWARD_PLAN
    prefix = "inverse" if inverse else "forward"

    for stage, (bits, butterflies) in enumerate(plan):
        sum_bias = (1 << (bits - 1)) - 1 if bits else 0
        product_bits = WEIGHT_FRACTION + bits
        product_bias = (1 << (product_bits - 1)) - 1

        # Pair points of one stage
        for p, q, twiddle_real, twiddle_imag in butterflies:
            a_real = real[p]
            a_imag = imag[p]
            b_real = real[q]
            b_imag = imag[q]
            sum_real = a_real + b_real
            sum_imag = a_imag + b_imag
            difference_real = a_real - b_real
            difference_imag = a_imag - b_imag
            product_real = difference_real * twiddle_real - difference_imag * twiddle_imag
            product_imag = difference_real * twiddle_imag + difference_imag * twiddle_real
            if bits:
                real[p] = (sum_real + sum_bias + ((sum_real >> bits) & 1)) >> bits
                imag[p] = (sum_imag + sum_bias + ((sum_imag >> bits) & 1)) >> bits
            else:
                real[p] = sum_real
                imag[p] = sum_imag
            real[q] = (product_real + product_bias + ((product_real >> product_bits) & 1)) >> product_bits
            imag[q] = (product_imag + product_bias + ((product_imag >> product_bits) & 1)) >> product_bits

        name = f"{prefix} stage {stage}"
        check_words(name, real, imag)
        if probe:
            probe(name, polarization, real, imag)


def cancel(x, x_other, weight):
    product_real = weight[0] * x_other[0] - weight[1] * x_other[1]
    product_imag = weight[0] * x_other[1] + weight[1] * x_other[0]
    return x[0] + rc(product_real, WEIGHT_FRACTION), x[1] + rc(product_imag, WEIGHT_FRACTION)


def in_disc(weight):
    return weight[0] * weight[0] + weight[1] * weight[1] <= DISC_RADIUS * DISC_RADIUS


def update(weight, y, x_other, step):
    power = x_other[0] * x_other[0] + x_other[1] * x_other[1]
    if power == 0:
        return weight
    exponent = power.bit_length() - 1

    # Correlate output with other input
    gradient_real = y[0] * x_other[0] + y[1] * x_other[1]
    gradient_imag = y[1] * x_other[0] - y[0] * x_other[1]

    # Normalize by power estimate
    shift = max(exponent + step - WEIGHT_FRACTION, 0)
    if shift:
        delta_real = (gradient_real + (1 << (shift - 1))) >> shift
        delta_imag = (gradient_imag + (1 << (shift - 1))) >> shift
    else:
        delta_real = gradient_real
        delta_imag = gradient_imag

    # Keep weight inside disc
    candidate = (weight[0] - delta_real, weight[1] - delta_imag)
    if in_disc(candidate):
        return candidate
    return weight


def pack16(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def pack_sample(sample):
    word = 0
    for value in sample:
        word = (word << 12) | (value & 0xFFF)
    return word


class XpicModel:

    def __init__(self):
        self.probe = None
        self.reset()

    def reset(self):
        self.overlap = [[(0, 0, 0, 0)] * BURST for channel in range(CHANNELS)]
        self.weights_hv = [[(0, 0)] * POINTS for channel in range(CHANNELS)]
        self.weights_vh = [[(0, 0)] * POINTS for channel in range(CHANNELS)]
        self.step = [STEP_RESET] * CHANNELS
        self.freeze = [False] * CHANNELS

    def weight_window(self, channel):
        words = []
        for k in range(POINTS):
            words.append(pack16(*self.weights_hv[channel][k]))
            words.append(pack16(*self.weights_vh[channel][k]))
        return words

    def discard_burst(self, channel, samples):
        for n, sample in enumerate(samples[:BURST]):
            self.overlap[channel][n] = tuple(sample)

    def process_burst(self, channel, samples):
        samples = [tuple(sample) for sample in samples]
        if len(samples) != BURST:
            raise ValueError("a burst has 64 samples")
        for sample in samples:
            if min(sample) < SAMPLE_MIN or max(sample) > SAMPLE_MAX:
                raise ValueError("sample leaves 12 bits")
        probe = self.probe

        # Load frame, old burst first
        frame = self.overlap[channel] + samples
        self.overlap[channel] = samples
        h_real = [sample[0] << LOAD_SHIFT for sample in frame]
        h_imag = [sample[1] << LOAD_SHIFT for sample in frame]
        v_real = [sample[2] << LOAD_SHIFT for sample in frame]
        v_imag = [sample[3] << LOAD_SHIFT for sample in frame]
        if probe:
            probe("load", HORIZONTAL, h_real, h_imag)
            probe("load", VERTICAL, v_real, v_imag)

        # Transform forward
        transform(h_real, h_imag, False, HORIZONTAL, probe)
        transform(v_real, v_imag, False, VERTICAL, probe)

        # Cancel and update per bin
        step = self.step[channel]
        freeze = self.freeze[channel]
        weights_hv = self.weights_hv[channel]
        weights_vh = self.weights_vh[channel]
        y_h_real = [0] * POINTS
        y_h_imag = [0] * POINTS
        y_v_real = [0] * POINTS
        y_v_imag = [0] * POINTS
        for k in range(POINTS):
            p = BIN_POINT[k]
            x_h = (h_real[p], h_imag[p])
            x_v = (v_real[p], v_imag[p])
            y_h = cancel(x_h, x_v, weights_hv[k])
            y_v = cancel(x_v, x_h, weights_vh[k])
            y_h_real[k], y_h_imag[k] = y_h
            y_v_real[k], y_v_imag[k] = y_v
            if not freeze:
                weights_hv[k] = update(weights_hv[k], y_h, x_v, step)
                weights_vh[k] = update(weights_vh[k], y_v, x_h, step)
        check_words("canceller", y_h_real, y_h_imag)
        check_words("canceller", y_v_real, y_v_imag)
        if probe:
            probe("canceller", HORIZONTAL, y_h_real, y_h_imag)
            probe("canceller", VERTICAL, y_v_real, y_v_imag)

        # Transform back
        transform(y_h_real, y_h_imag, True, HORIZONTAL, probe)
        transform(y_v_real, y_v_imag, True, VERTICAL, probe)

        # Round and send second half
        outputs = []
        for n in range(BURST, POINTS):
            p = BIN_POINT[n]
            outputs.append((sat12(rc(y_h_real[p], 1)), sat12(rc(y_h_imag[p], 1)),
                            sat12(rc(y_v_real[p], 1)), sat12(rc(y_v_imag[p], 1))))
        return outputs


def complex_samples(samples):
    array = numpy.asarray(samples, dtype=float).reshape(-1, 4)
    return array[:, 0] + 1j * array[:, 1], array[:, 2] + 1j * array[:, 3]


def complex_weights(weights):
    array = numpy.asarray(weights, dtype=float).reshape(-1, 2)
    return (array[:, 0] + 1j * array[:, 1]) / (1 << WEIGHT_FRACTION)


def reference_burst(previous, samples, weights_hv, weights_vh):
    old_h, old_v = complex_samples(previous)
    new_h, new_v = complex_samples(samples)
    spectrum_h = numpy.fft.fft(numpy.concatenate([old_h, new_h]))
    spectrum_v = numpy.fft.fft(numpy.concatenate([old_v, new_v]))
    output_h = numpy.fft.ifft(spectrum_h + complex_weights(weights_hv) * spectrum_v)
    output_v = numpy.fft.ifft(spectrum_v + complex_weights(weights_vh) * spectrum_h)
    return output_h[BURST:], output_v[BURST:]
