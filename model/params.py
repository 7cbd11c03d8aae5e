"""Band constants, register map and engine settings."""

from collections import namedtuple
from dataclasses import dataclass, field

from model import gen_tables as _gen

SLOTS = 28
SLOTS_PER_BAND = _gen.SLOTS_PER_BAND
BRANCHES = 64
TAPS = 8
PERIOD = 2048
SNAPSHOT_LENGTH = 3 * PERIOD
CODE_RATE = 511e3
SAMPLE_RATE_OUT = 2.048e6

CHAN_FIR_SHIFT = _gen.CHAN_FIR_SHIFT
SLOT_MIX_SHIFT = _gen.SLOT_MIX_SHIFT
FARROW_FRACTION_BITS = _gen.FARROW_FRACTION_BITS
CODE_PRODUCT_SHIFT = _gen.CODE_PRODUCT_SHIFT


@dataclass(frozen=True)
class Band:
    name: str
    index: int
    fs: float
    K: int
    samples_per_epoch: int
    channel_spacing: float
    c0: int
    slot0_carrier: float
    lo: float

    @property
    def channel_rate(self):
        return self.fs / BRANCHES

    def carrier(self, slot_k):
        return self.slot0_carrier + slot_k * self.channel_spacing


L1 = Band("L1", 0, 36e6, 1125, 36000, 562.5e3, _gen.C0, 1602.0e6, 1597.5e6)
L2 = Band("L2", 1, 28e6, 875, 28000, 437.5e3, _gen.C0, 1246.0e6, 1242.5e6)
BANDS = (L1, L2)


def band(value):
    """Band from a Band, its name ('L1', 'L2') or its index (0, 1)."""
    if isinstance(value, Band):
        return value
    if isinstance(value, str):
        for candidate in BANDS:
            if candidate.name == value.upper():
                return candidate
    else:
        return BANDS[int(value)]
    raise ValueError("unknown band {!r}".format(value))


def engine_slot(band_value, i):
    return band(band_value).index * SLOTS_PER_BAND + i


def doppler_increment(hertz):
    """Doppler register value for a frequency in Hz."""
    return int(round(hertz * 2 ** 32 / SAMPLE_RATE_OUT))


def increment_frequency(increment):
    """Frequency in Hz of a 32-bit two's complement Doppler increment."""
    increment &= 0xFFFFFFFF
    if increment >= 1 << 31:
        increment -= 1 << 32
    return increment * SAMPLE_RATE_OUT / 2 ** 32


def nco_frequency(hertz, band_value):
    """Slot FREQ register value for a residual offset in Hz."""
    return int(round(hertz * 2 ** 32 / band(band_value).channel_rate)) & 0xFFFFFFFF


# Window table entry of one slot
Window = namedtuple("Window", "first centre half_width")

REACQ_NUM_BINS_DEFAULT = 5
REACQ_NUM_BINS_LARGEST = 15
HALF_WIDTH_WHOLE = PERIOD // 2
WINDOW_DEFAULT = Window(_gen.DOPPLER_FIRST_DEFAULT, 0, HALF_WIDTH_WHOLE)

SEARCH_FULL = 0
SEARCH_REACQUISITION = 1


def window(entry):
    """A window table entry as a Window, with the half-width as the search uses it.

    Half-widths 1,025 to 2,047 act as 1,024. The centre and half-width are
    11-bit fields of WINDOW_CODE, so other values are refused.
    """
    first, centre, half_width = (int(value) for value in entry)
    if not 0 <= centre < PERIOD:
        raise ValueError("window centre {} outside 0 to {}".format(centre, PERIOD - 1))
    if not 0 <= half_width < PERIOD:
        raise ValueError("window half-width {} outside 0 to {}".format(half_width, PERIOD - 1))
    if not -(1 << 31) <= first < (1 << 32):
        raise ValueError("window first increment {} is not a 32-bit value".format(first))
    return Window(first, centre, min(half_width, HALF_WIDTH_WHOLE))


def window_code(centre, half_width):
    """WINDOW_CODE register word."""
    return (int(centre) & 0x7FF) | ((int(half_width) & 0x7FF) << 16)


