from dataclasses import dataclass

WINDOW = 256
SEGMENT = 128
MEASUREMENT_WORDS = 8


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# correction

def correct(x, offset, gain):
    return sat16(((x - offset) * gain + 8192) >> 14)


def correct_sample(data, config):
    return tuple(correct(signed16(data >> 16 * channel), config.offset[channel], config.gain[channel])
                 for channel in range(3))


def pack_sample(channels):
    return sum((value & 0xFFFF) << 16 * channel for channel, value in enumerate(channels))


# trigger

def trigger_condition(prev, cur, config):
    if config.trig_fall:
        return prev > config.level and cur <= config.level and prev - cur >= config.slope
    return prev < config.level and cur >= config.level and cur - prev >= config.slope


def trigger_indices(corrected, config):
    if config.trig_ch == 3:
        return []

    indices = []
    prev = 0
    for index, sample in enumerate(corrected):
        cur = sample[config.trig_ch]
        if trigger_condition(prev, cur, config):
            indices.append(index)
        prev = cur
    return indices


# capture window

def window_fits(trigger, config, count):
    return trigger - config.pre >= 0 and trigger - config.pre + WINDOW <= count


def capture_window(corrected, trigger, config):
    first = trigger - config.pre
    return [[corrected[first + k][channel] for k in range(WINDOW)] for channel in range(3)]


def at(samples, index, config):
    return samples[index + config.pre]


def search_indices(config):
    return range(-config.lead, WINDOW - config.pre)


# extraction

@dataclass
class ChannelResult:
    base: int
    p10: int
    p90: int
    rising: bool
    i10: int | None
    i90: int | None
    edge_time: int
    peak: int
    overshoot: int


def base_level(samples, config):
    first = -config.lead - 16
    return sum(at(samples, first + k, config) for k in range(16)) >> 4


def step_points(base, final):
    difference = final - base
    return base + (difference * 6554 >> 16), base + (difference * 58982 >> 16)


def reaches(sample, point, rising):
    return sample >= point if rising else sample <= point


def crossing_points(samples, p10, p90, rising, config):
    i10 = None
    for index in search_indices(config):
        sample = at(samples, index, config)
        if i10 is None and reaches(sample, p10, rising):
            i10 = index
        if i10 is not None and reaches(sample, p90, rising):
            return i10, index
    return i10, None


def extract_channel(samples, final, config):
    base = base_level(samples, config)
    p10, p90 = step_points(base, final)
    rising = final > base
    i10, i90 = crossing_points(samples, p10, p90, rising, config)
    edge_time = i90 - i10 if i90 is not None else 0

    searched = [at(samples, index, config) for index in search_indices(config)]
    peak = max(searched) if rising else min(searched)
    overshoot = sat16(peak - final) if rising else sat16(final - peak)
    return ChannelResult(base, p10, p90, rising, i10, i90, edge_time, peak, overshoot)


# energy

def energy_sum(window, config):
    last = min(-config.lead + config.energy_len - 1, WINDOW - 1 - config.pre)
    return sum(at(window[1], index, config) * at(window[2], index, config)
               for index in range(-config.lead, last + 1))


def energy(window, config):
    return energy_sum(window, config) >> 8 & 0xFFFFFFFF


# segment selection

def segment_channel(config):
    return min(config.seg_ch, 2)


def segment_start(i90, config):
    latest = SEGMENT - config.pre
    if i90 is None or i90 + config.seg_offset > latest:
        return latest, True
    return i90 + config.seg_offset, False


def segment_samples(window, start, config):
    samples = window[segment_channel(config)]
    return [at(samples, start + k, config) for k in range(SEGMENT)]


# link packet

def flags_word(results, clamped, config):
    word = 0
    for channel, result in enumerate(results):
        if result.i10 is None:
            word |= 1 << channel
        if result.i90 is None:
            word |= 1 << 3 + channel
    return word | clamped << 6 | segment_channel(config) << 7


def link_packet(window, config):
    results = [extract_channel(window[channel], config.final[channel], config) for channel in range(3)]
    start, clamped = segment_start(results[segment_channel(config)].i90, config)
    total = energy(window, config)

    words = [
        flags_word(results, clamped, config),
        results[0].edge_time,
        results[1].edge_time,
        results[2].edge_time,
        results[1].overshoot,
        results[2].overshoot,
        total >> 16,
        total,
    ]
    words += segment_samples(window, start, config)
    return [word & 0xFFFF for word in words]
