"""SPI register file: addresses, reset values and range clamping."""

ID = 0x00
CTRL = 0x01
FRAME_LEN = 0x02
PASSES = 0x03
LAMBDA = 0x04
PLL_K1 = 0x05
PLL_K2 = 0x06
LLR_SCALE = 0x07
P_INIT = 0x08
TRAIN_LEN = 0x0A
STATUS = 0x10
FRAMES = 0x11
TAP_INDEX = 0x20
TAP_RE_HI = 0x21
TAP_RE_LO = 0x22
TAP_IM_HI = 0x23
TAP_IM_LO = 0x24
LLR_INDEX = 0x28
LLR_SEL = 0x29
LLR_DATA = 0x2A
BYTE0 = 0x40
BYTES = 15

DEVICE_ID = 0x5A

# writable registers: reset value and (minimum, maximum) where a range is stated
SETTINGS = {
    CTRL: (0x00, None),
    FRAME_LEN: (128, (24, 128)),
    PASSES: (4, (1, 8)),
    LAMBDA: (4, (2, 16)),
    PLL_K1: (4, (0, 15)),
    PLL_K2: (8, (0, 15)),
    LLR_SCALE: (16, None),
    P_INIT: (2, (0, 2)),
    TRAIN_LEN: (8, (8, 16)),
    TAP_INDEX: (0x00, None),
    LLR_INDEX: (0x00, None),
    LLR_SEL: (0x00, None),
}

# bits that a register keeps; the others read as 0
WIDTHS = {CTRL: 0x03, TAP_INDEX: 0x1F, LLR_SEL: 0x01}

# order in which a testbench writes a case's settings, TRAIN_LEN last and
# only in cases that set it
CONFIG_ORDER = (FRAME_LEN, PASSES, LAMBDA, PLL_K1, PLL_K2, LLR_SCALE, P_INIT)
TRAINING_ORDER = CONFIG_ORDER + (TRAIN_LEN,)

STATUS_CLEARABLE = 0x1E


def clamp(address, data):
    """Value stored by a write of `data`: nearest value in range."""
    data &= 0xFF
    if address == TRAIN_LEN:
        return 16 if data >= 16 else 8
    limits = SETTINGS[address][1]
    if limits is not None:
        data = min(max(data, limits[0]), limits[1])
    return data & WIDTHS.get(address, 0xFF)


class Registers:
    """Register file as a host sees it while the core is idle."""

    def __init__(self):
        self.reset()

    def reset(self):
        """rst_n: every register to its reset value."""
        self.values = {address: reset for address, (reset, _) in SETTINGS.items()}
        self.status = 0
        self.frames = 0
        self.decoded = [0] * BYTES
        self.taps = [(0, 0)] * 32
        self.llr = ([0] * 256, [0] * 256)
        self.busy = False

    def core_reset(self):
        """CTRL bit 0: events, FRAMES and the decoded bytes clear, settings stay."""
        self.status = 0
        self.frames = 0
        self.decoded = [0] * BYTES
        self.busy = False

    def write(self, address, data):
        if address in SETTINGS:
            self.values[address] = clamp(address, data)
        elif address == STATUS:
            self.status &= ~(data & STATUS_CLEARABLE)

    def finish_frame(self, result):
        """End of a frame's last pass: bytes, FRAMES and DONE in one step."""
        self.decoded = list(result["bytes"])
        self.frames = (self.frames + 1) % 256
        self.status |= 0x02
        self.taps = list(result["taps"])
        self.llr = (list(result["llr0"]), list(result["llr1"]))

    def read(self, address):
        if address == ID:
            return DEVICE_ID
        if address in SETTINGS:
            return self.values[address]
        if address == STATUS:
            return self.status | (0x01 if self.busy else 0)
        if address == FRAMES:
            return self.frames
        if TAP_RE_HI <= address <= TAP_IM_LO:
            if self.busy:
                return 0
            re, im = self.taps[self.values[TAP_INDEX]]
            part = re if address < TAP_IM_HI else im
            high = address in (TAP_RE_HI, TAP_IM_HI)
            return ((part & 0xFFFF) >> (8 if high else 0)) & 0xFF
        if address == LLR_DATA:
            if self.busy:
                return 0
            return self.llr[self.values[LLR_SEL]][self.values[LLR_INDEX]] & 0xFF
        if BYTE0 <= address < BYTE0 + BYTES:
            return self.decoded[address - BYTE0]
        return 0

    def config(self):
        """Settings that the sequencer latches at the start of a frame."""
        return Config(
            frame_len=self.values[FRAME_LEN],
            passes=self.values[PASSES],
            lambda_setting=self.values[LAMBDA],
            pll_k1=self.values[PLL_K1],
            pll_k2=self.values[PLL_K2],
            llr_scale=self.values[LLR_SCALE],
            p_init=self.values[P_INIT],
            train_len=self.values[TRAIN_LEN],
        )


class Config:
    def __init__(self, frame_len=128, passes=4, lambda_setting=4, pll_k1=4,
                 pll_k2=8, llr_scale=16, p_init=4, train_len=8):
        self.frame_len = frame_len
        self.passes = passes
        self.lambda_setting = lambda_setting
        self.pll_k1 = pll_k1
        self.pll_k2 = pll_k2
        self.llr_scale = llr_scale
        self.p_init = p_init
        self.train_len = train_len

    def writes(self):
        """Register writes (address, data) in the bench's order."""
        values = {
            FRAME_LEN: self.frame_len,
            PASSES: self.passes,
            LAMBDA: self.lambda_setting,
            PLL_K1: self.pll_k1,
            PLL_K2: self.pll_k2,
            LLR_SCALE: self.llr_scale,
            P_INIT: self.p_init,
            TRAIN_LEN: self.train_len,
        }
        order = CONFIG_ORDER if self.train_len == 8 else TRAINING_ORDER
        return [(address, values[address]) for address in order]

    @classmethod
    def from_writes(cls, writes):
        registers = Registers()
        for address, data in writes:
            registers.write(address, data)
        return registers.config()
