import math
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import burdekin_model as bm  # noqa: E402

HAAR = [16384, 16384] + [0] * 14
SATURATE_MAX = 0x07FFFF
SATURATE_MIN = 0xF80000


# STIMULUS PIECES
def constant_frames(samples, count, marks=()):
    items = []
    for n in range(count):
        items += bm.frame_beats(samples(n) if callable(samples) else samples, n in marks, 198)
    return items


def start(config=None):
    """Sacrificial frame for the post-reset discard, then an optional first packet."""
    items = bm.frame_beats([0] * bm.CHANNELS)
    if config is not None:
        items += bm.config_beats(*config)
    return items


def band0(records, segment=0):
    return [((r.tdata >> 40) & 0xFF, (r.tdata >> 32) & 0xFF, r.tdata & 0xFFFFFF)
            for r in records if r.tuser == 0 and r.segment == segment]


def rms_table(records, window):
    table = {}
    for r in records:
        if r.tuser == 1 and (r.tdata >> 40) & 0xFF == window:
            channel = (r.tdata >> 32) & 0xFF
            band = (r.tdata >> 24) & 0xFF
            table[channel, band] = (r.tdata & 0xFFFFFF, r.tdata >> 48)
    return table


# BAND MAPPING
TONE_BANDS = (0, 4, 64, 75)


@pytest.fixture(scope="module")
def tone_records():
    # The last window starts late enough to see no zero-history transient.
    def samples(n):
        tones = [round(16000 * math.sin(2 * math.pi * (2 * b + 1) * 1000 * n / 512000))
                 for b in TONE_BANDS]
        return tones + [0] * 4

    return bm.run(start() + constant_frames(samples, 1665, marks=(1152, 1664)))


@pytest.mark.parametrize("channel", range(len(TONE_BANDS)))
def test_tone_is_loudest_in_its_band(tone_records, channel):
    table = rms_table(tone_records, 1)
    levels = [table[channel, band][0] for band in range(bm.BANDS)]
    assert levels.index(max(levels)) == TONE_BANDS[channel]


def test_children_follow_gray_code():
    # Natural index n of frequency index f is f xor (f >> 1).
    assert bm.children(0) == (0, 1)
    assert bm.children(1) == (3, 2)
    assert bm.children(2) == (4, 5)
    assert bm.children(37) == (75, 74)


# FILTER ARITHMETIC
@pytest.mark.parametrize("taps, window, expected", [
    ([1] + [0] * 15, [16384] + [0] * 15, 1),                # +0.5 rounds up
    ([1] + [0] * 15, [16383] + [0] * 15, 0),
    ([1] + [0] * 15, [-16384] + [0] * 15, 0),               # -0.5 rounds up to 0
    ([1] + [0] * 15, [-16385] + [0] * 15, -1),
    ([3, -2] + [0] * 14, [100000, 50000] + [0] * 14, 6),    # 200000 / 32768 = 6.10
    (HAAR, [-3, 4] + [0] * 14, 1),                          # 16384 / 32768 = 0.5
    ([32767, 32767] + [0] * 14, [300000, 300000] + [0] * 14, 524287),
    ([32767, 32767] + [0] * 14, [-300000, -300000] + [0] * 14, -524288),
    ([32767] * 16, [524287] * 16, 524287),
    ([-32768] * 16, [524287] * 16, -524288),
    ([16384, 16384] + [0] * 14, [524287, 524287] + [0] * 14, 524287),
    ([-32768] + [0] * 15, [-524288] + [0] * 15, 524287),    # +524288 saturates
])
def test_filter_sample(taps, window, expected):
    assert bm.filter_sample(taps, window) == expected


def test_highpass_flip_of_most_negative_tap():
    lowpass = [0] * 14 + [-32768, -32768]
    highpass = bm.highpass_taps(lowpass)
    assert highpass[0] == -32768
    assert highpass[1] == 32768

    # A 16-bit flip would wrap to -32768 and give -524287.
    window = [0, 524287] + [0] * 14
    assert bm.filter_sample(highpass, window) == 524287


def test_band0_rounds_half_up():
    # With Haar taps, 0,1,0,1 averages to +0.5 at level 1 and 0,-1 to -0.5.
    def samples(n):
        return [n % 2, -(n % 2)] + [0] * 6

    records = bm.run(start((0x03, HAAR)) + constant_frames(samples, 128))
    assert band0(records) == [(0, 0, 1), (0, 1, 0)]


