#!/usr/bin/env python3
"""Notch depth at the centre of every entry of both modes, by the model's arithmetic."""

import argparse
import json
import os
import sys
from multiprocessing import Pool
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import fixed_point  # noqa: E402
from model.gladstone_icu_model import NotchCascade  # noqa: E402

# Each lane is one section on a tone at its entry's angle, from zero products. The depth is the input power over
# the output power in the last WINDOW samples, after SETTLE_CONSTANTS time constants of 2^k samples.
SETTLE_CONSTANTS = 6
WINDOW = 4096
AMPLITUDES = (50, 100, 200, 500, 1000, 2000, 4000, 8000, 16000)
SILENT_DB = 99.0


def entry_table():
    """Angle words and zero parts of entries 0..4095 of the 4K mode, then of the 8K mode."""
    angles, real, imag, names = [], [], [], []
    for mode8k in (0, 1):
        for entry in range(4096):
            angles.append(fixed_point.angle_word(entry, mode8k))
            zr, zi = fixed_point.entry_zero(entry, mode8k)
            real.append(zr)
            imag.append(zi)
            names.append(("8K" if mode8k else "4K", entry))
    return np.array(angles), np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64), names


def tone(amplitude, angle, n):
    """Tone parts at sample n: integers nearest A cos(theta n) and A sin(theta n) (ties to even)."""
    phase = 2 * np.pi * ((angle.astype(np.int64) * n) % 65536) / 65536
    return np.rint(amplitude * np.cos(phase)).astype(np.int64), np.rint(amplitude * np.sin(phase)).astype(np.int64)


def trunc0(value, shift):
    return np.where(value >= 0, value >> shift, -((-value) >> shift))


def run_lanes(zr, zi, k, amplitude, angle, samples, window):
    """One section per lane; returns the input and output power summed over the last `window` samples."""
    f_re = np.zeros_like(zr)
    f_im = np.zeros_like(zr)
    g_re = np.zeros_like(zr)
    g_im = np.zeros_like(zr)
    power_in = np.zeros(zr.shape, dtype=np.float64)
    power_out = np.zeros(zr.shape, dtype=np.float64)
    outputs = []
    for n in range(samples):
        x_re, x_im = tone(amplitude, angle, n)
        y_re = np.clip(16 * x_re - f_re + g_re, -524288, 524287)
        y_im = np.clip(16 * x_im - f_im + g_im, -524288, 524287)
        out_re = np.clip(rne16(y_re), -32768, 32767)
        out_im = np.clip(rne16(y_im), -32768, 32767)
        if n >= samples - window:
            power_in += (x_re * x_re + x_im * x_im).astype(np.float64)
            power_out += (out_re * out_re + out_im * out_im).astype(np.float64)
        if samples <= 64:
            outputs.append((out_re.copy(), out_im.copy()))
        f_re = trunc0(zr * x_re - zi * x_im, 7)
        f_im = trunc0(zr * x_im + zi * x_re, 7)
        p_re = zr * y_re - zi * y_im
        p_im = zr * y_im + zi * y_re
        g_re = trunc0(p_re - trunc0(p_re, k), 11)
        g_im = trunc0(p_im - trunc0(p_im, k), 11)
    return power_in, power_out, outputs


def rne16(value):
    quotient = value >> 4
    rest = value & 15
    return quotient + ((rest > 8) | ((rest == 8) & (quotient & 1 == 1)))


def check_against_model():
    """The lanes equal NotchCascade bit for bit on a few entries, k and amplitudes."""
    angles, real, imag, names = entry_table()
    for index in (0, 1024, 1525, 3781, 4096 + 77, 4096 + 2047):
        mode8k = 1 if index >= 4096 else 0
        for k, amplitude in ((2, 16000), (7, 1000), (12, 200)):
            cascade = NotchCascade(1)
            cascade.write_shadow(0, 0, 0, 1, int(real[index]), int(imag[index]), k)
            cascade.process(0, 0, 0, True, True, 0, 1)
            lane = slice(index, index + 1)
            _pin, _pout, outputs = run_lanes(real[lane], imag[lane], k, amplitude, angles[lane], 64, 1)
            for n in range(64):
                x_re, x_im = tone(amplitude, angles[lane], n)
                out_re, out_im, _mask = cascade.process(0, int(x_re[0]), int(x_im[0]), False, False, 0, 1)
                got = (int(outputs[n][0][0]), int(outputs[n][1][0]))
                if got != (out_re, out_im):
                    raise SystemExit(f"lanes differ from the model: {names[index]} k {k} A {amplitude} sample {n}: "
                                     f"{got} against {(out_re, out_im)} ({'8K' if mode8k else '4K'})")


def sweep(job):
    k, amplitude = job
    angles, real, imag, _names = entry_table()
    samples = SETTLE_CONSTANTS * (1 << k) + WINDOW
    power_in, power_out, _ = run_lanes(real, imag, k, amplitude, angles, samples, WINDOW)
    with np.errstate(divide="ignore"):
        depth = np.where(power_out > 0, 10 * np.log10(power_in / np.maximum(power_out, 1e-300)), SILENT_DB)
    return k, amplitude, depth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--amplitudes", default=",".join(str(a) for a in AMPLITUDES))
    parser.add_argument("--k", default="2-12")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--json")
    args = parser.parse_args()
    amplitudes = [int(a) for a in args.amplitudes.split(",")]
    first, _, last = args.k.partition("-")
    ks = list(range(int(first), int(last or first) + 1))

    check_against_model()
    print(f"lanes equal the model on 6 entries at 3 (k, A) pairs, 64 samples each", flush=True)
    _angles, _real, _imag, names = entry_table()
    jobs = [(k, a) for k in reversed(ks) for a in amplitudes]
    results = {}
    with Pool(args.processes) as pool:
        for k, amplitude, depth in pool.imap_unordered(sweep, jobs):
            results[(k, amplitude)] = depth
            worst = int(np.argmin(depth))
            print(f"k {k:2d} A {amplitude:5d}: smallest depth {depth[worst]:6.2f} dB at {names[worst][0]} entry "
                  f"{names[worst][1]}, entries below it + 0.5 dB: {int((depth < depth[worst] + 0.5).sum())}",
                  flush=True)

    print("\nsmallest depth over every entry of both modes and every amplitude from A up (dB, entry):")
    summary = {}
    print("  k  " + "".join(f"{a:>22d}" for a in amplitudes))
    for k in ks:
        row = []
        for i, a in enumerate(amplitudes):
            stacked = np.stack([results[(k, b)] for b in amplitudes[i:]])
            least = stacked.min(axis=0)
            worst = int(np.argmin(least))
            row.append((float(least[worst]), names[worst]))
            summary[f"{k}:{a}"] = {"depth_db": round(float(least[worst]), 3), "mode": names[worst][0],
                                   "entry": names[worst][1]}
        print(f" {k:2d}  " + "".join(f"{d:8.2f} {m} {e:4d}     " for d, (m, e) in row))
    if args.json:
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()
