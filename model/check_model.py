#!/usr/bin/env python3
# Reference model checks

import cmath
import math
import random
import sys
import time

import numpy

import xpic_model as xpic

CORNERS = (xpic.SAMPLE_MIN, xpic.SAMPLE_MAX)

# Bounds from the specification, before rounding to whole LSBs
LOADED_BOUND = 8 * 2048 * math.sqrt(2)
WEIGHTED_BOUND = LOADED_BOUND * (1 + 0.375)
OUTPUT_BOUND = LOADED_BOUND * (1 + math.sqrt(128) * 0.375) / 4
STAGE_BOUNDS = [("load", "loaded sample", LOADED_BOUND)]
STAGE_BOUNDS += [(f"forward stage {s}", f"forward stage {s}", LOADED_BOUND) for s in range(7)]
STAGE_BOUNDS += [("canceller", "Y_H, Y_V", WEIGHTED_BOUND)]
STAGE_BOUNDS += [(f"inverse stage {s}", f"inverse stage {s}", WEIGHTED_BOUND) for s in range(2)]
STAGE_BOUNDS += [(f"inverse stage {s}", f"inverse stage {s}", OUTPUT_BOUND) for s in range(2, 6)]
STAGE_BOUNDS += [("inverse stage 6", "inverse stage 6 (y)", OUTPUT_BOUND)]


class StageRecorder:

    def __init__(self):
        self.power = {}
        self.component = {}

    def __call__(self, name, polarization, real, imag):
        power = max(r * r + i * i for r, i in zip(real, imag))
        component = max(max(real), -min(real), max(imag), -min(imag))
        self.power[name] = max(self.power.get(name, 0), power)
        self.component[name] = max(self.component.get(name, 0), component)


def run_frame(model, channel, frame):
    model.overlap[channel] = [tuple(sample) for sample in frame[:xpic.BURST]]
    return model.process_burst(channel, frame[xpic.BURST:])


def complex_frame(frame):
    array = numpy.asarray(frame, dtype=float)
    return array[:, 0] + 1j * array[:, 1], array[:, 2] + 1j * array[:, 3]


def edge_weight(phase):
    real = xpic.round_half_away(xpic.DISC_RADIUS * math.cos(phase))
    imag = xpic.round_half_away(xpic.DISC_RADIUS * math.sin(phase))

    # Step inward until inside disc
    while not xpic.in_disc((real, imag)):
        if abs(real) >= abs(imag):
            real -= 1 if real > 0 else -1
        else:
            imag -= 1 if imag > 0 else -1
    return real, imag


def corner(value):
    return xpic.SAMPLE_MAX if value >= 0 else xpic.SAMPLE_MIN


def quantize(value):
    return xpic.sat12(int(round(value)))


def aligned_weights(spectrum, spectrum_other):
    # Turn the other polarization onto this one in every bin
    return [edge_weight(cmath.phase(a) - cmath.phase(b)) for a, b in zip(spectrum, spectrum_other)]


def set_weights(model, channel, weights_hv, weights_vh):
    model.weights_hv[channel] = list(weights_hv)
    model.weights_vh[channel] = list(weights_vh)


def corner_sequence(generator):
    # Start from a chirp on the corners, then climb to a flatter spectrum
    n = numpy.arange(xpic.POINTS)
    phase = math.pi * n * n / xpic.POINTS + math.pi / 4
    sequence = numpy.sign(numpy.cos(phase)) + 1j * numpy.sign(numpy.sin(phase))
    options = numpy.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j])
    best = numpy.abs(numpy.fft.fft(sequence)).sum()
    for attempt in range(4000):
        index = generator.randrange(xpic.POINTS)
        old = sequence[index]
        sequence[index] = options[generator.randrange(4)]
        score = numpy.abs(numpy.fft.fft(sequence)).sum()
        if score >= best:
            best = score
        else:
            sequence[index] = old
    return [(corner(value.real), corner(value.imag)) for value in sequence]


