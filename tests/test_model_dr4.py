# Notch zero magnitude and depth (DR-4)

import math
import os
import sys
from pathlib import Path

# pin the BLAS pool before numpy starts it
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import fixed_point  # noqa: E402
from model.gladstone_icu_model import NotchCascade  # noqa: E402

# The rotator rounds to 2^-11 (at most 0.71 LSB from the CORDIC point), the CORDIC point lies within 0.4 LSB
# of the exact one, and the magnitude pull moves a point that rounded outside the circle back by under 0.4 LSB.
ZERO_ERROR_LSB = 1.5
SMALLEST_MAGNITUDE = 1 - 2.0 ** -11
NOISE_SAMPLES = 200_000


def depth_bound(k):
    """Smallest attenuation in dB at the entry centre for a zero error of ZERO_ERROR_LSB.

    With d = exp(j theta) - z and e = 2^-k, |H| = |d| / |d + e z| and
    |d + e z|^2 >= (1 - e) |d|^2 + e^2 |z|^2, because Re(d conj(z)) >= -|d|^2 / 2 when |z| <= 1.
    """
    e = 2.0 ** -k
    ratio = e * SMALLEST_MAGNITUDE / (ZERO_ERROR_LSB * 2.0 ** -11)
    return 10 * math.log10((1 - e) + ratio * ratio)


def zeros(mode8k):
    fixed_point._zero_cache.clear()
    angles = np.array([fixed_point.angle_word(entry, mode8k) for entry in range(4096)])
    parts = np.array([fixed_point.entry_zero(entry, mode8k) for entry in range(4096)])
    return angles, parts


def test_zero_magnitude_and_range():
    print("every entry, both modes: |z|^2 < 2^22, parts in [-2047, 2047], |z| >= 1 - 2^-11, "
          f"error to the exact point <= {ZERO_ERROR_LSB} LSB")
    for mode8k in (0, 1):
        angles, parts = zeros(mode8k)
        real = parts[:, 0]
        imag = parts[:, 1]
        squared = real * real + imag * imag
        assert squared.max() < 1 << 22, (mode8k, int(np.argmax(squared)))
        assert real.min() >= -2047 and real.max() <= 2047 and imag.min() >= -2047 and imag.max() <= 2047
        assert np.sqrt(squared.min()) / 2048 >= SMALLEST_MAGNITUDE
        theta = 2 * np.pi * angles / 65536
        error = np.hypot(2048 * np.cos(theta) - real, 2048 * np.sin(theta) - imag)
        print(f"  mode {'8K' if mode8k else '4K'}: largest |z|^2 - 2^22 = {int(squared.max()) - (1 << 22)}, "
              f"largest zero error {error.max():.3f} LSB (entry {int(np.argmax(error))})")
        assert error.max() <= ZERO_ERROR_LSB


def test_depth_at_entry_centre():
    print("every entry, both modes, k = 2..12: depth at the exact entry angle >= bound(k)")
    for mode8k in (0, 1):
        angles, parts = zeros(mode8k)
        zero = (parts[:, 0] + 1j * parts[:, 1]) / 2048
        delay = np.exp(-2j * np.pi * angles / 65536)
        for k in range(2, 13):
            pole = (1 - 2.0 ** -k) * zero
            response = np.abs((1 - zero * delay) / (1 - pole * delay))
            depth = -20 * np.log10(np.maximum(response, 1e-300))
            worst = int(np.argmin(depth))
            print(f"  mode {'8K' if mode8k else '4K'} k {k:2d}: smallest depth {depth[worst]:6.2f} dB "
                  f"(entry {worst}), bound {depth_bound(k):6.2f} dB")
            assert depth[worst] >= depth_bound(k), (mode8k, k, worst)


# Notch depth at the centre of the entry (interface document, Notch): the stated figure for each k and the
# smallest tone amplitude for which it holds at every entry of both modes (scripts/notch_depth.py)
DEPTH_FIGURES = {2: 32.0, 3: 32.0, 4: 32.0, 5: 32.0, 6: 26.9, 7: 21.1, 8: 15.5, 9: 10.3, 10: 6.1, 11: 3.1, 12: 1.5}
DEPTH_AMPLITUDE = 450
DEPTH_WINDOW = 4096
# entries of least depth at 450 LSB and above, and the entry that sets the amplitude at k = 12
LEAST_DEPTH_ENTRIES = [(k, 0, 501) for k in range(3, 13)] + [(2, 1, 600), (12, 0, 0)]


