from dataclasses import dataclass

POSITIONS = 4
ARM_BASE = 0x100
POSITION_STRIDE = 0x40

CORR0 = 0x04
TRIG = 0x10
MODE = 0x14
SEG = 0x18
FINAL0 = 0x1C
FINAL1 = 0x20


@dataclass(frozen=True)
class PositionConfig:
    offset: tuple = (0, 0, 0)
    gain: tuple = (0x4000, 0x4000, 0x4000)
    final: tuple = (0, 0, 0)
    level: int = 0
    slope: int = 0
    trig_ch: int = 0
    trig_fall: int = 0
    pre: int = 64
    lead: int = 0
    seg_ch: int = 1
    seg_offset: int = 0
    energy_len: int = 64

    def __post_init__(self):
        for value in self.offset + self.gain + self.final + (self.level,):
            if not -32768 <= value <= 32767:
                raise ValueError(f"16-bit signed field out of range: {value}")
        if not 0 <= self.slope <= 0xFFFF:
            raise ValueError(f"slope out of range: {self.slope}")
        if not (0 <= self.trig_ch <= 3 and self.trig_fall in (0, 1) and 0 <= self.seg_ch <= 3):
            raise ValueError("channel or direction out of range")
        if not (0 <= self.lead <= 31 and 16 + self.lead <= self.pre <= 128):
            raise ValueError(f"pre {self.pre} and lead {self.lead} outside 16 + lead <= pre <= 128")
        if not (0 <= self.seg_offset <= 255 and 0 <= self.energy_len <= 255):
            raise ValueError("seg_offset or energy_len out of range")


def position_base(position):
    return ARM_BASE + POSITION_STRIDE * position


def register_writes(position, config):
    base = position_base(position)
    writes = []

    for channel in range(3):
        data = (config.gain[channel] & 0xFFFF) << 16 | config.offset[channel] & 0xFFFF
        writes.append((base + CORR0 + 4 * channel, data))

    writes.append((base + TRIG, config.slope << 16 | config.level & 0xFFFF))

    mode = config.trig_ch | config.trig_fall << 2 | config.pre << 8 | config.lead << 16 | config.seg_ch << 24
    writes.append((base + MODE, mode))

    writes.append((base + SEG, config.seg_offset | config.energy_len << 8))
    writes.append((base + FINAL0, (config.final[1] & 0xFFFF) << 16 | config.final[0] & 0xFFFF))
    writes.append((base + FINAL1, config.final[2] & 0xFFFF))
    return writes
