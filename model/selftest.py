import sys

from model.config import PositionConfig, register_writes
from model.position import (capture_window, correct, correct_sample, energy, extract_channel, link_packet,
                            segment_start, trigger_condition, trigger_indices)
from model.record import record_words

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {wanted!r}")


def stream(*channels):
    return list(zip(*channels))


def ramp_gate():
    return [0] * 60 + [500 * k for k in range(21)] + [10000] * 300


# correction

def check_correction():
    expect("unity gain", correct(1000, 0, 0x4000), 1000)
    expect("offset and gain 1.5", correct(100, -28, 0x6000), 192)
    expect("saturation high", correct(32767, -32768, 0x4000), 32767)
    expect("saturation low", correct(-32768, 32767, 0x4000), -32768)
    expect("round -1.5", correct(-3, 0, 0x2000), -1)
    expect("round -0.5", correct(-1, 0, 0x2000), 0)
    expect("round 0.5", correct(1, 0, 0x2000), 1)
    expect("negative gain", correct(1000, 0, -0x4000), -1000)

    config = PositionConfig(offset=(0, 100, -100), gain=(0x4000, 0x4000, 0x2000))
    expect("channel order", correct_sample(0xFF9C_0064_8000, config), (-32768, 0, 0))


# trigger

def check_trigger():
    rising = PositionConfig(level=5000, slope=400)
    expect("rising", trigger_condition(4500, 5000, rising), True)
    expect("rising slope too small", trigger_condition(4999, 5000, rising), False)
    expect("rising prev at level", trigger_condition(5000, 5500, rising), False)

    falling = PositionConfig(level=-100, slope=0, trig_fall=1)
    expect("falling", trigger_condition(0, -100, falling), True)
    expect("falling prev at level", trigger_condition(-100, -200, falling), False)

    first = PositionConfig(level=1, trig_ch=1)
    expect("prev is 0 after reset", trigger_indices([(0, 3, 0), (0, 0, 0), (0, 2, 0)], first), [0, 2])
    expect("channel 3 never triggers", trigger_indices([(0, 3, 0)] * 4, PositionConfig(level=1, trig_ch=3)), [])


# ramp with and without lead

def check_ramp():
    samples = stream(ramp_gate(), [1000] * 381, [4] * 381)
    short = PositionConfig(level=5000, slope=400, pre=64, lead=0, final=(10000, 1000, 4))
    expect("ramp trigger", trigger_indices(samples, short), [70])

    result = extract_channel(capture_window(samples, 70, short)[0], 10000, short)
    expect("lead 0 base", result.base, 1406)
    expect("lead 0 points", (result.p10, result.p90), (2265, 9140))
    expect("lead 0 edge", (result.i10, result.i90, result.edge_time), (0, 9, 9))

    long = PositionConfig(level=5000, slope=400, pre=64, lead=16, final=(10000, 1000, 4))
    result = extract_channel(capture_window(samples, 70, long)[0], 10000, long)
    expect("lead 16 base", result.base, 0)
    expect("lead 16 points", (result.p10, result.p90), (1000, 8999))
    expect("lead 16 edge", (result.i10, result.i90, result.edge_time), (-8, 8, 16))
    expect("lead 16 peak", (result.peak, result.overshoot), (10000, 0))

    flat = extract_channel(capture_window(samples, 70, long)[1], 1000, long)
    expect("flat channel", (flat.rising, flat.i10, flat.i90, flat.edge_time), (False, -16, -16, 0))


# falling step and overshoot

def check_falling():
    config = PositionConfig(pre=32, lead=0)
    samples = [20000] * 32 + [15000, 8000, 2000, 400, 1300] + [1000] * 219
    result = extract_channel(samples, 1000, config)
    expect("falling points", (result.p10, result.p90), (18099, 2900))
    expect("falling edge", (result.i10, result.i90, result.edge_time), (0, 2, 2))
    expect("falling overshoot", (result.peak, result.overshoot), (400, 600))

    result = extract_channel([30000] * 256, -30000, config)
    expect("missing points", (result.i10, result.i90, result.edge_time), (None, None, 0))
    expect("overshoot saturates", result.overshoot, -32768)


# energy

def check_energy():
    samples = stream([0] * 400, [1000] * 400, [4] * 400)
    expect("energy 64 samples", energy(capture_window(samples, 200, PositionConfig(lead=16)), PositionConfig(lead=16)), 1000)
    config = PositionConfig(lead=16, energy_len=255)
    expect("energy cut at window end", energy(capture_window(samples, 200, config), config), 3250)

    config = PositionConfig(pre=128, energy_len=200)
    samples = stream([0] * 400, [1000] * 400, [-300] * 400)
    expect("negative energy", energy(capture_window(samples, 200, config), config), 0xFFFDB610)

    config = PositionConfig(pre=16, energy_len=255)
    samples = stream([0] * 500, [32767] * 500, [-32768] * 500)
    expect("largest energy", energy(capture_window(samples, 200, config), config), 0xC4007800)


# segment start

def check_segment():
    config = PositionConfig(pre=64, seg_offset=10)
    expect("segment in range", segment_start(30, config), (40, False))
    expect("segment at latest", segment_start(54, config), (64, False))
    expect("segment late", segment_start(55, config), (64, True))
    expect("segment without i90", segment_start(None, config), (64, True))
    expect("segment latest for pre 100", segment_start(30, PositionConfig(pre=100, seg_offset=10)), (28, True))


# packet and record

def packet_case(seg_ch=1):
    config = PositionConfig(pre=64, lead=16, seg_ch=seg_ch, final=(10000, -30000, 0))
    samples = stream(ramp_gate(), [30000] * 381, [0] * 381)
    return link_packet(capture_window(samples, 70, config), config)


def check_packet():
    packet = packet_case()
    expect("packet length", len(packet), 136)
    expect("packet measurements", packet[:8], [0xD2, 16, 0, 0, 0x8000, 0, 0, 0])
    expect("packet segment", packet[8:], [30000] * 128)
    expect("segment channel 3 taken as 2", packet_case(seg_ch=3)[0] >> 7, 2)

    fit = dict(a1=0xD120, a2=0x2328, c=0xFFFB, radius=30000, freq=0x0800, decay=0x0100, flags=2)
    wanted = [0xD8520007, 0x00100000, 0x00008000, 0x00007530, 0, 0xD1202328, 0x08000100, 0xFFFFFFFB]
    expect("record words", record_words(packet, 3, fit, 7), wanted)


# register writes

def check_registers():
    config = PositionConfig(offset=(-2, 3, 0), gain=(0x4000, -0x4000, 0x6000), final=(-1, 2, 3), level=-5,
                            slope=300, trig_ch=2, trig_fall=1, pre=100, lead=20, seg_ch=0, seg_offset=7,
                            energy_len=200)
    wanted = [(0x1C4, 0x4000FFFE), (0x1C8, 0xC0000003), (0x1CC, 0x60000000), (0x1D0, 0x012CFFFB),
              (0x1D4, 0x00146406), (0x1D8, 0x0000C807), (0x1DC, 0x0002FFFF), (0x1E0, 0x00000003)]
    expect("register writes", register_writes(3, config), wanted)


def main():
    for check in (check_correction, check_trigger, check_ramp, check_falling, check_energy, check_segment,
                  check_packet, check_registers):
        check()
    if failures:
        print(f"selftest: {len(failures)} failed")
        return 1
    print("selftest: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