def peak_weights(spectrum, target, sample_phase):
    # Add every bin in phase at output sample target
    weights = []
    for k, value in enumerate(spectrum):
        turn = cmath.phase(value) + 2 * math.pi * k * target / xpic.POINTS
        weights.append(edge_weight(sample_phase - turn))
    return weights


def check_bounds():
    print("check 1: stage bounds at the range limits")
    generator = random.Random(11)
    recorder = StageRecorder()
    model = xpic.XpicModel()
    model.probe = recorder
    model.freeze = [True] * xpic.CHANNELS
    frames = 0

    # Run constant corners, weights aligned
    for h in [(i, q) for i in CORNERS for q in CORNERS]:
        for v in [(i, q) for i in CORNERS for q in CORNERS]:
            phase_hv = math.atan2(h[1], h[0]) - math.atan2(v[1], v[0])
            set_weights(model, 0, [edge_weight(phase_hv)] * xpic.POINTS, [edge_weight(-phase_hv)] * xpic.POINTS)
            run_frame(model, 0, [h + v] * xpic.POINTS)
            frames += 1
    print(f"  constant corners in both polarizations, aligned disc-edge weights: {frames} frames")

    # Run full-scale tones at one bin
    count = 0
    for k in (0, 1, 5, 17, 32, 63, 64, 100, 127):
        for shape in ("circle", "corner"):
            for offset in (0.0, 0.3, 1.9):
                frame = []
                for n in range(xpic.POINTS):
                    turn = 2 * math.pi * k * n / xpic.POINTS
                    if shape == "circle":
                        h = (quantize(2047 * math.cos(turn)), quantize(2047 * math.sin(turn)))
                        v = (quantize(2047 * math.cos(turn + offset)), quantize(2047 * math.sin(turn + offset)))
                    else:
                        h = (corner(math.cos(turn)), corner(math.sin(turn)))
                        v = (corner(math.cos(turn + offset)), corner(math.sin(turn + offset)))
                    frame.append(h + v)
                spectrum_h, spectrum_v = (numpy.fft.fft(x) for x in complex_frame(frame))
                set_weights(model, 0, aligned_weights(spectrum_h, spectrum_v), aligned_weights(spectrum_v, spectrum_h))
                run_frame(model, 0, frame)
                count += 1
    frames += count
    print(f"  full-scale tones, circle and corner shapes, aligned disc-edge weights: {count} frames")

    # Run chirp-like corners with peaking weights
    sequence = corner_sequence(generator)
    spectrum = numpy.fft.fft(numpy.array([complex(*value) for value in sequence]))
    print(f"  corner sequence sum of bin magnitudes {spectrum_flatness(spectrum):.3f} of the flat-spectrum limit")
    count = 0
    for target in (0, 31, 63, 64, 95, 127):
        for shift in (0, 37):
            h_sequence = sequence[shift:] + sequence[:shift]
            h_spectrum = spectrum * numpy.exp(2j * math.pi * numpy.arange(xpic.POINTS) * shift / xpic.POINTS)
            h_phase = math.atan2(h_sequence[target][1], h_sequence[target][0])
            v_phase = math.atan2(sequence[target][1], sequence[target][0])
            frame = [h + v for h, v in zip(h_sequence, sequence)]
            set_weights(model, 0, peak_weights(spectrum, target, h_phase), peak_weights(h_spectrum, target, v_phase))
            run_frame(model, 0, frame)
            count += 1
    frames += count
    print(f"  corner sequences with Zadoff-Chu-like weights peaking one output sample: {count} frames")

    # Run random full scale
    count = 0
    for trial in range(30):
        if trial % 2:
            frame = [tuple(generator.choice(CORNERS) for part in range(4)) for n in range(xpic.POINTS)]
        else:
            frame = [tuple(generator.randint(xpic.SAMPLE_MIN, xpic.SAMPLE_MAX) for part in range(4)) for n in range(xpic.POINTS)]
        if trial % 3 == 0:
            weights_hv = [edge_weight(generator.uniform(-math.pi, math.pi)) for k in range(xpic.POINTS)]
            weights_vh = [edge_weight(generator.uniform(-math.pi, math.pi)) for k in range(xpic.POINTS)]
        else:
            target = generator.randrange(xpic.POINTS)
            spectrum_h, spectrum_v = (numpy.fft.fft(x) for x in complex_frame(frame))
            weights_hv = peak_weights(spectrum_v, target, math.atan2(frame[target][1], frame[target][0]))
            weights_vh = peak_weights(spectrum_h, target, math.atan2(frame[target][3], frame[target][2]))
        set_weights(model, 0, weights_hv, weights_vh)
        run_frame(model, 0, frame)
        count += 1
    frames += count
    print(f"  random full-scale and random corner samples, random and peaking disc-edge weights: {count} frames")

    # Adapt at step 0 on full-scale corners
    model.reset()
    model.probe = recorder
    model.step = [0] * xpic.CHANNELS
    outside = 0
    for block in range(40):
        samples = [tuple(generator.choice(CORNERS) for part in range(4)) for n in range(xpic.BURST)]
        model.process_burst(1, samples)
        outside += sum(not xpic.in_disc(w) for w in model.weights_hv[1] + model.weights_vh[1])
    frames += 40
    print(f"  adaptation at step 0 on random corners: 40 blocks, {outside} weights outside the disc")

    # Compare with the bounds
    print(f"  {frames} frames in all")
    print(f"  {'point in the chain':24s} {'magnitude':>10s} {'component':>10s} {'bound':>8s}")
    failed = outside > 0
    for name, label, bound in STAGE_BOUNDS:
        magnitude = math.sqrt(recorder.power[name])
        component = recorder.component[name]
        verdict = "ok"
        if recorder.power[name] > bound * bound * (1 + 1e-12) or component > xpic.WORD_MAX:
            verdict = "FAIL"
            failed = True
        print(f"  {label:24s} {magnitude:10.1f} {component:10d} {bound:8.1f} {verdict}")
    return not failed


