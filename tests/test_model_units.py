# Model unit checks

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import fixed_point  # noqa: E402
from model.fixed_point import angle_word, pack, rne, sat, trunc0, unpack  # noqa: E402
from model.gladstone_icu_model import NotchCascade  # noqa: E402


def test_pack_round_trip():
    print("pack(unpack(c), 0) == c for every code, and codes order like their values")
    previous = -1
    for code in range(4096):
        value = unpack(code)
        assert pack(value, 0) == code, code
        assert value > previous, code
        previous = value


def test_pack_known_values():
    print("pack of known values, ties to even mantissa")
    cases = [
        ((0, 0), 0), ((0, 5), 0), ((1, 0), 1), ((127, 0), 127), ((128, 0), 128),
        ((255, 0), 255), ((256, 0), 256), ((257, 0), 256), ((259, 0), 258), ((258, 0), 257),
        ((511, 0), 384), ((1 << 23, 0), 2176), (((1 << 32) - 1, 7), 2432), ((96, 1), 48),
        ((97, 1), 48), ((99, 1), 50), ((1 << 31, 7), 2304),
    ]
    for (value, shift), code in cases:
        assert pack(value, shift) == code, (value, shift, pack(value, shift), code)


def test_pack_nearest():
    print("pack(W, a) is the code nearest to W / 2^a for random W")
    generator = random.Random(7)
    for _ in range(20000):
        shift = generator.randrange(0, 9)
        value = generator.randrange(1, 1 << generator.randrange(1, 36))
        code = pack(value, shift)
        target = value / 2 ** shift
        error = abs(unpack(code) - target)
        for neighbour in (code - 1, code + 1):
            if 0 <= neighbour < 4096:
                assert error <= abs(unpack(neighbour) - target) + 1e-9, (value, shift, code)


def test_rounding_helpers():
    print("rne, trunc0 and sat on edge values")
    assert [rne(v, 2) for v in (-6, -5, -3, -2, 2, 3, 5, 6, 7)] == [-2, -1, -1, 0, 0, 1, 1, 2, 2]
    assert [trunc0(v, 3) for v in (-17, -8, -7, 7, 8, 17)] == [-2, -1, 0, 0, 1, 2]
    assert sat(600000, 20) == 524287 and sat(-600000, 20) == -524288 and sat(5, 20) == 5


def test_rotator_table_and_angles():
    print("rotator table, angle words and zeros at known angles")
    table = tuple(round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16))
    assert table == fixed_point.ANGLE_TABLE
    assert angle_word(2048, 0) == 0 and angle_word(2049, 0) == 16 and angle_word(0, 0) == 0x8000
    assert angle_word(2048, 1) == 4 and angle_word(2047, 1) == 0xFFF4
    known = {
        (2048, 0): (2047, 0), (1024, 0): (0, -2047), (3072, 0): (0, 2047), (0, 0): (-2047, 0),
        (2560, 0): (1448, 1448), (1536, 0): (1448, -1448),
    }
    for (entry, mode8k), zero in known.items():
        assert fixed_point.entry_zero(entry, mode8k) == zero, (entry, mode8k, fixed_point.entry_zero(entry, mode8k))


class SpecSection:
    """Straight transcription of the section steps, for one channel."""

    def __init__(self):
        self.bank = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.active = 0
        self.keep = 0
        self.formed = False
        self.f = (0, 0)
        self.g = (0, 0)
        self.acc = 0
        self.below = 0

    def step(self, x, symbol_start, swap, level, off):
        enable_in_use = self.bank[self.active][0]
        f = self.f if self.formed else (0, 0)
        g = self.g if self.formed else (0, 0)
        y = tuple(sat(16 * x[p] - f[p] + g[p], 20) for p in range(2))
        out = tuple(sat(rne(y[p], 4), 16) for p in range(2))
        removed = min((abs(f[0] - g[0]) + abs(f[1] - g[1])) >> 4, 65535) if enable_in_use else 0
        released = False
        if swap:
            if not self.keep:
                self.active ^= 1
                self.below = 0
        elif symbol_start and enable_in_use:
            if self.acc < level * 256:
                self.below = min(self.below + 1, 7)
            else:
                self.below = 0
            if self.below >= max(off, 1):
                enable, zr, zi, k = self.bank[self.active]
                self.bank[self.active] = (0, zr, zi, k)
                released = True
        self.acc = removed if symbol_start else min(self.acc + removed, 2 ** 32 - 1)
        enable, zr, zi, k = self.bank[self.active]
        self.formed = bool(enable)
        if enable:
            self.f = (trunc0(zr * x[0] - zi * x[1], 7), trunc0(zr * x[1] + zi * x[0], 7))
            product = (zr * y[0] - zi * y[1], zr * y[1] + zi * y[0])
            self.g = tuple(trunc0(product[p] - trunc0(product[p], k), 11) for p in range(2))
        return out, released


def test_section_against_transcription():
    print("cascade section loop equals a plain transcription of the section steps, bit for bit")
    generator = random.Random(3)
    cascade = NotchCascade(2)
    reference = [SpecSection(), SpecSection()]
    channel = 2
    for n in range(30000):
        if n % 3000 == 0:
            for section in range(2):
                entry = generator.randrange(4096)
                zr, zi = fixed_point.entry_zero(entry, generator.randrange(2))
                keep = generator.random() < 0.2
                enable = generator.random() < 0.8
                k = generator.randrange(2, 13)
                cascade.write_shadow(channel, section, keep, enable, zr, zi, k)
                reference[section].keep = keep
                if not keep:
                    reference[section].bank[1 - reference[section].active] = (int(enable), zr, zi, k)
        swap = n % 3000 == 1000
        symbol_start = swap or n % 500 == 0
        scale = generator.choice((30, 3000, 32767))
        x = (generator.randint(-scale - 1, scale), generator.randint(-scale - 1, scale))
        level = 600 if n > 15000 else 0
        got_re, got_im, mask = cascade.process(channel, x[0], x[1], symbol_start, swap, level, 1)
        value = x
        expected_mask = 0
        for section in range(2):
            value, released = reference[section].step(value, symbol_start, swap, level, 1)
            expected_mask |= released << section
        assert (got_re, got_im) == value, n
        assert mask == expected_mask, n


def test_section_against_float():
    print("one section tracks a floating-point notch within a few LSB")
    generator = random.Random(11)
    for entry, k in ((2248, 4), (1000, 6), (3781, 8)):
        zr, zi = fixed_point.entry_zero(entry, 0)
        cascade = NotchCascade(2)
        cascade.write_shadow(0, 0, 0, 1, zr, zi, k)
        cascade.process(0, 0, 0, True, True, 0, 1)
        zero = complex(zr, zi) / 2048
        pole = (1 - 2.0 ** -k) * zero
        x_previous = 0j
        y_previous = 0j
        worst = 0.0
        for _ in range(20000):
            x = complex(generator.randint(-8000, 8000), generator.randint(-8000, 8000))
            y = x - zero * x_previous + pole * y_previous
            re, im, _mask = cascade.process(0, int(x.real), int(x.imag), False, False, 0, 1)
            worst = max(worst, abs(complex(re, im) - y))
            x_previous = x
            y_previous = y
        print(f"  entry {entry} k {k}: largest difference {worst:.2f} LSB")
        assert worst < 2.0 ** (k - 4) + 2, (entry, k, worst)


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
    print("all unit checks passed")
