def mask(bits):
    return (1 << bits) - 1


def wrap(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unsigned(value, bits):
    return value & mask(bits)
