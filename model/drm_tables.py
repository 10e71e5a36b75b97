import math

# MODES
MODE_A = 0
MODE_B = 1
MODE_C = 2
MODE_D = 3
MODES = (MODE_A, MODE_B, MODE_C, MODE_D)
MODE_NAMES = ("A", "B", "C", "D")

# OFDM TIMING AT 48 KHZ
SAMPLE_RATE = 48000
USEFUL_SAMPLES = (1152, 1024, 704, 448)
GUARD_SAMPLES = (128, 256, 256, 352)
GUARD_RATIO = ((1, 9), (1, 4), (4, 11), (11, 14))
SYMBOLS_PER_FRAME = (15, 15, 20, 24)

# CARRIER RANGES
# Keyed by spectrum occupancy. Modes C and D define occupancies 3 and 5 only.
CARRIER_RANGES = (
    {0: (2, 102), 1: (2, 114), 2: (-102, 102), 3: (-114, 114), 4: (-98, 314), 5: (-110, 350)},
    {0: (1, 91), 1: (1, 103), 2: (-91, 91), 3: (-103, 103), 4: (-87, 279), 5: (-99, 311)},
    {3: (-69, 69), 5: (-67, 213)},
    {3: (-44, 44), 5: (-43, 135)},
)
UNUSED_CARRIERS = ((-1, 0, 1), (0,), (0,), (0,))


def defined_occupancies(mode):
    return tuple(sorted(CARRIER_RANGES[mode]))


def carrier_range(mode, occupancy):
    if occupancy not in CARRIER_RANGES[mode]:
        raise ValueError("occupancy %d is not defined in mode %s" % (occupancy, MODE_NAMES[mode]))
    return CARRIER_RANGES[mode][occupancy]


def is_unused(mode, carrier):
    return carrier in UNUSED_CARRIERS[mode]


# FREQUENCY REFERENCES
# (carrier, theta in 1024ths) in every symbol
FREQ_REFS = (
    ((18, 205), (54, 836), (72, 215)),
    ((16, 331), (48, 651), (64, 555)),
    ((11, 214), (33, 392), (44, 242)),
    ((7, 788), (21, 1014), (28, 332)),
)
FREQ_REF_HZ = (750, 2250, 3000)


def freq_ref_phase(mode, index, symbol):
    carrier, theta = FREQ_REFS[mode][index]
    # Mode D pilots 7 and 21 sit at a half-integer number of turns per guard
    # interval, so their cell phase flips in odd symbols to keep the tone continuous.
    if mode == MODE_D and index < 2 and symbol % 2 == 1:
        theta = (theta + 512) % 1024
    return theta


def freq_ref_index(mode, carrier):
    for index, (k, _) in enumerate(FREQ_REFS[mode]):
        if k == carrier:
            return index
    return None


# TIME REFERENCES
# (carrier, theta in 1024ths) in symbol 0 of every frame
TIME_REFS = (
    ((17, 973), (18, 205), (19, 717), (21, 264), (28, 357), (29, 357), (32, 952),
     (33, 440), (39, 856), (40, 88), (41, 88), (53, 68), (54, 836), (55, 836),
     (56, 836), (60, 1008), (61, 1008), (63, 752), (71, 215), (72, 215), (73, 727)),
    ((14, 304), (16, 331), (18, 108), (20, 620), (24, 192), (26, 704), (32, 44),
     (36, 432), (42, 588), (44, 844), (48, 651), (49, 651), (50, 651), (54, 460),
     (56, 460), (62, 944), (64, 555), (66, 940), (68, 428)),
    ((8, 722), (10, 466), (11, 214), (12, 214), (14, 479), (16, 516), (18, 260),
     (22, 577), (24, 662), (28, 3), (30, 771), (32, 392), (33, 392), (36, 37),
     (38, 37), (42, 474), (44, 242), (45, 242), (46, 754)),
    ((5, 636), (6, 124), (7, 788), (8, 788), (9, 200), (11, 688), (12, 152),
     (14, 920), (15, 920), (17, 644), (18, 388), (20, 652), (21, 1014), (23, 176),
     (24, 176), (26, 752), (27, 496), (28, 332), (29, 432), (30, 964), (32, 452)),
)