def test_band0_saturates_at_both_ends():
    # Two taps of 32767 nearly double the level at every step.
    taps = [32767, 32767] + [0] * 14
    items = start((0x03, taps)) + constant_frames([32767, -32768] + [0] * 6, 128)
    assert band0(bm.run(items)) == [(0, 0, SATURATE_MAX), (0, 1, SATURATE_MIN)]


def test_band0_of_dc_is_exact_with_haar_taps():
    items = start((0xFF, HAAR)) + constant_frames([1000, -777, 5, -5, 32767, -32768, 0, 1], 256)
    expected = [(0, c, v & 0xFFFFFF) for c, v in
                ((0, 1000), (2, 5), (4, 32767), (6, 0), (1, -777), (3, -5), (5, -32768), (7, 1))]
    assert band0(bm.run(items)) == expected * 2


# WINDOWS AND N
def test_mark_at_511_ignored_and_at_512_taken():
    items = start((0x01, bm.DEFAULT_TAPS)) + constant_frames([100] * 8, 1537, marks=(511, 512, 1023, 1024, 1536))
    records = bm.run(items)
    windows = [window for window, _, _ in band0(records)]
    assert windows == [0] * 4 + [1] * 4 + [2] * 4
    for window in (0, 1, 2):
        table = rms_table(records, window)
        assert sorted(table) == [(0, band) for band in range(bm.BANDS)]
        assert {count for _, count in table.values()} == {4}


def test_long_window_counts_every_release():
    items = start((0x01, bm.DEFAULT_TAPS)) + constant_frames([100] * 8, 1513, marks=(511, 1000, 1512))
    records = bm.run(items)
    assert {count for _, count in rms_table(records, 0).values()} == {7}
    assert {count for _, count in rms_table(records, 1).values()} == {4}
    assert [window for window, _, _ in band0(records)][6:8] == [0, 1]


