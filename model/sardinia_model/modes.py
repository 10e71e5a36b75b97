import drm_tables as drm


def carrier_limits(mode, occupancy):
    """Kmin and Kmax as the block sees them: an undefined occupancy falls back to 3."""
    if occupancy not in drm.CARRIER_RANGES[mode]:
        occupancy = 3
    return drm.CARRIER_RANGES[mode][occupancy]


def effective_occupancy(mode, occupancy):
    return occupancy if occupancy in drm.CARRIER_RANGES[mode] else 3


def pair_table(mode):
    """Upper carrier and octant step of every known pair of symbol 0."""
    return [(carrier, ((step + 64) >> 7) % 8) for carrier, step in drm.known_pairs(mode)]


def pilot_signs(mode):
    signs = []
    for index in range(3):
        flips = drm.freq_ref_phase(mode, index, 1) != drm.freq_ref_phase(mode, index, 0)
        signs.append(-1 if flips else 1)
    return signs


def fac_first_carrier(mode, symbol):
    carriers = drm.FAC_CARRIERS[mode].get(symbol)
    return carriers[0] if carriers else None