def spectrum_flatness(spectrum):
    energy = numpy.sum(numpy.abs(spectrum) ** 2)
    return numpy.abs(spectrum).sum() / math.sqrt(len(spectrum) * energy)


def random_sample(generator, level):
    if level is None:
        return tuple(generator.randint(xpic.SAMPLE_MIN, xpic.SAMPLE_MAX) for part in range(4))
    return tuple(quantize(generator.gauss(0.0, level)) for part in range(4))


def check_round_trip():
    print("check 2: round trip at zero weights")
    generator = random.Random(22)
    bursts = 200
    levels = [("uniform full scale", None), ("Gaussian -12 dBFS", 2048 * 10 ** (-12 / 20)),
              ("Gaussian -24 dBFS", 2048 * 10 ** (-24 / 20)), ("Gaussian -48 dBFS", 2048 * 10 ** (-48 / 20))]
    print(f"  {bursts} bursts per level, error = output sample - input sample, in output LSBs")
    print(f"  {'input level':24s} {'rms':>6s} {'peak':>6s} {'mean':>7s}")
    errors = []
    for label, level in levels:
        model = xpic.XpicModel()
        model.freeze = [True] * xpic.CHANNELS
        level_errors = []
        for burst in range(bursts):
            samples = [random_sample(generator, level) for n in range(xpic.BURST)]
            outputs = model.process_burst(0, samples)
            level_errors.extend(o - i for output, sample in zip(outputs, samples) for o, i in zip(output, sample))
        level_errors = numpy.array(level_errors, dtype=float)
        errors.append(level_errors)
        print(f"  {label:24s} {numpy.sqrt(numpy.mean(level_errors ** 2)):6.2f} {numpy.abs(level_errors).max():6.0f} "
              f"{level_errors.mean():7.3f}")
    errors = numpy.concatenate(errors)
    rms = numpy.sqrt(numpy.mean(errors ** 2))
    peak = numpy.abs(errors).max()
    print(f"  {'all levels':24s} {rms:6.2f} {peak:6.0f} {errors.mean():7.3f}")

    # Compare with float reference at disc-edge weights
    model = xpic.XpicModel()
    model.freeze = [True] * xpic.CHANNELS
    differences = []
    for burst in range(60):
        weights_hv = [edge_weight(generator.uniform(-math.pi, math.pi)) for k in range(xpic.POINTS)]
        weights_vh = [edge_weight(generator.uniform(-math.pi, math.pi)) for k in range(xpic.POINTS)]
        set_weights(model, 0, weights_hv, weights_vh)
        previous = model.overlap[0]
        samples = [random_sample(generator, 2048 * 10 ** (-18 / 20)) for n in range(xpic.BURST)]
        outputs = model.process_burst(0, samples)
        reference_h, reference_v = xpic.reference_burst(previous, samples, weights_hv, weights_vh)
        output_h, output_v = xpic.complex_samples(outputs)
        differences.append(numpy.concatenate([output_h - reference_h, output_v - reference_v]))
    differences = numpy.concatenate(differences)
    parts = numpy.concatenate([differences.real, differences.imag])
    reference_rms = numpy.sqrt(numpy.mean(parts ** 2))
    print(f"  against the float reference, disc-edge weights, -18 dBFS: rms {reference_rms:.2f}, "
          f"peak {numpy.abs(parts).max():.1f} LSB over 60 bursts")
    return rms < 1.5 and peak <= 7 and reference_rms < 1.6


