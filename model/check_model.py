"""Self-checks of the reference model; run `python3 model/check_model.py` (add --break to see it fail on a flipped FFT kernel)."""

import argparse
import sys

import numpy as np

import dfs_model as dm

# Error magnitude bound for inputs of at most 8000 per part: stages 1 and 2 add
# only the rs() rounding (0.71), stages 3 and 4 add rs() plus half of the
# twiddle rounding (0.71) and coefficient error (0.49 at |v| = 11314).
FFT_ERROR_BOUND = 2 * 0.71 + 2 * (0.71 + (0.71 + 0.49) / 2)
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    print(("ok    " if condition else "FAIL  ") + message)


# FFT AGAINST NUMPY
def check_fft():
    rng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(2000):
        parts = rng.integers(-8000, 8001, size=(16, 2))
        vector = [(int(re), int(im)) for re, im in parts]
        result = np.array([complex(re, im) for re, im in dm.fft16(vector)])
        expected = np.fft.fft(parts[:, 0] + 1j * parts[:, 1]) / 16
        worst = max(worst, float(np.max(np.abs(result - expected))))
    check(worst <= FFT_ERROR_BOUND, f"fft16 against numpy forward FFT / 16, worst error {worst:.2f} LSB")


# SUBCHANNEL ORDER
def tone(frequency, rate, length, amplitude=1000.0):
    phase = 2 * np.pi * frequency / rate * np.arange(length)
    samples = amplitude * np.exp(1j * phase)
    return [(int(round(value.real)), int(round(value.imag))) for value in samples]


def check_subchannels():
    cases = [
        (0, 20e6, 10),
        (0, -10e6, 7),
        (0, 0.0, 8),
        (0, -80e6, 0),
        (0, 70e6, 15),
        (1, 40e6, 10),
        (1, -20e6, 7),
    ]
    for stream, frequency, expected in cases:
        rate = (160e6, 320e6)[stream]
        history = tone(frequency, rate, 8 * 40)
        peaks = {int(np.argmax(dm.channelize(history, frame))) for frame in range(20, 40)}
        label = f"rx{stream} tone at {frequency / 1e6:+.0f} MHz in subchannel {expected} (got {sorted(peaks)})"
        check(peaks == {expected}, label)


# FLOAT ENCODING
def check_float():
    rng = np.random.default_rng(3)
    exact = True
    for mantissa_bits, value_bits in ((7, 32), (11, 40), (13, 40)):
        randoms = [int(v) for v in rng.integers(0, 1 << value_bits, 5000, dtype=np.uint64)]
        for value in list(range(1 << mantissa_bits)) + randoms + [(1 << value_bits) - 1]:
            packed = dm.encode(value, mantissa_bits)
            decoded = dm.decode(packed, mantissa_bits)
            exponent = packed >> mantissa_bits
            if value < (1 << mantissa_bits):
                exact &= decoded == value and exponent == 0
            else:
                exact &= value - (1 << exponent) < decoded <= value
                exact &= (packed >> (mantissa_bits - 1)) & 1 == 1 and exponent <= 29
    check(exact, "encode/decode round trip truncates to M significant bits")

    check(dm.encode(1 << 39, 11) >> 11 == 29, "largest power 2^31 takes exponent 29 in smooth")
    check(dm.encode(0xFFFFFFFF, 7) == (25 << 7) | 0x7F, "peak of 2^32-1 packs as e=25, f=127")

    quiet = all(dm.decode(dm.encode(level, bits), bits) == level for level in range(256, 512) for bits in (11, 13))
    check(quiet, "quiet levels of P around 1 keep every bit (at least 8 significant bits)")


# RECORD AND EVENT PACKING
def check_packing():
    record = dm.pack_record(
        arrival=0xABCDEF, width=0x123, peak=0x456, centre=0x78, span=0x9, stream=1, truncated=1, closed=0
    )
    check(record == 0x3978456123ABCDEF, f"record packing {record:016X}")
    fields = dm.Record.unpack(0x4F00FFF0010000FF)
    check(
        fields == dm.Record(0x0000FF, 0x001, 0xFFF, 0x00, 0xF, 0, 0, 1),
        "record unpacking of a closed rx0 record",
    )

    event = dm.pack_event(0x89ABCDEF, template=5, stream=1, count=0x42, width=0xFED, centre=0x5A)
    check(event == 0x5AFED42D89ABCDEF, f"event packing {event:016X}")

    context = dm.pack_context(smooth=0xFFFF, floor=0, active=1, forced=0, run=0x3FF)
    check(context == 0x3FFFC0000BFF, f"context packing {context:012X}")