def time_ref_phase(mode, carrier):
    for k, theta in TIME_REFS[mode]:
        if k == carrier:
            return theta
    return None


# GAIN REFERENCES
# k = k0 + x * (s mod y) + x * y * p
GAIN_X = (4, 2, 2, 1)
GAIN_Y = (5, 3, 2, 3)
GAIN_K0 = (2, 1, 1, 1)
GAIN_Q = (36, 12, 12, 14)

# W in 1024ths and Z in 256ths, indexed [n][m] with n = s mod y, m = s div y
GAIN_W = (
    ((228, 341, 455),
     (455, 569, 683),
     (683, 796, 910),
     (910, 0, 114),
     (114, 228, 341)),
    ((512, 0, 512, 0, 512),
     (0, 512, 0, 512, 0),
     (512, 0, 512, 0, 512)),
    ((465, 372, 279, 186, 93, 0, 931, 838, 745, 652),
     (931, 838, 745, 652, 559, 465, 372, 279, 186, 93)),
    ((366, 439, 512, 585, 658, 731, 805, 878),
     (731, 805, 878, 951, 0, 73, 146, 219),
     (73, 146, 219, 293, 366, 439, 512, 585)),
)
GAIN_Z = (
    ((0, 81, 248),
     (18, 106, 106),
     (122, 116, 31),
     (129, 129, 39),
     (33, 32, 111)),
    ((0, 57, 164, 64, 12),
     (168, 255, 161, 106, 118),
     (25, 232, 132, 233, 38)),
    ((0, 76, 29, 76, 9, 190, 161, 248, 33, 108),
     (179, 178, 83, 253, 127, 105, 101, 198, 250, 145)),
    ((0, 240, 17, 60, 220, 38, 151, 101),
     (110, 7, 78, 82, 175, 150, 106, 25),
     (165, 7, 252, 124, 253, 177, 197, 142)),
)

# Every W entry is a whole number of 1024 / GAIN_W_STEP
GAIN_W_STEP = (9, 2, 11, 14)

# Boosted gain references (amplitude 2) per occupancy
GAIN_BOOSTED = (
    {0: (2, 6, 98, 102), 1: (2, 6, 110, 114), 2: (-102, -98, 98, 102),
     3: (-114, -110, 110, 114), 4: (-98, -94, 310, 314), 5: (-110, -106, 346, 350)},
    {0: (1, 3, 89, 91), 1: (1, 3, 101, 103), 2: (-91, -89, 89, 91),
     3: (-103, -101, 101, 103), 4: (-87, -85, 277, 279), 5: (-99, -97, 309, 311)},
    {3: (-69, -67, 67, 69), 5: (-67, -65, 211, 213)},
    {3: (-44, -43, 43, 44), 5: (-43, -42, 134, 135)},
)


def gain_index(mode, symbol, carrier):
    x = GAIN_X[mode]
    y = GAIN_Y[mode]
    n = symbol % y
    offset = carrier - GAIN_K0[mode] - x * n
    if offset % (x * y) != 0:
        return None
    return offset // (x * y)


def is_gain_position(mode, symbol, carrier):
    return gain_index(mode, symbol, carrier) is not None


def theta_1024(mode, symbol, carrier):
    p = gain_index(mode, symbol, carrier)
    if p is None:
        raise ValueError("no gain reference at s=%d k=%d in mode %s" % (symbol, carrier, MODE_NAMES[mode]))
    y = GAIN_Y[mode]
    n = symbol % y
    m = symbol // y
    return (4 * GAIN_Z[mode][n][m] + p * GAIN_W[mode][n][m] + p * p * (1 + symbol) * GAIN_Q[mode]) % 1024


def gain_carriers(mode, occupancy, symbol):
    kmin, kmax = carrier_range(mode, occupancy)
    return [k for k in range(kmin, kmax + 1)
            if is_gain_position(mode, symbol, k) and not is_unused(mode, k)]


