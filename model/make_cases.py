#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import burdekin_model as bm  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"

FRAME_GAP = 198         # beat 0 gap for one frame every 200 cycles
RESET_SEGMENT = 200     # frames between resets, so that the records of frame 127 get out
NO_TONE = 0xFFFFFFFF
META_LINES = 11


# TAP SETS
def quantize(coefficients):
    """Scale to unity DC gain in Q1.15 and put the rounding residue on the largest tap."""
    total = sum(coefficients)
    taps = [round(c * 32768 / total) for c in coefficients]
    largest = max(range(len(taps)), key=lambda k: abs(taps[k]))
    taps[largest] += 32768 - sum(taps)
    return taps


# Least-asymmetric Daubechies low-pass of 16 taps (symlet sym8), published values.
SYM8 = quantize([
    0.0018899503327594609, -0.0003029205147213668, -0.01495225833704823,
    0.003808752013890615, 0.049137179673607506, -0.027219029917056003,
    -0.05194583810770904, 0.3644418948353314, 0.7771857517005235,
    0.4813596512583722, -0.061273359067658524, -0.1432942383508097,
    0.007607487324917605, 0.03169508781149298, -0.0005421323317911481,
    -0.0033824159510061256,
])

DEFAULT = list(bm.DEFAULT_TAPS)
LOUD = [2 * t for t in DEFAULT]     # DC gain of 2 per level, so deep levels saturate


def check_orthogonal(taps, limit=64):
    # Double shifts of an orthogonal low-pass are uncorrelated, and its own
    # energy is half the square of its sum, up to Q1.15 rounding.
    for shift in range(0, len(taps), 2):
        product = sum(taps[k] * taps[k + shift] for k in range(len(taps) - shift))
        expected = 32768 * 32768 // 2 if shift == 0 else 0
        if abs(product - expected) > limit * 32768:
            raise ValueError(f"taps not orthogonal at shift {shift}")


# SIGNALS
def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def mixture(seed, count, loud=(1, 6)):
    """count frames of tones, noise and DC; the loud channels reach full scale."""
    rng = random.Random(seed)
    channels = []
    for channel in range(bm.CHANNELS):
        dc = rng.randint(-3000, 3000)
        tones = []
        for band in rng.sample(range(bm.BANDS), 3):
            frequency = (2 * band + 1) * 1000 + rng.uniform(-600, 600)
            tones.append((frequency, rng.uniform(800, 5000), rng.uniform(0, 2 * math.pi)))
        if channel in loud:
            dc = 9000 if channel % 2 else -9000
            scale = 27000 / sum(amplitude for _, amplitude, _ in tones)
            tones = [(f, a * scale, p) for f, a, p in tones]
        sigma = rng.uniform(100, 800)
        values = []
        for n in range(count):
            value = dc + rng.gauss(0, sigma)
            for frequency, amplitude, phase in tones:
                value += amplitude * math.sin(2 * math.pi * frequency * n / 512000 + phase)
            values.append(clip16(value))
        channels.append(values)
    return [[channels[c][n] for c in range(bm.CHANNELS)] for n in range(count)]


def tone_frames(bands, count, amplitude=16000):
    frames = []
    for n in range(count):
        frames.append([round(amplitude * math.sin(2 * math.pi * (2 * band + 1) * 1000 * n / 512000))
                       for band in bands])
    return frames


# STIMULUS BUILDER
class Stream:
    """Keeps frames on a fixed period by charging packets and resets to the next frame gap."""

    def __init__(self, frame_gap=FRAME_GAP):
        self.items = []
        self.frame_gap = frame_gap
        self.spent = 0

    def frame(self, samples, mark=False, gap=None):
        if gap is None:
            gap = max(0, self.frame_gap - self.spent)
            if self.frame_gap and self.spent > self.frame_gap:
                raise ValueError("packets overrun the frame period")
        self.items += bm.frame_beats(samples, mark, gap)
        self.spent = 0

    def packet(self, beats, gap):
        self.items.append(beats[0]._replace(gap=gap))
        self.items += [beat._replace(gap=0) for beat in beats[1:]]
        self.spent += gap + len(beats)

    def reset(self, mode, length, gap):
        self.items.append(bm.Reset(mode, length, gap))
        self.spent += gap + length