def tone_depth(entry, mode8k, k, amplitude):
    """Depth in dB of one section at its entry's centre after six time constants, over DEPTH_WINDOW samples."""
    fixed_point._zero_cache.clear()
    zr, zi = fixed_point.entry_zero(entry, mode8k)
    angle = fixed_point.angle_word(entry, mode8k)
    cascade = NotchCascade(1)
    cascade.write_shadow(0, 0, 0, 1, zr, zi, k)
    cascade.process(0, 0, 0, True, True, 0, 1)
    samples = 6 * (1 << k) + DEPTH_WINDOW
    power_in = 0
    power_out = 0
    for n in range(samples):
        phase = 2 * math.pi * ((angle * n) % 65536) / 65536
        x_re = round(amplitude * math.cos(phase))
        x_im = round(amplitude * math.sin(phase))
        out_re, out_im, _mask = cascade.process(0, x_re, x_im, False, False, 0, 1)
        if n >= samples - DEPTH_WINDOW:
            power_in += x_re * x_re + x_im * x_im
            power_out += out_re * out_re + out_im * out_im
    return 99.0 if power_out == 0 else 10 * math.log10(power_in / power_out)


def test_depth_of_tones_at_entry_centre():
    print(f"entries of least depth: a tone of {DEPTH_AMPLITUDE} and of 16000 LSB loses at least the stated depth")
    short = []
    for k, mode8k, entry in LEAST_DEPTH_ENTRIES:
        for amplitude in (DEPTH_AMPLITUDE, 16000):
            depth = tone_depth(entry, mode8k, k, amplitude)
            print(f"  k {k:2d} {'8K' if mode8k else '4K'} entry {entry:4d} A {amplitude:5d}: {depth:6.2f} dB, "
                  f"stated {DEPTH_FIGURES[k]} dB", flush=True)
            if depth < DEPTH_FIGURES[k]:
                short.append((k, mode8k, entry, amplitude, round(depth, 2)))
    assert not short, short


def test_full_scale_noise_bounded():
    print(f"notches at 4K entries 1024 and 3781, k = 12, {NOISE_SAMPLES} samples of full-scale noise: no growth")
    fixed_point._zero_cache.clear()
    cascade = NotchCascade(2)
    for section, entry in enumerate((1024, 3781)):
        zr, zi = fixed_point.entry_zero(entry, 0)
        cascade.write_shadow(0, section, 0, 1, zr, zi, 12)
    cascade.process(0, 0, 0, True, True, 0, 1)

    generator = np.random.default_rng(4)
    noise = generator.integers(-32768, 32768, size=(NOISE_SAMPLES, 2)).tolist()
    output = np.empty((NOISE_SAMPLES, 2))
    states = cascade.states[0]
    largest_state = 0
    for n, (re, im) in enumerate(noise):
        out_re, out_im, _mask = cascade.process(0, re, im, False, False, 0, 1)
        output[n] = out_re, out_im
        if n % 64 == 0:
            largest_state = max(largest_state, max(abs(states[1].gr), abs(states[1].gi)))

    blocks = np.sqrt((output.reshape(4, -1, 2) ** 2).sum(axis=2).mean(axis=1))
    input_rms = math.sqrt(2 * (65536 ** 2 / 12))
    saturated = (np.abs(output) >= 32767).reshape(4, -1).mean(axis=1)
    print(f"  output rms by quarter {np.round(blocks).astype(int).tolist()}, input rms {input_rms:.0f}")
    print(f"  saturated output parts by quarter {[f'{value:.1e}' for value in saturated]}, "
          f"largest loop product {largest_state}")
    assert blocks.max() <= 1.05 * blocks.min()
    assert blocks.max() <= 1.1 * input_rms
    assert saturated.max() <= 2 * saturated.min() + 1e-3

    # zero input: every zero lies strictly inside the unit circle, so the output falls to zero and stays there
    tail = []
    for _ in range(40_000):
        out_re, out_im, _mask = cascade.process(0, 0, 0, False, False, 0, 1)
        tail.append(max(abs(out_re), abs(out_im)))
    last = max((n for n, value in enumerate(tail) if value), default=-1)
    print(f"  zero input: last nonzero output part at zero sample {last} of {len(tail)}")
    assert last < len(tail) - 4096, last

if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
    print("all DR-4 checks passed")