def test_rms_value():
    assert bm.rms_value(17, 4) == (2, 4)
    assert bm.rms_value(15, 4) == (1, 4)
    assert bm.rms_value(4 * 524288 ** 2, 4) == (524288, 4)
    assert bm.rms_value(70000 * 2 ** 38, 70000) == (math.isqrt(70000 * 2 ** 38 // 65535), 65535)
    assert bm.rms_value(140000 * 2 ** 38, 140000) == (math.isqrt(2 ** 39 - 1), 65535)


def test_rms_records_order_and_fields():
    items = start((0x82, bm.DEFAULT_TAPS)) + constant_frames([0] * 8, 1025, marks=(512, 1024))
    rms = [r.tdata for r in bm.run(items) if r.tuser == 1]
    assert len(rms) == 2 * bm.BANDS * 2
    expected = [(window, channel, band) for window in (0, 1) for channel in (1, 7)
                for band in range(bm.BANDS)]
    assert [(d >> 40 & 0xFF, d >> 32 & 0xFF, d >> 24 & 0xFF) for d in rms] == expected
    assert {d & 0xFFFFFF for d in rms} == {0}
    assert {d >> 48 for d in rms} == {4}


def test_channel_restarts_from_zero_history():
    # Channel 1 is off in window 1, so in window 2 it must match a run in
    # which it stayed on and saw zero input until frame 1024.
    def samples(n, muted):
        second = 0 if muted and n < 1024 else 3000 + n % 7 * 900
        return [500, second] + [0] * 6

    def channel1_in_window2(muted, masks):
        items = start((masks[0], bm.DEFAULT_TAPS))
        for n in range(1300):
            if n in (300, 700):
                items += bm.config_beats(masks[n // 400 + 1], bm.DEFAULT_TAPS)
            items += bm.frame_beats(samples(n, muted), n in (512, 1024), 198)
        return [value for window, channel, value in band0(bm.run(items))
                if window == 2 and channel == 1]

    restarted = channel1_in_window2(False, (0x03, 0x01, 0x03))
    assert len(restarted) == 2
    assert restarted == channel1_in_window2(True, (0x03, 0x03, 0x03))


# RESETS
def test_first_packet_after_reset_is_discarded():
    frames = constant_frames([1] * 8, 128)
    discarded = bm.run(bm.config_beats(0x01, HAAR) + frames)
    taken = bm.run(start((0x01, HAAR)) + frames)
    assert [channel for _, channel, _ in band0(discarded)] == list(bm.CHANNEL_ORDER)
    assert band0(taken) == [(0, 0, 1)]


@pytest.mark.parametrize("mode, releases", [(0, 1), (1, 0), (2, 1)])
def test_reset_between_frame_beats(mode, releases):
    # Mode 1 drops the second beat with the reset, so the next frame is the
    # one discarded and only 127 frames remain.
    first, second = bm.frame_beats([7] * 8, gap=198)
    items = (start((0x01, HAAR)) + constant_frames([3] * 8, 300)
             + [first, bm.Reset(mode, 1), second] + constant_frames([5] * 8, 128))
    records = bm.run(items)
    assert len(band0(records, 0)) == 2
    channels = [channel for _, channel, _ in band0(records, 1)]
    assert channels == list(bm.CHANNEL_ORDER) * releases


def test_reset_restarts_windows_and_settings():
    items = (start((0x01, HAAR)) + constant_frames([3] * 8, 600, marks=(512,))
             + [bm.Reset(0, 7)] + start() + constant_frames([3] * 8, 513, marks=(512,)))
    records = bm.run(items)
    assert [(r.segment, r.tuser) for r in records if r.segment == 1][:8] == [(1, 0)] * 8
    assert {window for window, _, _ in band0(records, 1)} == {0}
    assert len(rms_table([r for r in records if r.segment == 1], 0)) == bm.CHANNELS * bm.BANDS


# MALFORMED PACKETS
GOOD = [1000, 0, -777, 0, 0, 0, 0, 0]
GOOD_BAND0 = [(0, 0, 1000), (0, 2, -777 & 0xFFFFFF)]
JUNK = bm.pack16([20000] * 4)


def test_malformed_frames_are_dropped():
    first, second = bm.frame_beats([20000] * 8, gap=198)
    short_frame = [first._replace(tlast=1)]
    three_beats = [first, second._replace(tlast=0), bm.Beat(JUNK, 1)]
    four_beats = [first, second._replace(tlast=0), bm.Beat(JUNK), bm.Beat(JUNK, 1)]

    good = constant_frames(GOOD, 128)
    items = (start((0x05, HAAR)) + good[:20] + short_frame + good[20:60] + three_beats
             + good[60:100] + four_beats + good[100:])
    assert band0(bm.run(items)) == GOOD_BAND0


def test_beats_after_the_fifth_are_ignored():
    seven = [beat._replace(tlast=0) for beat in bm.config_beats(0x05, HAAR)]
    seven += [bm.Beat(JUNK), bm.Beat(JUNK, 1)]
    items = start() + seven + constant_frames(GOOD, 128)
    assert band0(bm.run(items)) == GOOD_BAND0


def test_short_config_keeps_written_beats():
    # Three beats write the mask and h[0..7], so h[8..15] stay zero.
    three = bm.config_beats(0x05, HAAR)[:3]
    three[-1] = three[-1]._replace(tlast=1)
    items = start((0xFF, [0] * 16)) + three + constant_frames(GOOD, 128)
    assert band0(bm.run(items)) == GOOD_BAND0


def test_config_ending_on_first_beat_sets_mask_only():
    items = start() + [bm.Beat(0x02, 1, 2)] + constant_frames([1] * 8, 128)
    assert [channel for _, channel, _ in band0(bm.run(items))] == [1]


# CASE FILES
def test_item_encoding_round_trip():
    items = [bm.Beat(0x0123456789ABCDEF, 1, 3, 198), bm.Reset(2, 7, 5), bm.Beat(0, 0, 2, 0)]
    assert [bm.decode_item(bm.encode_item(item)) for item in items] == items
    assert f"{bm.encode_item(bm.Reset(1, 3, 0)):024x}" == "000001100000000000000003"
    assert bm.decode_item(bm.encode_item(None)) is None


CASES = sorted(path.name for path in (ROOT / "tests" / "cases").iterdir() if path.is_dir())


@pytest.mark.parametrize("name", CASES)
def test_case_files_match_model(name):
    folder = ROOT / "tests" / "cases" / name
    records = bm.run(bm.read_stimulus(folder / "stimulus.hex"))
    expected = [bm.encode_record(r) for r in records] + [bm.encode_record(None)]
    lines = (folder / "expect.hex").read_text().split()
    assert lines == [f"{word:024x}" for word in expected]
    assert len((folder / "meta.hex").read_text().split()) == 11