def run_coupling(coupling, own_level, level, blocks):
    generator = random.Random(33)
    model = xpic.XpicModel()
    leak = []
    residual = []
    v_error = []
    v_power = []
    for block in range(blocks):
        v = [complex(generator.gauss(0.0, level), generator.gauss(0.0, level)) for n in range(xpic.BURST)]
        own = [complex(generator.gauss(0.0, own_level), generator.gauss(0.0, own_level)) for n in range(xpic.BURST)]
        h = [a + coupling * b for a, b in zip(own, v)]
        samples = [(quantize(a.real), quantize(a.imag), quantize(b.real), quantize(b.imag)) for a, b in zip(h, v)]
        outputs = model.process_burst(0, samples)
        input_h, input_v = xpic.complex_samples(samples)
        output_h, output_v = xpic.complex_samples(outputs)
        leak.append(numpy.sum(numpy.abs(coupling * numpy.array(v)) ** 2))
        residual.append(numpy.sum(numpy.abs(output_h - numpy.array(own)) ** 2))
        v_error.append(numpy.sum(numpy.abs(output_v - input_v) ** 2))
        v_power.append(numpy.sum(numpy.abs(input_v) ** 2))
    return model, leak, residual, v_error, v_power


def check_convergence():
    print("check 3: convergence to a known coupling at step 4")
    blocks = 64
    settled = 32
    level = 500.0
    print(f"  V is complex Gaussian, {level:.0f} LSB rms per part, H is its own signal plus the leak a V")
    print("  suppression = leak power / power of H output less own H, over 4 blocks from block N, in dB")
    print(f"  {'coupling a':12s} {'own H':>6s} {'N = 8':>7s} {'N = 16':>7s} {'N = 32':>7s} {'N = 60':>7s} "
          f"{'mean w_HV':>17s} {'rms w + a':>10s} {'V error':>8s}")
    passed = True
    cases = [(0.08 - 0.06j, 0.0, True), (0.35 + 0j, 0.0, True), (0.35j, 0.0, True), (0.08 - 0.06j, level, False)]
    for coupling, own_level, checked in cases:
        model, leak, residual, v_error, v_power = run_coupling(coupling, own_level, level, blocks)

        # Measure suppression after N blocks
        suppression = {}
        for n in (8, 16, settled, 60):
            suppression[n] = 10 * math.log10(sum(leak[n:n + 4]) / sum(residual[n:n + 4]))
        weights = xpic.complex_weights(model.weights_hv[0])
        mean = weights.mean()
        spread = numpy.sqrt(numpy.mean(numpy.abs(weights + coupling) ** 2))
        v_ratio = 10 * math.log10(sum(v_error[-4:]) / sum(v_power[-4:]))
        note = "" if checked else "  not checked"
        print(f"  {coupling:12.2f} {own_level:6.0f} {suppression[8]:7.1f} {suppression[16]:7.1f} "
              f"{suppression[settled]:7.1f} {suppression[60]:7.1f} {mean:17.4f} {spread:10.4f} {v_ratio:8.1f}{note}")
        if checked and (suppression[settled] < 20 or abs(mean + coupling) > 0.005 or spread > 0.005):
            passed = False
    print(f"  V error is the V output less the V input, re V power, at N = 60")
    print(f"  pass needs 20 dB at N = {settled} and w_HV within 0.005 of -a at the end, for H without a signal of its own")
    return passed