def malformed_config(mask, taps, length, filler=0x7FFF7FFF7FFF7FFF):
    beats = bm.config_beats(mask, taps)
    beats = [beat._replace(tlast=0) for beat in beats]
    beats += [bm.Beat(filler) for _ in range(length - len(beats))]
    beats = beats[:length]
    beats[-1] = beats[-1]._replace(tlast=1)
    return beats


def sustained(seed, frames, marks, packets=None, frame_gap=FRAME_GAP):
    """Sacrificial frame, then frames 0..frames-1 with packets placed in the gap before a frame."""
    packets = packets or {}
    signal = mixture(seed, frames + 1)
    stream = Stream(frame_gap)
    stream.frame(signal[0], gap=0)
    for n in range(frames):
        if n in packets:
            stream.packet(*packets[n])
        stream.frame(signal[n + 1], mark=n in marks)
    return stream.items


def meta(frames=0, period=200, window=512, bands=None):
    bands = bands or [NO_TONE] * bm.CHANNELS
    return [frames, period] + list(bands) + [window]


# CASES
def case_workload():
    packets = {
        700: (bm.config_beats(0xF7, SYM8), 60),
        1300: (bm.config_beats(0xFF, SYM8), 60),
    }
    items = sustained(1, 2049, {512, 1024, 1536, 2048}, packets)
    return items, meta(frames=2049)


def case_tones():
    # The level-7 path spans about 1,900 input frames from zero history, so
    # the last window starts at frame 1152 to hold steady-state samples only.
    bands = (0, 4, 64, 75, 25, 37, 50, 70)
    frames = 1665
    signal = tone_frames(bands, frames + 1)
    stream = Stream()
    stream.frame(bm.CHANNELS * [0], gap=0)
    for n in range(frames):
        stream.frame(signal[n], mark=n in (1152, 1664))
    return stream.items, meta(window=0, bands=bands)


def case_ready_random():
    packets = {300: (bm.config_beats(0xFF, LOUD), 60)}
    return sustained(3, 1025, {512, 1024}, packets), meta()


def case_ready_stall():
    return sustained(4, 1537, {512, 1024, 1536}), meta()


def case_resets():
    signal = mixture(5, 3000)
    position = iter(range(len(signal)))
    stream = Stream()

    def frames(count, marks=()):
        for n in range(count):
            stream.frame(signal[next(position)], mark=n in marks)

    def beats_of_frame():
        return bm.frame_beats(signal[next(position)], gap=max(0, FRAME_GAP - stream.spent))

    # segment 0: reset of one cycle about 22 frames after the release at 255
    stream.frame(signal[next(position)], gap=0)
    frames(278)
    stream.reset(0, 1, 100)

    # segment 1: mode 1 reset between the beats of a frame
    frames(201)
    first, second = beats_of_frame()
    stream.items.append(first)
    stream.spent = 0
    stream.reset(1, 3, 0)
    stream.items.append(second._replace(gap=0))

    # segment 2: one frame discarded, then a loud configuration as first packet
    frames(1)
    stream.packet(bm.config_beats(0x5A, LOUD), 40)
    frames(200)
    first, second = beats_of_frame()
    stream.items.append(first)
    stream.spent = 0
    stream.reset(2, 7, 2)
    stream.items.append(second._replace(gap=0))

    # segment 3: reset inside a configuration packet
    frames(200)
    beats = bm.config_beats(0x0F, SYM8)
    stream.packet(beats[:3], 60)
    stream.reset(0, 2, 0)
    stream.items += [beat._replace(gap=0) for beat in beats[3:]]
    stream.spent += 2

    # segments 4 and 5: two resets four cycles apart
    frames(200)
    stream.reset(0, 1, 50)
    stream.reset(0, 3, 4)

    # segment 6: the configuration packet is discarded, so all channels stay on
    stream.packet(bm.config_beats(0x01, SYM8), 20)
    frames(200)
    stream.reset(0, 7, 100)

    # segment 7: reset right before a frame with gap 0
    stream.frame(signal[next(position)], gap=0)
    frames(1025, marks=(512, 1024))
    return stream.items, meta(period=0)