def is_boosted(mode, occupancy, carrier):
    return carrier in GAIN_BOOSTED[mode].get(occupancy, ())


# REFERENCE CELL VALUES
# Time and frequency references take precedence over a gain reference on the same cell.
KIND_TIME = "time"
KIND_FREQ = "freq"
KIND_GAIN = "gain"
AMPLITUDE_NORMAL = math.sqrt(2.0)
AMPLITUDE_BOOSTED = 2.0


def reference_cell(mode, occupancy, symbol, carrier):
    kmin, kmax = carrier_range(mode, occupancy)
    if carrier < kmin or carrier > kmax or is_unused(mode, carrier):
        return None
    if symbol == 0:
        theta = time_ref_phase(mode, carrier)
        if theta is not None:
            return (KIND_TIME, AMPLITUDE_NORMAL, theta)
    index = freq_ref_index(mode, carrier)
    if index is not None:
        return (KIND_FREQ, AMPLITUDE_NORMAL, freq_ref_phase(mode, index, symbol))
    if is_gain_position(mode, symbol, carrier):
        amplitude = AMPLITUDE_BOOSTED if is_boosted(mode, occupancy, carrier) else AMPLITUDE_NORMAL
        return (KIND_GAIN, amplitude, theta_1024(mode, symbol, carrier))
    return None


def reference_value(mode, occupancy, symbol, carrier):
    cell = reference_cell(mode, occupancy, symbol, carrier)
    if cell is None:
        return None
    _, amplitude, theta = cell
    return amplitude * complex(math.cos(2 * math.pi * theta / 1024), math.sin(2 * math.pi * theta / 1024))


# KNOWN NEIGHBOUR PAIRS IN SYMBOL 0
def known_pairs(mode, occupancy=None):
    if occupancy is None:
        occupancy = max(defined_occupancies(mode))
    kmin, kmax = carrier_range(mode, occupancy)
    pairs = []
    for k in range(kmin + 1, kmax + 1):
        lower = reference_cell(mode, occupancy, 0, k - 1)
        upper = reference_cell(mode, occupancy, 0, k)
        if lower is None or upper is None:
            continue
        pairs.append((k, (upper[2] - lower[2]) % 1024))
    return pairs


def known_pairs_rst():
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 8 84",
        "",
        "   * - Mode",
        "     - Pairs",
        "     - Upper carrier k / phase step in 1024ths",
    ]
    for mode in MODES:
        pairs = known_pairs(mode)
        lines.append("   * - %s" % MODE_NAMES[mode])
        lines.append("     - %d" % len(pairs))
        lines.append("     - " + ", ".join("%d/%d" % pair for pair in pairs))
    return "\n".join(lines) + "\n"