@dataclass
class Config:
    num_bins: int = _gen.NUM_BINS_DEFAULT
    dop_first: int = _gen.DOPPLER_FIRST_DEFAULT
    dop_step: int = _gen.DOPPLER_STEP_DEFAULT
    pow_shift: int = _gen.POW_SHIFT_DEFAULT
    sched_chan_l1: int = _gen.SCHED_CHAN_L1_DEFAULT
    sched_chan_l2: int = _gen.SCHED_CHAN_L2_DEFAULT
    sched_fwd: int = _gen.SCHED_FWD_DEFAULT
    sched_inv: int = _gen.SCHED_INV_DEFAULT
    gains: list = field(default_factory=lambda: [_gen.GAIN_DEFAULT] * SLOTS)
    freq: list = field(default_factory=lambda: [0] * SLOTS)
    phase: list = field(default_factory=lambda: [0] * SLOTS)
    delay: list = field(default_factory=lambda: [0] * SLOTS)
    bin_map: list = field(default_factory=lambda: _gen.bin_map_default() * 2)
    slot_mask: int = _gen.SLOT_MASK_DEFAULT
    search_mode: int = SEARCH_FULL
    reacq_num_bins: int = REACQ_NUM_BINS_DEFAULT
    reacq_dop_step: int = _gen.DOPPLER_STEP_DEFAULT
    windows: list = field(default_factory=lambda: [WINDOW_DEFAULT] * SLOTS)

    def sched_chan(self, band_value):
        return self.sched_chan_l1 if band(band_value).index == 0 else self.sched_chan_l2

    def enabled(self, slot):
        return bool((self.slot_mask >> slot) & 1)

    def bin_frequency(self, bin_index):
        return increment_frequency(self.dop_first + bin_index * self.dop_step)

    def reacquisition(self):
        return self.search_mode == SEARCH_REACQUISITION

    def window_frequency(self, slot, bin_index):
        """Frequency in Hz of bin b of a slot's reacquisition window."""
        return increment_frequency(window(self.windows[slot]).first + bin_index * self.reacq_dop_step)


# Register word addresses
REGISTERS = {
    "CONTROL": 0x002,
    "CAPTURE": 0x010,
    "SLOT_MASK": 0x011,
    "NUM_BINS": 0x012,
    "DOPPLER_FIRST": 0x013,
    "DOPPLER_STEP": 0x014,
    "POW_SHIFT": 0x015,
    "SCHED_CHAN_L1": 0x016,
    "SCHED_CHAN_L2": 0x017,
    "SCHED_FWD": 0x018,
    "SCHED_INV": 0x019,
    "SEARCH_MODE": 0x01F,
    "REACQ_NUM_BINS": 0x01C,
    "REACQ_DOPPLER_STEP": 0x01D,
    "TABLE_STATUS": 0x01E,
    "SLOT_BASE": 0x100,
    "BIN_MAP_BASE": 0x180,
    "WINDOW_BASE": 0x240,
}
SLOT_FREQ = 0
SLOT_BIAS_PHASE = 1
SLOT_BIAS_DELAY = 2
SLOT_GAIN = 3
WINDOW_FIRST = 0
WINDOW_CODE = 1
TABLE_RESET = 1

# Result flag bits
RESULT_FLAG_FORWARD = 0
RESULT_FLAG_CODE = 1
RESULT_FLAG_INVERSE = 2
RESULT_FLAG_POWER = 3
RESULT_FLAG_REQUANT = 4

# Window flag bits of RESULT_POSITION
RESULT_POSITION_MODE = 24
RESULT_POSITION_FIRST_BIN = 25
RESULT_POSITION_LAST_BIN = 26
RESULT_POSITION_LOW_EDGE = 27
RESULT_POSITION_HIGH_EDGE = 28
WINDOW_FLAGS_SHIFT = RESULT_POSITION_MODE


def window_address(slot):
    """Address of WINDOW_FIRST of a slot; WINDOW_CODE follows it."""
    return REGISTERS["WINDOW_BASE"] + 2 * slot