def case_reset_random():
    # The bench starts from random registers and banks, so both sum banks and every
    # history word in use are read before the block has written them.
    signal = mixture(11, 1300)
    position = iter(range(len(signal)))
    stream = Stream()
    stream.frame(signal[next(position)], gap=0)
    for n in range(1025):
        stream.frame(signal[next(position)], mark=n in (512, 1024))

    # reset alone once the readout of window 1 has ended
    stream.reset(0, 1, 60000)

    # first packet offered in the first cycle after the reset, and dropped
    stream.frame(signal[next(position)], gap=0)
    for n in range(RESET_SEGMENT):
        stream.frame(signal[next(position)])
    return stream.items, meta(period=0)


def case_reset_beats():
    signal = mixture(12, 3000)
    position = iter(range(len(signal)))
    stream = Stream()

    def frames(count, gap=None):
        for n in range(count):
            stream.frame(signal[next(position)], gap=gap if n == 0 else None)

    def frame_beats():
        return bm.frame_beats(signal[next(position)])

    def config_beats():
        return bm.config_beats(0x00, LOUD)

    stream.frame(signal[next(position)], gap=0)
    frames(RESET_SEGMENT)

    # FRAME BEATS
    first, second = frame_beats()
    stream.items += [bm.Reset(1, 1, FRAME_GAP), first, second]
    frames(RESET_SEGMENT, gap=0)

    first, second = frame_beats()
    stream.items += [first._replace(gap=FRAME_GAP), bm.Reset(1, 1, 0), second]
    frames(RESET_SEGMENT, gap=0)

    first, second = frame_beats()
    stream.items += [first._replace(gap=FRAME_GAP), bm.Reset(2, 1, 0), second]
    frames(RESET_SEGMENT, gap=0)

    first, second = frame_beats()
    stream.items += [bm.Reset(2, 1, FRAME_GAP), first, second]
    frames(RESET_SEGMENT, gap=0)

    # Frames back to back fill the input queue, so that the mode 3 reset finds a beat waiting.
    for n in range(40):
        stream.frame(signal[next(position)], gap=0)
    first, second = frame_beats()
    stream.items += [bm.Reset(3, 1, 0), first, second]
    frames(RESET_SEGMENT, gap=0)

    # CONFIGURATION BEATS
    # Mask 0 and loud taps change every record, so a packet that was cut short
    # by the reset and still took effect cannot pass unseen.
    for position_in_packet in range(5):
        beats = config_beats()
        before = [beat._replace(gap=0) for beat in beats[:position_in_packet]]
        after = [beat._replace(gap=0) for beat in beats[position_in_packet:]]
        if before:
            before[0] = before[0]._replace(gap=FRAME_GAP)
        stream.items += before + [bm.Reset(1, 1, 0 if before else FRAME_GAP)] + after
        frames(RESET_SEGMENT, gap=0)

    beats = [beat._replace(gap=0) for beat in config_beats()]
    beats[0] = beats[0]._replace(gap=FRAME_GAP)
    stream.items += beats[:2] + [bm.Reset(2, 1, 0)] + beats[2:]
    frames(RESET_SEGMENT, gap=0)

    # configuration packet right after the reset
    beats = [beat._replace(gap=0) for beat in config_beats()]
    stream.items += [bm.Reset(0, 1, FRAME_GAP)] + beats
    frames(RESET_SEGMENT, gap=0)
    return stream.items, meta(period=0)


def case_mask_drain():
    # Window 0 keeps two channels only, because the testbench drains one
    # record every 1,000 cycles here and eight channels would need 608,000.
    packets = {
        0: (bm.config_beats(0x81, DEFAULT), 40),
        200: (bm.config_beats(0x24, DEFAULT), 60),
        700: (bm.config_beats(0x0C, DEFAULT), 60),
        1200: (bm.config_beats(0x21, DEFAULT), 60),
    }
    return sustained(6, 2049, {512, 1024, 1536, 2048}, packets), meta()