def check_keeps():
    print("check 4: freeze, zero bin and disc test keep the weights")
    generator = random.Random(44)
    passed = True

    # Hold frozen weights over coupled bursts
    model = xpic.XpicModel()
    start_hv = [edge_weight(generator.uniform(-math.pi, math.pi)) for k in range(xpic.POINTS)]
    start_vh = [edge_weight(generator.uniform(-math.pi, math.pi)) for k in range(xpic.POINTS)]
    start_hv = [(w[0] // 2, w[1] // 2) for w in start_hv]
    set_weights(model, 2, start_hv, start_vh)
    model.freeze[2] = True
    for burst in range(8):
        samples = [random_sample(generator, 400.0) for n in range(xpic.BURST)]
        model.process_burst(2, samples)
    frozen_kept = model.weights_hv[2] == start_hv and model.weights_vh[2] == start_vh
    model.freeze[2] = False
    model.process_burst(2, samples)
    moved = sum(a != b for a, b in zip(model.weights_hv[2] + model.weights_vh[2], start_hv + start_vh))
    print(f"  freeze: 8 bursts kept all 256 weights {'yes' if frozen_kept else 'NO'}, "
          f"one more burst after release moved {moved}")
    passed &= frozen_kept and moved > 0

    # Hold weights of bins where V is zero
    model = xpic.XpicModel()
    set_weights(model, 3, start_hv, start_vh)
    constant = (700, -300)
    model.overlap[3] = [(0, 0) + constant] * xpic.BURST
    samples = [random_sample(generator, 400.0)[:2] + constant for n in range(xpic.BURST)]
    spectrum = {}
    model.probe = lambda name, polarization, real, imag: spectrum.update({(name, polarization): list(zip(real, imag))})
    model.process_burst(3, samples)
    zero_bins = sum(value == (0, 0) for value in spectrum[("forward stage 6", xpic.VERTICAL)])
    kept = sum(model.weights_hv[3][k] == start_hv[k] for k in range(1, xpic.POINTS))
    print(f"  zero bin: constant V gives {zero_bins} bins with X_V = 0, {kept} of 127 w_HV kept, "
          f"bin 0 {'moved' if model.weights_hv[3][0] != start_hv[0] else 'KEPT'}")
    passed &= zero_bins == xpic.POINTS - 1 and kept == xpic.POINTS - 1 and model.weights_hv[3][0] != start_hv[0]

    # Reject an update that leaves the disc
    results = []
    for start in ((xpic.DISC_RADIUS, 0), (6000, 0)):
        model = xpic.XpicModel()
        set_weights(model, 4, [start] * xpic.POINTS, [(0, 0)] * xpic.POINTS)
        model.overlap[4] = [(-700, 300, 700, -300)] * xpic.BURST
        model.process_burst(4, [(-700, 300, 700, -300)] * xpic.BURST)
        results.append(model.weights_hv[4][0])
    print(f"  disc: H = -V at bin 0 pushes w_HV outward, from (12288, 0) it stays at {results[0]}, "
          f"from (6000, 0) it moves to {results[1]}")
    passed &= results[0] == (xpic.DISC_RADIUS, 0) and results[1][0] > 6000
    return passed


def main():
    started = time.time()
    checks = [check_bounds, check_round_trip, check_convergence, check_keeps]
    failures = 0
    for check in checks:
        try:
            passed = check()
        except OverflowError as error:
            print(f"  {error}")
            passed = False
        print(f"  {'pass' if passed else 'FAIL'} ({time.time() - started:.1f} s)")
        failures += not passed
    if failures:
        print(f"{failures} of {len(checks)} checks failed")
        return 1
    print(f"all {len(checks)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
