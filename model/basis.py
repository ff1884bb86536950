WIDTH = 18
MAX18 = (1 << (WIDTH - 1)) - 1
MIN18 = -(1 << (WIDTH - 1))


def sat(value, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return max(bottom, min(top, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def conj(a):
    return (a[0], sat(-a[1], WIDTH))


def cmul18(a, b, shift):
    re = a[0] * b[0] - a[1] * b[1]
    im = a[0] * b[1] + a[1] * b[0]
    if shift >= 1:
        re = (re + (1 << (shift - 1))) >> shift
        im = (im + (1 << (shift - 1))) >> shift
    return (sat(re, WIDTH), sat(im, WIDTH))


def carrier(word):
    """32-bit downlink word ([15:0] I, [31:16] Q) to Q1.17."""
    return (signed(word, 16) << 2, signed(word >> 16, 16) << 2)


def basis(word0, word1, s0, s1, s2):
    """Three basis channels c0, c1, c2 from one word of each carrier."""
    x0 = carrier(word0)
    x1 = carrier(word1)
    p0 = cmul18(x0, x0, 17)
    e0 = cmul18(x0, conj(x0), 17)
    e1 = cmul18(x1, conj(x1), 17)
    c0 = cmul18(p0, conj(x1), 17 - s0)
    c1 = cmul18(c0, e0, 17 - s1)
    c2 = cmul18(c0, e1, 17 - s2)
    return [c0, c1, c2]


ZERO = [(0, 0), (0, 0), (0, 0)]


def pack(channels):
    """108-bit engine word: channel i at [36i+35:36i], I low, Q high."""
    word = 0
    for i, (re, im) in enumerate(channels):
        part = (re & 0x3FFFF) | ((im & 0x3FFFF) << 18)
        word |= part << (36 * i)
    return word


def unpack(word):
    channels = []
    for i in range(3):
        part = word >> (36 * i)
        channels.append((signed(part, 18), signed(part >> 18, 18)))
    return channels