def case_single_channel():
    signal = mixture(7, 1538)
    stream = Stream()
    stream.frame(signal[0], gap=0)
    stream.packet(bm.config_beats(0x01, DEFAULT), 40)
    for n in range(1537):
        if n == 300:
            stream.packet(bm.config_beats(0x07, DEFAULT), 60)
        # Channel 7 alone sets every bit of the channel number that the parent check compares.
        if n == 800:
            stream.packet(bm.config_beats(0x80, DEFAULT), 60)
        stream.frame(signal[n + 1], mark=n in (512, 1024, 1536))
    return stream.items, meta()


def case_fast_input():
    items = sustained(8, 1025, {512, 1024}, frame_gap=0)
    return items, meta(period=0)


def case_malformed():
    def short_frame(samples, mark=False):
        first, _ = bm.frame_beats(samples, mark)
        return [first._replace(tlast=1)]

    def long_frame(samples, mark=False, third_user=0):
        first, second = bm.frame_beats(samples, mark)
        third = bm.Beat(bm.pack16(samples[4:8][::-1]), 1, third_user)
        return [first, second._replace(tlast=0), third]

    # Window 1 runs on half taps (ties at every odd pair sum) and on a tap of
    # -32768 whose high-pass flip is +32768.
    seven_taps = SYM8[:8] + [0, 0, 0, 0, 0, 0, -32768, 16384]
    three_taps = [16384, 16384] + [0] * 14

    junk = mixture(90, 16, loud=range(8))
    packets = {
        50: (short_frame(junk[0]), 80),
        120: (long_frame(junk[1]), 50),
        150: (malformed_config(0xEF, seven_taps, 7), 40),
        300: (short_frame(junk[2], mark=True), 80),
        400: (malformed_config(0xFE, three_taps, 3), 40),
        450: (long_frame(junk[3], third_user=2), 30),
        513: (long_frame(junk[4], mark=True), 30),
        600: (short_frame(junk[5]), 10),
        601: (long_frame(junk[6]), 100),
        800: (long_frame(junk[7], mark=True), 60),
    }
    items = sustained(9, 1025, {100, 511, 512, 1024}, packets)
    return items, meta()


def case_window_numbers():
    # Window numbers 64 and up need 32,768 frames, so windows 0 to 59 run with every
    # channel disabled and no input gap. Four channels start at window 60, early enough
    # for the level-7 path to settle before window 64 changes the taps and adds channel 1.
    first_busy = 60 * bm.MIN_WINDOW
    last_start = 64 * bm.MIN_WINDOW
    frames = last_start + bm.MIN_WINDOW + 1
    signal = mixture(10, frames + 1)
    packets = {
        first_busy - 100: (bm.config_beats(0xA5, SYM8), 20),
        last_start - 100: (bm.config_beats(0xA7, DEFAULT), 20),
    }
    stream = Stream(frame_gap=0)
    stream.frame(signal[0], gap=0)
    stream.packet(bm.config_beats(0x00, DEFAULT), 40)
    for n in range(frames):
        if n in packets:
            stream.packet(*packets[n])
        stream.frame(signal[n + 1], mark=n > 0 and n % bm.MIN_WINDOW == 0)
    return stream.items, meta(period=0)


def case_hold_stall():
    # Windows 1 and 2 have no channel on, so they make no band-0 job that could throttle
    # the input while the result stream is stalled, and frame 1536 arrives on time.
    packets = {
        300: (bm.config_beats(0x00, DEFAULT), 60),
        1300: (bm.config_beats(0xFF, SYM8), 60),
    }
    return sustained(13, 2049, {512, 1024, 1536, 2048}, packets), meta()


def case_hold_fast():
    packets = {
        300: (bm.config_beats(0x00, DEFAULT), 20),
        1300: (bm.config_beats(0xFF, SYM8), 20),
    }
    items = sustained(14, 2049, {512, 1024, 1536, 2048}, packets, frame_gap=0)
    return items, meta(period=0)


