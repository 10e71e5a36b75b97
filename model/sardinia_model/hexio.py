import os

from .fixed import mask, unsigned

LIMITS = {
    "control": 4096,
    "samples": 262144,
    "cells": 262144,
    "expect_msc": 131072,
    "expect_fac": 64,
    "expect_corr": 4096,
}

WIDTHS = {
    "control": 128,
    "samples": 64,
    "cells": 64,
    "expect_msc": 80,
    "expect_fac": 80,
    "expect_corr": 32,
}


class CaseError(Exception):
    pass


def control_word(cycle, op, arg=0, second=0, data=0):
    if not 0 <= cycle < (1 << 32):
        raise CaseError("control cycle out of range: %d" % cycle)
    return (cycle << 96) | (op << 88) | (unsigned(arg, 24) << 64) | (unsigned(second, 32) << 32) | unsigned(data, 32)


def sample_word(cycle, tuner, i, q):
    if not 0 <= cycle < (1 << 31):
        raise CaseError("sample cycle out of range: %d" % cycle)
    return (cycle << 33) | (tuner << 32) | (unsigned(i, 16) << 16) | unsigned(q, 16)


def cell_word(cycle, tuner, symbol, carrier, i, q):
    if not 0 <= cycle < (1 << 24):
        raise CaseError("cell cycle out of range: %d" % cycle)
    return (cycle << 40) | (tuner << 39) | (unsigned(symbol, 5) << 34) | (unsigned(carrier, 10) << 24) | (unsigned(i, 12) << 12) | unsigned(q, 12)


def msc_word(tuner, symbol, carrier, cell_i, cell_q, est_i, est_q, csi):
    return ((tuner << 79) | (unsigned(symbol, 5) << 74) | (unsigned(carrier, 10) << 64) | (unsigned(cell_i, 12) << 52)
            | (unsigned(cell_q, 12) << 40) | (unsigned(est_i, 16) << 24) | (unsigned(est_q, 16) << 8) | unsigned(csi, 8))


def fac_word(tuner, alarm, word):
    return (tuner << 76) | (unsigned(alarm, 3) << 72) | unsigned(word, 72)


def corr_word(tuner, word):
    return (tuner << 28) | unsigned(word, 24)


def write_words(folder, name, words):
    width = WIDTHS[name]
    if len(words) > LIMITS[name]:
        raise CaseError("%s: %d words over the bench limit of %d" % (name, len(words), LIMITS[name]))
    sentinel = mask(width)
    digits = width // 4
    lines = []
    for word in words:
        if word == sentinel or word >> width:
            raise CaseError("%s: word %x cannot be written" % (name, word))
        lines.append("%0*x" % (digits, word))
    lines.append("%0*x" % (digits, sentinel))
    with open(os.path.join(folder, name + ".hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
