"""Fixed tables of the matcher."""

import math


def exp_table():
    """Exponent table T[d] = round(32768 * exp(-d / 16)), unsigned 1.15."""
    return [round(32768 * math.exp(-d / 16)) for d in range(256)]


def gelu(y):
    return 0.5 * y * (1.0 + math.erf(y / math.sqrt(2.0)))


def gelu_table():
    """GELU table G[x] for INT8 x, indexed by x & 0xff."""
    table = [0] * 256
    for x in range(-128, 128):
        table[x & 0xFF] = round(16 * gelu(x / 16))
    return table


if __name__ == "__main__":
    print("T[0..7]", exp_table()[:8], "T[255]", exp_table()[255])
    g = gelu_table()
    print("G range", min(g), max(g))