def held_reset(stream_seed, after_seed):
    packets = {
        300: (bm.config_beats(0x00, DEFAULT), 20),
        1300: (bm.config_beats(0xFF, SYM8), 20),
    }
    items = sustained(stream_seed, 1541, {512, 1024, 1536}, packets, frame_gap=0)

    # Frames 1537 to 1540 fill the eight-beat input queue behind the held frame 1536. The reset
    # comes 12,000 cycles later, about a third of the way through the hold, and the first beat of
    # the next frame waits through it and starts the packet that the block drops.
    signal = mixture(after_seed, 1026)
    items += [bm.Reset(3, 1, 12000)] + bm.frame_beats(signal[0])
    for n in range(1025):
        items += bm.frame_beats(signal[n + 1], mark=n in (512, 1024))
    return items, meta(period=0)


def case_hold_reset():
    return held_reset(15, 16)


def case_hold_reset_full():
    return held_reset(17, 18)


def case_config_after_frame():
    # Each packet starts the given number of cycles after the last beat of the frame before it,
    # mostly at once, and always at once behind the window-start frames 0, 512 and 1024.
    after = {
        0: 0, 40: 0, 127: 0, 200: 1, 255: 0, 383: 2, 450: 0, 512: 0,
        600: 3, 767: 0, 900: 4, 1023: 0, 1024: 0, 1100: 1,
    }
    # The packet after frame 450 is the last one before window 1, so window 1 runs on the symlet taps.
    packets = {}
    for frame, gap in after.items():
        taps = SYM8 if frame == 450 else DEFAULT
        packets[frame + 1] = (bm.config_beats(0xFF, taps), gap)
    return sustained(19, 1153, {512, 1024}, packets), meta()


def case_scan_shift():
    # Frames back to back, each shift with both streams idle and a reset of one cycle as scan_en
    # falls. The shifts land in a level-7 burst, in the readout of window 0 and between them.
    signal = mixture(20, 3000)
    position = iter(range(len(signal)))
    items = []

    def frames(count, marks=()):
        items.extend(bm.frame_beats(signal[next(position)]))
        for n in range(count):
            items.extend(bm.frame_beats(signal[next(position)], mark=n in marks))

    for count, marks, length in ((200, (), 3000), (720, (512,), 3000), (129, (), 2500)):
        frames(count, marks)
        items += [bm.Shift(length, 2), bm.Reset(0, 1, 0)]

    frames(1025, (512, 1024))
    return items, meta(period=0)


CASES = {
    "workload": case_workload,
    "tones": case_tones,
    "ready_random": case_ready_random,
    "ready_stall": case_ready_stall,
    "resets": case_resets,
    "mask_drain": case_mask_drain,
    "single_channel": case_single_channel,
    "fast_input": case_fast_input,
    "malformed": case_malformed,
    "window_numbers": case_window_numbers,
    "reset_random": case_reset_random,
    "reset_beats": case_reset_beats,
    "hold_stall": case_hold_stall,
    "hold_fast": case_hold_fast,
    "hold_reset": case_hold_reset,
    "hold_reset_full": case_hold_reset_full,
    "config_after_frame": case_config_after_frame,
    "scan_shift": case_scan_shift,
}


# OUTPUT
def write_case(name):
    items, words = CASES[name]()
    clips = [0, 0]
    records = bm.run(items, clips)
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)

    stimulus = [bm.encode_item(item) for item in items] + [bm.encode_item(None)]
    expect = [bm.encode_record(record) for record in records] + [bm.encode_record(None)]
    assert len(words) == META_LINES
    (folder / "stimulus.hex").write_text(bm.hex_lines(stimulus))
    (folder / "expect.hex").write_text(bm.hex_lines(expect))
    (folder / "meta.hex").write_text("".join(f"{word:08x}\n" for word in words))

    band0 = sum(1 for record in records if record.tuser == 0)
    segments = sum(1 for item in items if isinstance(item, bm.Reset)) + 1
    print(f"{folder.relative_to(ROOT)}: {len(items)} items, {segments} segments, "
          f"{band0} band-0 and {len(records) - band0} RMS records, "
          f"saturated outputs {clips[0]} low {clips[1]} high")


def main(names):
    check_orthogonal(SYM8)
    check_orthogonal(DEFAULT)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit(f"unknown case: {' '.join(unknown)} (cases: {' '.join(CASES)})")
    for name in names or CASES:
        write_case(name)


if __name__ == "__main__":
    main(sys.argv[1:])