# MERGER AND MATCHER RULES
def check_matcher():
    template = dm.Template(width_min=10, width_max=20, pri_min=100, pri_max=200, count=3, span_max=2, enable=1)
    matcher = dm.Matcher()
    matcher.active[4] = template
    arrivals = [1000, 1050, 1150, 1500, 1600, 1750, 1800]
    events = []
    for arrival in arrivals:
        word = dm.pack_record(arrival, 16, 0, 0x80, 1, 1, 0, 0)
        events += matcher.match(word, arrival + 5000)
    expected = [dm.pack_event(1750, 4, 1, 3, 16, 0x80)]
    check(events == expected, "tracker ignores a duplicate, counts in range, restarts past PRI_MAX")

    matcher = dm.Matcher()
    matcher.active[2] = template
    events = []
    for arrival, tick in ((0xFFFF80, 0xFFFFFF90), (0xFFFFF0, 0x00000004), (0x0000A0, 0x000000B0)):
        events += matcher.match(dm.pack_record(arrival, 16, 0, 0x80, 1, 0, 0, 0), tick)
    expected = [dm.pack_event(0x000000A0, 2, 0, 3, 16, 0x80)]
    check(events == expected, "arrival32 borrows across the 32-bit wrap of the tick counter")

    merger = dm.Merger()
    for subchannel in (3, 4, 9):
        merger.take(0, 0, subchannel, 100, 0)
    merger.take(0, 1, 5, 100, 2)
    merger.end_frame(0, 1, 4095)
    check(merger.readable(0) == [], "a closed pulse waits for the open pulse in the earlier slot")
    merger.end_frame(0, 2, 4095)
    records = [dm.Record.unpack(word) for word in merger.readable(0)]
    check(
        [(r.centre, r.span, r.width) for r in records] == [(0x40, 2, 4), (0x90, 0, 2)],
        "merger widens the mask and closes a pulse with no decision in the frame",
    )

    # subchannels 4 and 6 open two entries, and 5 in the next frame bridges them
    merger = dm.Merger()
    for subchannel in (4, 6):
        merger.take(0, 256, subchannel, 100, 512)
    merger.end_frame(0, 256, 4095)
    for subchannel in (4, 5, 6):
        merger.take(0, 257, subchannel, 300, 514)
    for frame in (257, 258):
        merger.end_frame(0, frame, 4095)
    records = [dm.Record.unpack(word) for word in merger.readable(0)]
    check(
        [(r.arrival, r.width, r.centre, r.span, r.peak) for r in records] == [(512, 4, 0x50, 2, dm.encode(300, 7))],
        "merger joins two entries that one decision bridges into one record",
    )

    # two long pulses on 1 and 14, and 20 short ones on 7 that close while both are open
    merger = dm.Merger()
    shorts = range(2, 42, 2)
    words = []
    for frame in range(82):
        if frame <= 60:
            merger.take(0, frame, 1, 100, 2 * frame)
        if frame <= 80:
            merger.take(0, frame, 14, 100, 2 * frame)
        if frame in shorts:
            merger.take(0, frame, 7, 100, 2 * frame)
        merger.end_frame(0, frame, 4095)
        words += merger.readable(0)
        if frame == 60:
            held = len(words)
        if frame == 61:
            behind = sorted(merger.written[0])
    arrivals = [dm.Record.unpack(word).arrival for word in words]
    check(merger.dropped[0] == 0 and held == 0, "closed pulses behind two open ones free their entries")
    check(
        behind == list(range(2, 22)) and arrivals == [0, 0] + [2 * frame for frame in shorts],
        "their slots are final once one of the two closes, and they are read after the other",
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="broken", action="store_true", help="flip the FFT kernel sign")
    args = parser.parse_args()
    if args.broken:
        dm.KERNEL_SIGN = 1

    check_fft()
    check_subchannels()
    check_float()
    check_packing()
    check_matcher()

    if failures:
        print(f"{len(failures)} check(s) failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
