from .fixed import unsigned

ID_VALUE = 0x53460100

ADDRESS_ID = 0x000
ADDRESS_TUNER_CONFIG = (0x010, 0x014)
ADDRESS_ACQUISITION_CONFIG = 0x020
ADDRESS_TRACKER_CONFIG = 0x024
ADDRESS_ESTIMATOR_CONFIG = 0x028
ADDRESS_SYNC_STATUS = (0x040, 0x044)
ADDRESS_TIMING = (0x048, 0x04C)
ADDRESS_CORRECTION = (0x050, 0x054)
ADDRESS_FAC_COUNT = (0x060, 0x064)
ADDRESS_FAC_COUNT_CLEAR = 0x068
ADDRESS_ALARM = 0x070
ADDRESS_FAC_WORD = ((0x080, 0x084, 0x088), (0x090, 0x094, 0x098))

CONFIG_RESET = {
    ADDRESS_TUNER_CONFIG[0]: 0x00000301,
    ADDRESS_TUNER_CONFIG[1]: 0x00000301,
    ADDRESS_ACQUISITION_CONFIG: 0x00040808,
    ADDRESS_TRACKER_CONFIG: 0x00000804,
    ADDRESS_ESTIMATOR_CONFIG: 0x00000404,
}

CONFIG_MASK = {
    ADDRESS_TUNER_CONFIG[0]: 0x00000733,
    ADDRESS_TUNER_CONFIG[1]: 0x00000733,
    ADDRESS_ACQUISITION_CONFIG: 0x00070F0F,
    ADDRESS_TRACKER_CONFIG: 0x00000F0F,
    ADDRESS_ESTIMATOR_CONFIG: 0x00000F0F,
}

STATUS_ADDRESSES = set(ADDRESS_SYNC_STATUS + ADDRESS_TIMING + ADDRESS_CORRECTION + ADDRESS_FAC_COUNT
                       + ADDRESS_FAC_WORD[0] + ADDRESS_FAC_WORD[1] + (ADDRESS_ID,))
WRITE_ONLY = {ADDRESS_FAC_COUNT_CLEAR}


def tuner_config(enable=1, mode_auto=0, mode=0, occupancy=3):
    return (enable & 1) | ((mode_auto & 1) << 1) | ((mode & 3) << 4) | ((occupancy & 7) << 8)


def acquisition_config(guard_threshold=8, tref_threshold=8, offset_range=4):
    return (guard_threshold & 15) | ((tref_threshold & 15) << 8) | ((offset_range & 7) << 16)


def tracker_config(kp_shift=4, ki_shift=8):
    return (kp_shift & 15) | ((ki_shift & 15) << 8)


def estimator_config(csi_shift=4, soft_shift=4):
    return (csi_shift & 15) | ((soft_shift & 15) << 8)


def is_mapped(address):
    address &= 0xFFC
    return address in CONFIG_RESET or address in STATUS_ADDRESSES or address in WRITE_ONLY or address == ADDRESS_ALARM


class Config:
    def __init__(self):
        self.reset()

    def reset(self):
        self.words = dict(CONFIG_RESET)

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address not in self.words:
            return
        lanes = 0
        for lane in range(4):
            if (strobe >> lane) & 1:
                lanes |= 0xFF << (8 * lane)
        old = self.words[address]
        self.words[address] = ((old & ~lanes) | (data & lanes)) & CONFIG_MASK[address]

    def read(self, address):
        return self.words.get(address & 0xFFC, 0)

    # FIELDS
    def enable(self, tuner):
        return self.words[ADDRESS_TUNER_CONFIG[tuner]] & 1

    def mode_auto(self, tuner):
        return (self.words[ADDRESS_TUNER_CONFIG[tuner]] >> 1) & 1

    def mode(self, tuner):
        return (self.words[ADDRESS_TUNER_CONFIG[tuner]] >> 4) & 3

    def occupancy(self, tuner):
        return (self.words[ADDRESS_TUNER_CONFIG[tuner]] >> 8) & 7

    @property
    def guard_threshold(self):
        return self.words[ADDRESS_ACQUISITION_CONFIG] & 15

    @property
    def tref_threshold(self):
        return (self.words[ADDRESS_ACQUISITION_CONFIG] >> 8) & 15

    @property
    def offset_range(self):
        return (self.words[ADDRESS_ACQUISITION_CONFIG] >> 16) & 7

    @property
    def kp_shift(self):
        return self.words[ADDRESS_TRACKER_CONFIG] & 15

    @property
    def ki_shift(self):
        return (self.words[ADDRESS_TRACKER_CONFIG] >> 8) & 15

    @property
    def csi_shift(self):
        return self.words[ADDRESS_ESTIMATOR_CONFIG] & 15

    @property
    def soft_shift(self):
        return (self.words[ADDRESS_ESTIMATOR_CONFIG] >> 8) & 15


class Status:
    """Core-domain status registers of both tuners."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.fac_good = [0, 0]
        self.fac_bad = [0, 0]
        self.alarm = [0, 0]
        self.fac_word = [0, 0]

    def count(self, tuner, good):
        if good:
            self.fac_good[tuner] = min(0xFFFF, self.fac_good[tuner] + 1)
        else:
            self.fac_bad[tuner] = min(0xFFFF, self.fac_bad[tuner] + 1)

    def clear_counts(self, tuner):
        self.fac_good[tuner] = 0
        self.fac_bad[tuner] = 0

    def set_alarm(self, tuner, bits):
        self.alarm[tuner] |= bits & 7

    def clear_alarm(self, tuner):
        self.alarm[tuner] = 0


def read_register(address, config, status, sync, core_in_reset):
    """Returns the read data and whether the address is mapped."""
    address &= 0xFFC
    if not is_mapped(address):
        return 0, False
    if address in CONFIG_RESET:
        return config.read(address), True
    if address == ADDRESS_ID:
        return ID_VALUE, True
    if address in WRITE_ONLY:
        return 0, True
    if core_in_reset:
        return 0, True
    if address == ADDRESS_ALARM:
        return status.alarm[0] | (status.alarm[1] << 8), True
    for tuner in range(2):
        fields = sync(tuner)
        if address == ADDRESS_SYNC_STATUS[tuner]:
            value = (fields["gc_mode"] | (fields["gc_locked"] << 2) | (fields["fs_mode"] << 4)
                     | (fields["fs_synced"] << 6) | (fields["fs_frame_pos"] << 8)
                     | (unsigned(fields["fs_offset"], 8) << 16))
            return value, True
        if address == ADDRESS_TIMING[tuner]:
            return fields["gc_timing"] & 0x7FF, True
        if address == ADDRESS_CORRECTION[tuner]:
            return unsigned(fields["corr_word"], 24), True
        if address == ADDRESS_FAC_COUNT[tuner]:
            return status.fac_good[tuner] | (status.fac_bad[tuner] << 16), True
        words = ADDRESS_FAC_WORD[tuner]
        if address in words:
            index = words.index(address)
            return (status.fac_word[tuner] >> (32 * index)) & 0xFFFFFFFF, True
    return 0, True