# FAC CELL POSITIONS
# Carriers per symbol of the frame, in mapping order (symbol, then carrier ascending)
FAC_CARRIERS = (
    {2: (26, 46, 66, 86), 3: (10, 30, 50, 70, 90), 4: (14, 22, 34, 62, 74, 94),
     5: (26, 38, 58, 66, 78), 6: (22, 30, 42, 62, 70, 82), 7: (26, 34, 46, 66, 74, 86),
     8: (10, 30, 38, 50, 58, 70, 78, 90), 9: (14, 22, 34, 42, 62, 74, 82, 94),
     10: (26, 38, 46, 66, 86), 11: (10, 30, 50, 70, 90), 12: (14, 34, 74, 94),
     13: (38, 58, 78)},
    {2: (13, 25, 43, 55, 67), 3: (15, 27, 45, 57, 69), 4: (17, 29, 47, 59, 71),
     5: (19, 31, 49, 61, 73), 6: (9, 21, 33, 51, 63, 75), 7: (11, 23, 35, 53, 65, 77),
     8: (13, 25, 37, 55, 67, 79), 9: (15, 27, 39, 57, 69, 81), 10: (17, 29, 41, 59, 71, 83),
     11: (19, 31, 43, 61, 73), 12: (21, 33, 45, 63, 75), 13: (23, 35, 47, 65, 77)},
    {3: (9, 21, 45, 57), 4: (23, 35, 47), 5: (13, 25, 37, 49), 6: (15, 27, 39, 51),
     7: (5, 17, 29, 41, 53), 8: (7, 19, 31, 43, 55), 9: (9, 21, 45, 57), 10: (23, 35, 47),
     11: (13, 25, 37, 49), 12: (15, 27, 39, 51), 13: (5, 17, 29, 41, 53),
     14: (7, 19, 31, 43, 55), 15: (9, 21, 45, 57), 16: (23, 35, 47), 17: (13, 25, 37, 49),
     18: (15, 27, 39, 51)},
    {3: (9, 18, 27), 4: (10, 19), 5: (11, 20, 29), 6: (12, 30), 7: (13, 22, 31),
     8: (5, 14, 23, 32), 9: (6, 15, 24, 33), 10: (16, 25, 34), 11: (8, 17, 26, 35),
     12: (9, 18, 27, 36), 13: (10, 19, 37), 14: (11, 20, 29), 15: (12, 30),
     16: (13, 22, 31), 17: (5, 14, 23, 32), 18: (6, 15, 24, 33), 19: (16, 25, 34),
     20: (8, 17, 26, 35), 21: (9, 18, 27, 36), 22: (10, 19, 37)},
)


def fac_cells(mode):
    return [(s, k) for s in sorted(FAC_CARRIERS[mode]) for k in FAC_CARRIERS[mode][s]]


def is_fac_cell(mode, symbol, carrier):
    return carrier in FAC_CARRIERS[mode].get(symbol, ())


def fac_symbol_base(mode, symbol):
    return sum(len(c) for s, c in FAC_CARRIERS[mode].items() if s < symbol)


# FAC BLOCK
FAC_CELLS = 65
FAC_DATA_BITS = 64
FAC_BLOCK_BITS = 72
FAC_CODED_BITS = 2 * FAC_CELLS


# CRC-8
# x^8 + x^4 + x^3 + x^2 + 1, register preset to ones, first bit first, result inverted
CRC8_POLY = 0x1D
CRC8_INIT = 0xFF
CRC8_XOR_OUT = 0xFF


def crc8(bits):
    register = CRC8_INIT
    for bit in bits:
        feedback = ((register >> 7) & 1) ^ (bit & 1)
        register = (register << 1) & 0xFF
        if feedback:
            register ^= CRC8_POLY
    return register ^ CRC8_XOR_OUT


def crc8_bits(bits):
    value = crc8(bits)
    return [(value >> (7 - i)) & 1 for i in range(8)]


def fac_block(data_bits):
    if len(data_bits) != FAC_DATA_BITS:
        raise ValueError("FAC data must have %d bits" % FAC_DATA_BITS)
    return list(data_bits) + crc8_bits(data_bits)


def fac_crc_ok(block_bits):
    return crc8_bits(block_bits[:FAC_DATA_BITS]) == list(block_bits[FAC_DATA_BITS:FAC_BLOCK_BITS])


# ENERGY DISPERSAL
# x^9 + x^5 + 1, nine ones at the start of every FAC block, applied to all 72 bits
PRBS_LENGTH = 9
PRBS_TAP = 5


def prbs(count):
    history = [1] * PRBS_LENGTH
    sequence = []
    for _ in range(count):
        bit = history[-PRBS_TAP] ^ history[-PRBS_LENGTH]
        sequence.append(bit)
        history = history[1:] + [bit]
    return sequence


def energy_dispersal(bits):
    return [b ^ p for b, p in zip(bits, prbs(len(bits)))]


# CONVOLUTIONAL CODE
# Mother code of rate 1/4, constraint length 7. The octal MSB is the tap on the newest bit.
CONSTRAINT_LENGTH = 7
TAIL_BITS = CONSTRAINT_LENGTH - 1
GENERATORS_OCTAL = (0o133, 0o171, 0o145, 0o133)


