from model.fit import fit_segment
from model.position import MEASUREMENT_WORDS, signed16

RECORD_WORDS = 8


def halves(high, low):
    return (high & 0xFFFF) << 16 | low & 0xFFFF


def record_words(packet, position, fit, event=0):
    flags = packet[0]
    segment_channel = flags >> 7 & 3

    word0 = position << 30 | segment_channel << 28 | (fit["flags"] & 3) << 26 | (flags & 0x7F) << 16 | event & 0xFFFF
    return [
        word0,
        halves(packet[1], packet[2]),
        halves(packet[3], packet[4]),
        halves(packet[5], fit["radius"]),
        halves(packet[6], packet[7]),
        halves(fit["a1"], fit["a2"]),
        halves(fit["freq"], fit["decay"]),
        signed16(fit["c"]) & 0xFFFFFFFF,
    ]


def segment_of(packet):
    return [signed16(word) for word in packet[MEASUREMENT_WORDS:]]


def event_record(packet, position, event=0):
    return record_words(packet, position, fit_segment(segment_of(packet)), event)
