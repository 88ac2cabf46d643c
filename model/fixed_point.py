# Fixed-point helpers


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def trunc0(value, shift):
    if value >= 0:
        return value >> shift
    return -((-value) >> shift)


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Power codes

def pack(value, shift):
    if value == 0:
        return 0
    scale = max(shift, value.bit_length() - 8)
    return (scale - shift) * 128 + rne(value, scale)


def unpack(code):
    exponent = code >> 7
    mantissa = code & 127
    if exponent == 0:
        return mantissa
    return (128 + mantissa) << (exponent - 1)


# Rotator

ANGLE_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
               652, 326, 163, 81, 41, 20, 10, 5)
CORDIC_X0 = 39797


def angle_word(entry, mode8k):
    if mode8k:
        return (4 * (4 * entry + 1 - 8192)) & 0xFFFF
    return (16 * (entry - 2048)) & 0xFFFF


def rotate(angle):
    quadrant = (angle >> 14) & 3
    residual = 16 * (angle & 0x3FFF)
    x = CORDIC_X0
    y = 0
    for i, step in enumerate(ANGLE_TABLE):
        if residual >= 0:
            x, y, residual = x - (y >> i), y + (x >> i), residual - step
        else:
            x, y, residual = x + (y >> i), y - (x >> i), residual + step
    cosine = (x + 16) >> 5
    sine = (y + 16) >> 5

    # map quadrant and clamp
    if quadrant == 0:
        real, imag = cosine, sine
    elif quadrant == 1:
        real, imag = -sine, cosine
    elif quadrant == 2:
        real, imag = -cosine, -sine
    else:
        real, imag = sine, -cosine
    # clamp each part to -2047..2047, so that no zero lies on the unit circle
    real = max(-2047, min(2047, real))
    imag = max(-2047, min(2047, imag))

    # pull inside the unit circle
    while real * real + imag * imag > 1 << 22:
        if abs(real) >= abs(imag):
            real += 1 if real < 0 else -1
        else:
            imag += 1 if imag < 0 else -1
    return real, imag


_zero_cache = {}


def entry_zero(entry, mode8k):
    key = (entry, mode8k)
    zero = _zero_cache.get(key)
    if zero is None:
        zero = rotate(angle_word(entry, mode8k))
        _zero_cache[key] = zero
    return zero