def conv_encode(bits):
    state = [0] * TAIL_BITS
    steps = []
    for bit in list(bits) + [0] * TAIL_BITS:
        window = [bit] + state
        outputs = []
        for generator in GENERATORS_OCTAL:
            parity = 0
            for delay in range(CONSTRAINT_LENGTH):
                if (generator >> (CONSTRAINT_LENGTH - 1 - delay)) & 1:
                    parity ^= window[delay]
            outputs.append(parity)
        steps.append(tuple(outputs))
        state = window[:TAIL_BITS]
    return steps


# PUNCTURING
# FAC rate 3/5, one row per mother-code output B0..B3. The tail continues the same
# pattern, so 78 steps give exactly 130 bits.
FAC_PUNCTURE = ((1, 1, 1), (1, 0, 1), (0, 0, 0), (0, 0, 0))


def puncture(steps, pattern=FAC_PUNCTURE):
    period = len(pattern[0])
    kept = []
    for index, outputs in enumerate(steps):
        for branch in range(4):
            if pattern[branch][index % period]:
                kept.append(outputs[branch])
    return kept


def fac_bit_sources(pattern=FAC_PUNCTURE):
    period = len(pattern[0])
    sources = []
    for step in range(FAC_BLOCK_BITS + TAIL_BITS):
        for branch in range(4):
            if pattern[branch][step % period]:
                sources.append((step, branch))
    return sources


# BIT INTERLEAVER
# Pi(0) = 0, Pi(i) = (t0 * Pi(i-1) + q) mod s, values >= size skipped.
# Output bit i is the coded bit Pi(i).
FAC_INTERLEAVER_T0 = 21


def interleaver_table(size, t0):
    s = 1 << (size - 1).bit_length()
    q = s // 4 - 1
    table = [0]
    for _ in range(1, size):
        value = (t0 * table[-1] + q) % s
        while value >= size:
            value = (t0 * value + q) % s
        table.append(value)
    return table


def interleave(bits, table):
    return [bits[table[i]] for i in range(len(table))]


def deinterleave(bits, table):
    out = [0] * len(table)
    for i, source in enumerate(table):
        out[source] = bits[i]
    return out


# 4-QAM
# First bit of a pair to I, second to Q, bit 0 gives +1, both scaled by 1/sqrt(2)
QAM4_SCALE = 1.0 / math.sqrt(2.0)


def qam4(bit_i, bit_q):
    return complex(QAM4_SCALE * (1 - 2 * bit_i), QAM4_SCALE * (1 - 2 * bit_q))


def fac_encode(data_bits):
    block = energy_dispersal(fac_block(data_bits))
    coded = puncture(conv_encode(block))
    mapped = interleave(coded, interleaver_table(FAC_CODED_BITS, FAC_INTERLEAVER_T0))
    return [qam4(mapped[2 * j], mapped[2 * j + 1]) for j in range(FAC_CELLS)]


# SELF-CHECK
def self_check():
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    for mode in MODES:
        name = MODE_NAMES[mode]
        numerator, denominator = GUARD_RATIO[mode]
        expect(USEFUL_SAMPLES[mode] * numerator == GUARD_SAMPLES[mode] * denominator,
               "mode %s guard ratio" % name)
        ts = USEFUL_SAMPLES[mode] + GUARD_SAMPLES[mode]
        expect(ts * SYMBOLS_PER_FRAME[mode] == SAMPLE_RATE * 4 // 10, "mode %s frame is not 400 ms" % name)

        for index, (k, _) in enumerate(FREQ_REFS[mode]):
            expect(k * SAMPLE_RATE == FREQ_REF_HZ[index] * USEFUL_SAMPLES[mode],
                   "mode %s pilot %d frequency" % (name, k))
            turns = k * numerator / denominator
            flips = freq_ref_phase(mode, index, 1) != freq_ref_phase(mode, index, 0)
            expect(flips == (turns % 1 != 0), "mode %s pilot %d phase rule" % (name, k))
            expect(time_ref_phase(mode, k) == FREQ_REFS[mode][index][1],
                   "mode %s pilot %d differs from its time reference" % (name, k))

        for occupancy in defined_occupancies(mode):
            kmin, kmax = carrier_range(mode, occupancy)
            x = GAIN_X[mode]
            expect(GAIN_BOOSTED[mode][occupancy] == (kmin, kmin + x, kmax - x, kmax),
                   "mode %s occupancy %d boosted carriers" % (name, occupancy))
            for k in GAIN_BOOSTED[mode][occupancy]:
                expect(any(is_gain_position(mode, s, k) for s in range(SYMBOLS_PER_FRAME[mode])),
                       "mode %s boosted carrier %d is never a gain reference" % (name, k))
            for s, k in fac_cells(mode):
                expect(kmin <= k <= kmax, "mode %s FAC cell (%d, %d) out of range" % (name, s, k))
                expect(reference_cell(mode, occupancy, s, k) is None,
                       "mode %s FAC cell (%d, %d) is a reference cell" % (name, s, k))
            expect(known_pairs(mode, occupancy) == known_pairs(mode),
                   "mode %s pairs depend on occupancy" % name)

        rows = len(GAIN_W[mode])
        columns = len(GAIN_W[mode][0])
        expect(rows == GAIN_Y[mode] and rows * columns == SYMBOLS_PER_FRAME[mode],
               "mode %s W size" % name)
        expect(len(GAIN_Z[mode]) == rows and all(len(r) == columns for r in GAIN_Z[mode]),
               "mode %s Z size" % name)
        step = GAIN_W_STEP[mode]
        for row in GAIN_W[mode]:
            for value in row:
                expect(value == round(1024 * round(value * step / 1024) / step) % 1024,
                       "mode %s W entry %d is not a multiple of 1024/%d" % (name, value, step))

        cells = fac_cells(mode)
        expect(len(cells) == FAC_CELLS, "mode %s has %d FAC cells" % (name, len(cells)))
        expect(len(set(cells)) == len(cells), "mode %s FAC cells repeat" % name)
        expect(len(FREQ_REFS[mode]) == 3, "mode %s frequency references" % name)

    expect([len(t) for t in TIME_REFS] == [21, 19, 19, 21], "time reference counts")
    expect([len(known_pairs(m)) for m in MODES] == [16, 16, 18, 28], "known pair counts")

    expect(prbs(16) == [0, 0, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0], "PRBS start")
    expect(len(puncture(conv_encode([0] * FAC_BLOCK_BITS))) == FAC_CODED_BITS, "FAC coded length")
    expect(len(fac_bit_sources()) == FAC_CODED_BITS, "FAC bit sources")
    table = interleaver_table(FAC_CODED_BITS, FAC_INTERLEAVER_T0)
    expect(sorted(table) == list(range(FAC_CODED_BITS)), "FAC interleaver is not a permutation")
    expect(conv_encode([1])[0] == (1, 1, 1, 1), "encoder impulse")
    check_bits = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
    expect(crc8(check_bits) == 0x4B, "CRC-8 check value")
    block = fac_block([0] * FAC_DATA_BITS)
    expect(fac_crc_ok(block), "CRC round trip")
    expect(not fac_crc_ok(block[:-1] + [1 - block[-1]]), "CRC misses an error")

    return failures


if __name__ == "__main__":
    import sys
    if "--pairs-rst" in sys.argv:
        sys.stdout.write(known_pairs_rst())
        raise SystemExit(0)
    for mode in MODES:
        pairs = known_pairs(mode)
        time_pairs = sum(1 for k, _ in pairs
                         if time_ref_phase(mode, k) is not None and time_ref_phase(mode, k - 1) is not None)
        print("mode %s: Tu %d Tg %d Ns %d, time refs %d, FAC cells %d, pairs %d (time-time %d)"
              % (MODE_NAMES[mode], USEFUL_SAMPLES[mode], GUARD_SAMPLES[mode], SYMBOLS_PER_FRAME[mode],
                 len(TIME_REFS[mode]), len(fac_cells(mode)), len(pairs), time_pairs))
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    if problems:
        raise SystemExit(1)
    print("PASS drm_tables self-check")
