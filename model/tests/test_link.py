import random
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import link  # noqa: E402

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "link"
CASE_FILES = sorted(CASES.glob("*.txt"))


def random_segment(rng):
    return link.Segment(image=rng.randrange(16), index=rng.randrange(1 << 16), gx=rng.randrange(128),
                        gy=rng.randrange(128), plane=rng.randrange(4), first_row=rng.randrange(16),
                        rows_minus_one=rng.randrange(16), columns_minus_one=rng.randrange(16))


# CHECK CODES

def msb_first(data):
    return [int("{:08b}".format(byte)[::-1], 2) for byte in data]


def test_crc32_known_answer():
    # CRC-32/MPEG-2 of "123456789", fed most significant bit first.
    crc = 0xFFFFFFFF
    for byte in msb_first(b"123456789"):
        crc = link.crc32_bits(crc, byte, 8)
    assert crc == 0x0376E6E7


def test_crc8_known_answer():
    # CRC-8/SMBUS of "123456789".
    value = sum(byte << (8 * k) for k, byte in enumerate(msb_first(b"123456789")))
    assert link.crc8(value, 72) == 0xF4


def test_crc32_word_step_matches_serial():
    rng = random.Random(1)
    for _ in range(300):
        crc, word = rng.getrandbits(32), rng.getrandbits(56)
        assert link.crc32_word(crc, word) == link.crc32_bits(crc, word, 56)


# FRAMES

def test_frame_round_trip_and_layout():
    rng = random.Random(2)
    for count in (0, 1, 2, 3, 55, 83, 84):
        segment = random_segment(rng)
        tokens = [rng.getrandbits(20) for _ in range(count)]
        kind = link.KIND_DATA if count == 84 else link.KIND_LAST
        frame = link.Frame(kind, rng.randrange(256), rng.randrange(256), segment, tokens,
                           rng.randrange(4), rng.randrange(16))
        words = frame.words()
        payload_words = -(-20 * count // 56)
        assert len(words) == 2 + payload_words and all(0 <= w < 1 << 56 for w in words)
        parsed = link.Frame.parse(words)
        assert (parsed.kind, parsed.seq, parsed.index, parsed.segment, parsed.tokens, parsed.result,
                parsed.error) == (frame.kind, frame.seq, frame.index, segment, tokens, frame.result,
                                  frame.error)
        payload = sum(words[1 + i] << (56 * i) for i in range(payload_words))
        for i, token in enumerate(tokens):
            assert payload >> (20 * i) & 0xFFFFF == token
        assert payload >> (20 * count) == 0
        assert words[0] & 3 == frame.kind and words[0] >> 2 & 0xFF == frame.seq
        assert words[0] >> 10 & 0x7F == count and words[-1] >> 55 == 0


def test_frame_header_fields_at_their_bits():
    segment = link.Segment(image=0xF, index=0, gx=0, gy=0, plane=0, first_row=0, rows_minus_one=0,
                           columns_minus_one=0)
    assert link.Frame(0, 0, 0, segment).words()[0] == 0xF << 25
    segment = link.Segment(0, 0xFFFF, 0x7F, 0x7F, 3, 0xF, 0xF, 0xF)
    words = link.Frame(1, 0xFF, 0xFF, segment, [], 3, 0xF).words()
    assert words[0] == (1 | 0xFF << 2 | 0xFF << 17 | 0xFFFF << 29 | 0x7F << 45 | 0xF << 52)
    assert words[1] >> 32 == (0x7F | 3 << 7 | 0xF << 9 | 0xF << 13 | 3 << 17 | 0xF << 19)


@pytest.mark.parametrize("kind,count,length", [
    (link.KIND_DATA, 84, 32), (link.KIND_LAST, 0, 2), (link.KIND_LAST, 1, 3), (link.KIND_LAST, 2, 3),
    (link.KIND_LAST, 3, 4), (link.KIND_LAST, 4, 4), (link.KIND_LAST, 14, 7), (link.KIND_LAST, 15, 8),
    (link.KIND_LAST, 83, 32), (link.KIND_ABORT, 0, 2), (link.KIND_RESET, 0, 2)])
def test_frame_length_from_token_count(kind, count, length):
    frame = link.Frame(kind, 1, 0, link.Segment(1, 2, 3, 4, 1, 2, 3, 4), list(range(count)),
                       3 if kind == link.KIND_ABORT else 0)
    words = frame.words()
    assert len(words) == link.frame_length(count) == length
    assert link.Frame.parse(words).tokens == list(range(count))


def test_segment_words():
    assert [link.segment_words(n) for n in (0, 4, 84, 168, 256)] == [2, 4, 34, 66, 100]


def test_parse_rejects_a_length_that_disagrees_with_the_header():
    frame = link.Frame(link.KIND_LAST, 9, 2, link.Segment(1, 2, 3, 4, 1, 2, 3, 4), [7, 8, 9, 10])
    words = frame.words()
    longer = words[:-1] + [0] + words[-1:]
    longer[-1] = longer[-1] & ~0xFFFFFFFF | link.frame_crc(longer)
    with pytest.raises(link.LinkError, match="frame of 5 words, header gives 4"):
        link.Frame.parse(longer)
    shorter = words[:2] + words[-1:]
    shorter[-1] = shorter[-1] & ~0xFFFFFFFF | link.frame_crc(shorter)
    with pytest.raises(link.LinkError, match="frame of 3 words, header gives 4"):
        link.Frame.parse(shorter)


@pytest.mark.parametrize("kind,count", [(link.KIND_DATA, 83), (link.KIND_DATA, 0), (link.KIND_ABORT, 1),
                                        (link.KIND_RESET, 1), (link.KIND_RESET, 84)])
def test_parse_rejects_a_token_count_that_the_kind_forbids(kind, count):
    words = link.Frame(kind, 0, 0, link.Segment(0, 0, 0, 0, 0, 0, 0, 0), [0] * count).words()
    with pytest.raises(link.LinkError, match="malformed frame header"):
        link.Frame.parse(words)


def test_frame_crc_detects_errors():
    rng = random.Random(4)
    frame = link.Frame(0, 7, 3, random_segment(rng), [rng.getrandbits(20) for _ in range(84)])
    words = frame.words()
    for _ in range(400):
        damaged = list(words)
        for _ in range(rng.randrange(1, 5)):
            bit = rng.randrange(len(words) * 56)
            damaged[bit // 56] ^= 1 << (bit % 56)
        if damaged == words:
            continue
        with pytest.raises(link.LinkError):
            link.Frame.parse(damaged)
    for lane in range(14):
        # A stuck lane over one word is a burst in one word.
        damaged = list(words)
        damaged[5] ^= (1 << lane) | (1 << (14 + lane)) | (1 << (28 + lane))
        with pytest.raises(link.LinkError):
            link.Frame.parse(damaged)


def test_frame_crc_covers_tail_fields_but_not_itself():
    frame = link.Frame(1, 1, 1, link.Segment(1, 2, 3, 4, 1, 2, 3, 4), [5], 2, 9)
    words = frame.words()
    assert len(words) == 3 and link.frame_crc(words) == words[2] & 0xFFFFFFFF
    damaged = list(words)
    damaged[2] ^= 1 << 50
    with pytest.raises(link.LinkError):
        link.Frame.parse(damaged)


def test_sync_word():
    word = link.sync_word(0xA5, 0x3C)
    assert word & 0xFFFFFF == link.SYNC_MARKER and word >> 24 & 0xFF == 0xA5
    assert link.parse_sync(word) == (0xA5, 0x3C)
    for bit in range(56):
        assert link.parse_sync(word ^ 1 << bit) is None
    assert link.parse_sync(link.TRAINING_WORD) is None


def test_training_word_lanes():
    word = link.TRAINING_WORD
    for lane in range(14):
        nibble = sum((word >> (14 * beat + lane) & 1) << beat for beat in range(4))
        assert nibble == (0b0011 if lane % 2 == 0 else 0b1100)


def test_credit_message_round_trip():
    rng = random.Random(5)
    for _ in range(200):
        credit = link.Credit(rng.randrange(256), rng.randrange(17), bool(rng.randrange(2)),
                             rng.randrange(256))
        bits = credit.bits()
        assert bits < 1 << 30 and link.Credit.parse(bits) == credit
        assert link.Credit.parse(bits ^ 1 << rng.randrange(30)) is None


def run_sampler(line, samples_per_bit, phase=0.0):
    sampler = link.CreditSampler()
    got = []
    sample = 0
    while True:
        position = (sample + phase) / samples_per_bit
        if int(position) >= len(line):
            return got
        message = sampler.sample(line[int(position)])
        if message is not None:
            got.append(message)
        sample += 1


def test_credit_sampler_over_clock_offset_and_phase():
    rng = random.Random(6)
    messages = [link.Credit(rng.randrange(256), rng.randrange(17), bool(rng.randrange(2)),
                            rng.randrange(256)) for _ in range(12)]
    messages.append(link.Credit(255, 16, True, 255))
    line = [1] * 9 + link.credit_line(messages)
    for phase in (0.0, 0.3, 0.55, 0.9):
        for ppm in (-200, 0, 200):
            assert run_sampler(line, 3 * (1 + ppm * 1e-6), phase) == messages, (phase, ppm)


def test_credit_sampler_finds_the_message_start_from_any_point():
    rng = random.Random(7)
    messages = [link.Credit(rng.randrange(256), rng.randrange(17), bool(rng.randrange(2)),
                            rng.randrange(256)) for _ in range(6)]
    line = link.credit_line(messages)
    for start in range(0, 2 * link.MESSAGE_PERIOD_BITS):
        got = run_sampler(line[start:], 3)
        # Messages that begin after the starting point are all found, except
        # the first when too little idle line is left before it.
        later = [m for i, m in enumerate(messages) if i * link.MESSAGE_PERIOD_BITS >= start]
        assert got in (later, later[1:]), start


def test_credit_line_runs_of_ones_stay_short():
    line = link.line_bits(link.Credit(255, 16, True, 255).bits())
    assert len(line) == 40 and "1111" not in "".join(map(str, line))


def test_credit_sampler_rejects_a_damaged_message():
    message = link.Credit(9, 16, True, 200)
    line = [1] * 6 + link.credit_line([message])
    for bit in range(6, 6 + 40):
        damaged = list(line)
        damaged[bit] ^= 1
        assert run_sampler(damaged, 3) == [], bit


# FRAME FIFO ENTRIES AND FRAMES

def field_word(fields):
    word = 0
    for low, width, value in fields:
        assert 0 <= value < 1 << width
        word |= value << low
    return word


def reference_entries(segment, tokens, result, error):
    """Frame FIFO entries laid out field by field from the specification's tables."""
    entries = []
    frames = max(1, -(-len(tokens) // 84) + (1 if len(tokens) % 84 == 0 else 0))
    for index in range(frames):
        part = tokens[84 * index:84 * (index + 1)]
        last = index == frames - 1
        entries.append(field_word([
            (0, 48, segment.identity()), (48, 2, 1 if last else 0), (50, 7, len(part)),
            (57, 8, index), (65, 2, result if last else 0), (67, 4, error if last else 0)]))
        for k in range(0, len(part), 3):
            entries.append(field_word([(20 * j, 20, token) for j, token in enumerate(part[k:k + 3])]))
    return entries


def reference_words(head, entry_tokens, seq):
    """Link words of one frame from its head entry, laid out from the specification's tables."""
    identity, kind, count = head & (1 << 48) - 1, head >> 48 & 3, head >> 50 & 0x7F
    segment = link.Segment.from_entry(identity)
    header = field_word([
        (0, 2, kind), (2, 8, seq), (10, 7, count), (17, 8, head >> 57 & 0xFF), (25, 4, segment.image),
        (29, 16, segment.index), (45, 7, segment.gx), (52, 4, segment.first_row)])
    payload_bits = [entry_tokens[p // 20] >> (p % 20) & 1 for p in range(20 * count)]
    payload = [0] * (-(-20 * count // 56))
    for p, bit in enumerate(payload_bits):
        payload[p // 56] |= bit << (p % 56)
    tail = field_word([
        (32, 7, segment.gy), (39, 2, segment.plane), (41, 4, segment.rows_minus_one),
        (45, 4, segment.columns_minus_one), (49, 2, head >> 65 & 3), (51, 4, head >> 67 & 0xF)])
    words = [header] + payload + [tail]
    crc = 0xFFFFFFFF
    for word in words:
        crc = link.crc32_bits(crc, word, 56)
    words[-1] |= crc
    return words


@pytest.mark.parametrize("count", list(range(0, 256)) + [335, 336, 337, 1000, 16384])
def test_segment_through_entries_and_frames_bit_for_bit(count):
    rng = random.Random(1000 + count)
    segment = random_segment(rng)
    tokens = [rng.getrandbits(20) for _ in range(count)]
    result, error = rng.randrange(4), rng.randrange(16)
    entries = link.segment_fifo_entries(segment, tokens, result, error)
    assert entries == reference_entries(segment, tokens, result, error)
    assert all(entry < 1 << 72 and not entry >> 71 for entry in entries)

    frames = link.fifo_frames(entries)
    assert len(frames) == count // 84 + 1
    assert [f.index for f in frames] == list(range(len(frames)))
    assert all(f.kind == link.KIND_DATA and len(f.tokens) == 84 for f in frames[:-1])
    assert frames[-1].kind == link.KIND_LAST and len(frames[-1].tokens) == count % 84
    assert sum((f.tokens for f in frames), []) == tokens

    position = 0
    for number, frame in enumerate(frames):
        frame.seq = (rng.randrange(256) + number) % 256
        head = entries[position]
        used = 1 + -(-len(frame.tokens) // 3)
        entry_tokens = [entry >> (20 * j) & 0xFFFFF for entry in entries[position + 1:position + used]
                        for j in range(3)]
        position += used
        words = frame.words()
        assert words == reference_words(head, entry_tokens, frame.seq)
        assert len(words) == link.frame_length(len(frame.tokens))
        parsed = link.Frame.parse(words)
        assert (parsed.kind, parsed.index, parsed.segment, parsed.tokens) == (
            frame.kind, frame.index, segment, frame.tokens)
    assert position == len(entries)
    assert sum(len(f.words()) for f in frames) == link.segment_words(count)


def test_entries_and_frames_agree_with_segment_frames():
    rng = random.Random(11)
    segment = random_segment(rng)
    tokens = [rng.getrandbits(20) for _ in range(200)]
    direct = link.segment_frames(segment, tokens, 2, 5)
    through = link.fifo_frames(link.segment_fifo_entries(segment, tokens, 2, 5))
    assert [f.words() for f in direct] == [f.words() for f in through]
    entries = sum((link.frame_entries(f) for f in direct), [])
    assert entries == link.segment_fifo_entries(segment, tokens, 2, 5)


def test_abort_entry_is_one_head():
    segment = link.Segment(2, 77, 1, 2, 0, 4, 3, 15)
    entries = link.abort_fifo_entries(segment, 3)
    assert entries == [segment.identity() | 2 << 48 | 3 << 57 | 3 << 65]
    frames = link.fifo_frames(entries)
    assert len(frames) == 1
    abort = frames[0]
    assert (abort.kind, abort.index, abort.segment, abort.tokens, abort.result, abort.error) == (
        link.KIND_ABORT, 3, segment, [], link.RESULT_ABORTED, 0)
    assert len(abort.words()) == 2


@pytest.mark.parametrize("change,message", [
    (lambda e: [e[0] | 3 << 48] + e[1:], "malformed head entry"),
    (lambda e: [e[0] | 1 << 71] + e[1:], "malformed head entry"),
    (lambda e: [e[0] & ~(0x7F << 50) | 85 << 50] + e[1:], "malformed head entry"),
    (lambda e: [e[0] & ~(0x7F << 50) | 83 << 50] + e[1:], "malformed head entry"),
    (lambda e: [e[0] | 1 << 65] + e[1:], "result fields set in a data frame head"),
    (lambda e: e[:-1], "frame of 28 tokens entries, 27 left"),
    (lambda e: e[:-1] + [e[-1] | 1 << 60], "tokens entry bits set past the last token"),
])
def test_malformed_entries_are_caught(change, message):
    entries = link.segment_fifo_entries(link.Segment(1, 2, 3, 4, 1, 2, 3, 4), list(range(84)))[:29]
    assert len(link.fifo_frames(entries)) == 1
    with pytest.raises(link.LinkError, match=re.escape(message)):
        link.fifo_frames(change(entries))


def test_last_entry_bits_past_the_last_token_are_caught():
    entries = link.segment_fifo_entries(link.Segment(1, 2, 3, 4, 1, 2, 3, 4), [5, 6, 7, 8])
    assert len(entries) == 3
    with pytest.raises(link.LinkError, match="past the last token"):
        link.fifo_frames(entries[:-1] + [entries[-1] | 1 << 20])


# RESET FRAME

def test_reset_frame_format():
    frame = link.reset_frame(seq=0xA7)
    words = frame.words()
    assert len(words) == 2
    assert words[0] == 3 | 0xA7 << 2
    assert words[1] >> 32 == 0
    crc = 0xFFFFFFFF
    for word in (words[0], 0):
        crc = link.crc32_bits(crc, word, 56)
    assert words[1] == crc
    parsed = link.Frame.parse(words)
    assert (parsed.kind, parsed.seq, parsed.tokens) == (link.KIND_RESET, 0xA7, [])
    assert link.frame_beat(parsed) is None


def test_reset_frame_crc_catches_damage():
    words = link.reset_frame(seq=5).words()
    for bit in range(112):
        damaged = list(words)
        damaged[bit // 56] ^= 1 << (bit % 56)
        with pytest.raises(link.LinkError):
            link.Frame.parse(damaged)


def test_reset_frame_with_tokens_is_dropped_by_the_receiver():
    receiver = receiver_at(4, 10)
    frame = link.Frame(link.KIND_RESET, 10, 0, link.Segment(0, 0, 0, 0, 0, 0, 0, 0), [1, 2, 3])
    for word in framed(frame):
        receiver.word(*word)
    receiver.word(link.IDLE_WORD, link.FRAMING_IDLE)
    assert not receiver.buffer and receiver.bad_frames == 1 and receiver.resend
    assert receiver.segments.reset_frames == 0


def test_reset_frame_with_a_field_set_is_a_transmitter_fault():
    receiver = link.Receiver()
    receiver.sync(1, 0)
    frame = link.Frame(link.KIND_RESET, 0, 0, link.Segment(1, 0, 0, 0, 0, 0, 0, 0))
    with pytest.raises(link.LinkError, match="reset frame with a field set"):
        receiver.frame(link.Frame.parse(frame.words()))


# SEGMENTS AT THE RECEIVER

def store(receiver, frames):
    for frame in frames:
        frame.seq = receiver.expected
        assert receiver.frame(link.Frame.parse(frame.words()))


def test_reset_frame_ends_every_open_segment():
    rng = random.Random(12)
    receiver = link.Receiver()
    receiver.sync(7, 200)
    whole = random_segment(rng)
    segments = [link.Segment(3, index, 1, 2, 0, 0, 15, 15) for index in range(4)]
    store(receiver, link.segment_frames(whole, list(range(90))))
    for segment in segments:
        store(receiver, link.segment_frames(segment, list(range(200)))[:2])
    assert receiver.open_segments() == segments
    store(receiver, [link.reset_frame()])
    assert receiver.open_segments() == []
    causes = [(e.segment, e.cause, e.frames, len(e.tokens), e.result) for e in receiver.segments.ended]
    assert causes == [(whole, "last", 2, 90, 0)] + [(s, "reset", 2, 168, 3) for s in segments]
    # A reset frame with nothing open ends nothing.
    store(receiver, [link.reset_frame()])
    assert len(receiver.segments.ended) == 5 and receiver.segments.reset_frames == 2


def test_no_frame_of_a_reset_segment_after_the_reset_frame():
    receiver = link.Receiver()
    receiver.sync(7, 0)
    segment = link.Segment(3, 9, 1, 2, 0, 0, 15, 15)
    frames = link.segment_frames(segment, list(range(200)))
    store(receiver, frames[:1] + [link.reset_frame()])
    with pytest.raises(link.LinkError, match="frame 1 after a reset frame ended the segment"):
        store(receiver, frames[1:2])
    # The same segment handed out again is a new segment.
    receiver = link.Receiver()
    receiver.sync(7, 0)
    store(receiver, frames[:1] + [link.reset_frame()] + link.segment_frames(segment, [4, 5]))
    assert receiver.open_segments() == []
    assert [e.cause for e in receiver.segments.ended] == ["reset", "last"]


def test_abort_frame_of_a_segment_never_seen():
    receiver = link.Receiver()
    receiver.sync(2, 0)
    segment = link.Segment(5, 300, 9, 8, 1, 3, 7, 7)
    store(receiver, link.fifo_frames(link.abort_fifo_entries(segment, 4)))
    assert receiver.open_segments() == []
    ended = receiver.segments.ended
    assert [(e.segment, e.cause, e.frames, e.tokens, e.result) for e in ended] == [
        (segment, "abort", 1, [], link.RESULT_ABORTED)]


def test_link_reset_closes_cut_segments_in_the_new_epoch():
    # The epoch ends a segment at the receiver, the engine side's abort frame
    # for it then arrives in the new epoch, and later segments of the touched
    # image are new segments.
    receiver = link.Receiver()
    receiver.sync(2, 0)
    cut = link.Segment(1, 0, 0, 0, 0, 0, 15, 15)
    frames = link.segment_frames(cut, list(range(300)))
    store(receiver, frames[:2])
    receiver.sync(3, 40)
    assert receiver.open_segments() == []
    store(receiver, link.fifo_frames(link.abort_fifo_entries(cut, 3)))
    later = link.Segment(1, 1, 1, 0, 0, 0, 15, 15)
    store(receiver, link.segment_frames(later, list(range(100))))
    assert receiver.open_segments() == []
    assert [(e.segment, e.cause) for e in receiver.segments.ended] == [
        (cut, "epoch"), (cut, "abort"), (later, "last")]


def test_frame_out_of_order_in_a_segment_is_caught():
    receiver = link.Receiver()
    receiver.sync(2, 0)
    frames = link.segment_frames(link.Segment(1, 0, 0, 0, 0, 0, 15, 15), list(range(300)))
    with pytest.raises(link.LinkError, match="starts at frame 1"):
        store(receiver, frames[1:2])
    receiver = link.Receiver()
    receiver.sync(2, 0)
    with pytest.raises(link.LinkError, match="frame 2 where 1 was due"):
        store(receiver, frames[0:1] + frames[2:3])


# FRAMER AND ENGINE-DOMAIN RESET

def run_link(framer, transmitter, receiver, frames=None):
    """Build every published frame and deliver it without loss."""
    built = []
    while framer.ready() and (frames is None or len(built) < frames):
        frame = framer.build()
        transmitter.add(frame)
        built.append(frame)
        seq, sent = transmitter.start_frame()
        transmitter.end_frame()
        copy = link.Frame.parse(sent.words())
        assert receiver.frame(copy)
        receiver.take()
        transmitter.take_credit(receiver.credit())
    return built


def linked(seq=0):
    transmitter = link.Transmitter()
    transmitter.restart(seq)
    transmitter.state = "run"
    transmitter.limit = (seq + 16) % 256
    receiver = link.Receiver()
    receiver.sync(transmitter.epoch, seq)
    return transmitter, receiver


def test_framer_takes_fifos_round_robin():
    framer = link.Framer()
    segments = [link.Segment(0, e, e, 0, 0, 0, 15, 15) for e in range(4)]
    for engine in (0, 2, 3):
        framer.publish(engine, link.segment_fifo_entries(segments[engine], list(range(200))))
    transmitter, receiver = linked(250)
    built = run_link(framer, transmitter, receiver)
    assert [f.segment.index for f in built] == [0, 2, 3] * 3
    assert receiver.open_segments() == []
    assert [len(e.tokens) for e in receiver.segments.ended] == [200] * 3


def test_engine_reset_sends_a_reset_frame_behind_built_frames():
    rng = random.Random(13)
    framer = link.Framer()
    segments = {}
    for engine in range(4):
        for slot in range(6):
            segment = link.Segment(1, 6 * engine + slot, slot, engine, 0, 0, 15, 15)
            segments[segment.index] = [rng.getrandbits(20) for _ in range(rng.randrange(300))]
    # Two frames of every segment are published, interleaved as the movers cut them.
    for round_ in range(2):
        for index, tokens in segments.items():
            frames = link.segment_frames(link.Segment(1, index, index % 6, index // 6, 0, 0, 15, 15), tokens)
            if round_ < len(frames):
                framer.publish(index // 6, link.frame_entries(frames[round_]))
    transmitter, receiver = linked(100)
    run_link(framer, transmitter, receiver, frames=30)
    assert receiver.open_segments()
    framer.engine_reset()
    assert not any(framer.fifos)
    built = run_link(framer, transmitter, receiver)
    assert [f.kind for f in built] == [link.KIND_RESET]
    assert receiver.open_segments() == []
    assert receiver.segments.reset_frames == 1
    # Segments after the reset are new segments, even with indices used before.
    fresh = link.Segment(1, 0, 0, 0, 0, 0, 15, 15)
    framer.publish(0, link.segment_fifo_entries(fresh, list(range(90))))
    built = run_link(framer, transmitter, receiver)
    assert [f.kind for f in built] == [link.KIND_DATA, link.KIND_LAST]
    assert receiver.segments.ended[-1].cause == "last" and receiver.open_segments() == []


def test_engine_reset_before_the_pending_frames_are_built():
    # Frames that were published but not built at the reset are flushed; the
    # reset frame is built ahead of every later frame.
    framer = link.Framer()
    segment = link.Segment(2, 7, 0, 0, 0, 0, 15, 15)
    framer.publish(1, link.segment_fifo_entries(segment, list(range(250))))
    transmitter, receiver = linked()
    run_link(framer, transmitter, receiver, frames=1)
    framer.engine_reset()
    later = link.Segment(2, 8, 0, 0, 0, 0, 15, 15)
    framer.publish(1, link.segment_fifo_entries(later, [1, 2, 3]))
    built = run_link(framer, transmitter, receiver)
    assert [(f.kind, f.segment.index) for f in built] == [(link.KIND_RESET, 0), (link.KIND_LAST, 8)]
    assert [(e.segment.index, e.cause, len(e.tokens)) for e in receiver.segments.ended] == [
        (7, "reset", 84), (8, "last", 3)]


def test_without_the_reset_frame_a_segment_stays_open():
    # The flawed framer of the message model's no-reset-frame variant.
    framer = link.Framer()
    segment = link.Segment(2, 7, 0, 0, 0, 0, 15, 15)
    framer.publish(1, link.segment_fifo_entries(segment, list(range(250))))
    transmitter, receiver = linked()
    run_link(framer, transmitter, receiver, frames=1)
    framer.engine_reset()
    framer.reset_pending = False
    run_link(framer, transmitter, receiver)
    assert receiver.open_segments() == [segment]


# PROTOCOL

def parse_case(path):
    text = path.read_text()
    flaws = []
    for match in re.finditer(r"^# flawed: (.*?) -> (.*)$", text, re.M):
        options = {}
        for item in match.group(1).split():
            key, value = item.split("=")
            options[key] = {"false": False, "true": True}.get(value, int(value) if value.isdigit()
                                                                   else value)
        flaws.append((options, match.group(2).strip()))
    return text, flaws


@pytest.mark.parametrize("path", CASE_FILES, ids=[p.stem for p in CASE_FILES])
def test_case_passes_with_the_specified_rules(path):
    text, flaws = parse_case(path)
    assert flaws, "a counterexample case names the rule that it breaks"
    link.Scenario().run(text)


@pytest.mark.parametrize("path", CASE_FILES, ids=[p.stem for p in CASE_FILES])
def test_case_fails_with_the_flawed_rule(path):
    text, flaws = parse_case(path)
    for options, message in flaws:
        with pytest.raises(link.LinkError, match=re.escape(message)):
            link.Scenario(**options).run(text)


def test_case_directory_is_not_empty():
    assert len(CASE_FILES) >= 6


def test_random_faults_never_break_the_rules():
    for seed in range(40):
        rng = random.Random(seed)
        scenario = link.Scenario()
        scenario.start(rng.randrange(256))
        for _ in range(300):
            action = rng.randrange(12)
            if action == 0 and scenario.tx.can_build() and scenario.made < 400:
                scenario.build(1)
            elif action == 1 and scenario.tx.can_send():
                scenario.send(1)
            elif action in (2, 3) and scenario.line:
                scenario.arrive(1)
            elif action == 4 and scenario.line:
                scenario.arrive(1, damage=True)
            elif action == 5 and scenario.line:
                scenario.lose(1)
            elif action == 6:
                scenario.credit(lost=rng.randrange(4) == 0)
            elif action == 7:
                scenario.take_credits()
            elif action == 8 and scenario.rx.buffer:
                scenario.consume(1)
            elif action == 9 and rng.randrange(8) == 0:
                scenario.ack_timeout()
            elif action == 10 and rng.randrange(20) == 0:
                scenario.retrain()
            elif action == 11 and rng.randrange(60) == 0:
                scenario.reset()
                scenario.sync()
        scenario.credit()
        scenario.take_credits()
        if scenario.tx.state == "train":
            scenario.sync()
        for _ in range(8):
            try:
                scenario.settle()
                break
            except link.LinkError as error:
                if "never delivered" not in str(error):
                    raise
                scenario.retrain()
        scenario.settle()


def test_word_receiver_takes_frames_from_the_pairs():
    rng = random.Random(8)
    receiver = link.WordReceiver()
    receiver.word(link.TRAINING_WORD, link.FRAMING_IDLE)
    receiver.word(link.sync_word(3, 250), link.FRAMING_SYNC)
    assert (receiver.epoch, receiver.expected) == (3, 250)
    segment = random_segment(rng)
    frames = link.segment_frames(segment, [rng.getrandbits(20) for _ in range(300)])
    for number, frame in enumerate(frames):
        frame.seq = (250 + number) % 256
    stored = 0
    for number, frame in enumerate(frames):
        for index, (word, framing) in enumerate(link.framed_words(frame)):
            if number == 1 and index == 7:
                word ^= 1 << 20
            stored += receiver.word(word, framing)
        stored += receiver.word(link.IDLE_WORD, link.FRAMING_IDLE)
    assert stored == 1 and receiver.bad_frames == 1 and receiver.resend
    credit = receiver.credit()
    assert (credit.ack, credit.free, credit.resend, credit.epoch) == (251, 15, True, 3)


def framed(frame):
    return link.framed_words(frame)


def receiver_at(epoch, seq):
    receiver = link.WordReceiver()
    receiver.word(link.sync_word(epoch, seq), link.FRAMING_SYNC)
    return receiver


def test_word_receiver_takes_short_frames_back_to_back():
    receiver = receiver_at(1, 0)
    segment = link.Segment(1, 5, 0, 0, 0, 0, 15, 15)
    frames = link.segment_frames(segment, list(range(256))) + link.segment_frames(segment, [])
    for seq, frame in enumerate(frames):
        frame.seq = seq
    words = [word for frame in frames for word in framed(frame)]
    assert len(words) == 3 * 32 + 4 + 2
    stored = sum(receiver.word(*word) for word in words)
    stored += receiver.word(link.IDLE_WORD, link.FRAMING_IDLE)
    assert stored == 5 and receiver.bad_frames == 0 and not receiver.resend
    assert [len(f.tokens) for f in receiver.buffer] == [84, 84, 84, 4, 0]


def test_word_receiver_drops_a_frame_longer_than_its_header():
    receiver = receiver_at(1, 0)
    frame = link.Frame(link.KIND_LAST, 0, 0, link.Segment(1, 5, 0, 0, 0, 0, 15, 15), [1, 2, 3, 4])
    # The frame goes out as 32 words with its CRC over all of them.
    words = frame.words()
    padded = words[:-1] + [0] * (32 - len(words)) + words[-1:]
    padded[-1] = padded[-1] & ~0xFFFFFFFF | link.frame_crc(padded)
    for index, word in enumerate(padded):
        receiver.word(word, link.FRAMING_HEADER if index == 0 else link.FRAMING_BODY)
    receiver.word(link.IDLE_WORD, link.FRAMING_IDLE)
    assert not receiver.buffer and receiver.resend and receiver.bad_frames == 1
    assert receiver.stray_words == 32 - 4


def test_word_receiver_drops_a_frame_cut_by_a_header():
    receiver = receiver_at(1, 0)
    segment = link.Segment(1, 5, 0, 0, 0, 0, 15, 15)
    first = link.Frame(link.KIND_DATA, 0, 0, segment, list(range(84)))
    second = link.Frame(link.KIND_LAST, 1, 1, segment, [5])
    words = framed(first)[:20] + framed(second)
    for word in words:
        receiver.word(*word)
    receiver.word(link.IDLE_WORD, link.FRAMING_IDLE)
    # The cut frame is dropped and the next one is ahead of the expected number.
    assert not receiver.buffer and receiver.resend and receiver.bad_frames == 1


def test_word_receiver_recovers_from_a_damaged_token_count():
    rng = random.Random(9)
    segment = random_segment(rng)
    frames = link.segment_frames(segment, [rng.getrandbits(20) for _ in range(200)])
    for seq, frame in enumerate(frames):
        frame.seq = seq
    for bit in range(10, 17):
        receiver = receiver_at(2, 0)
        for number, frame in enumerate(frames):
            for index, (word, framing) in enumerate(framed(frame)):
                if number == 0 and index == 0:
                    word ^= 1 << bit
                receiver.word(word, framing)
        receiver.word(link.IDLE_WORD, link.FRAMING_IDLE)
        assert not receiver.buffer and receiver.resend and receiver.bad_frames >= 1, bit
        for frame in frames:
            for word in framed(frame):
                receiver.word(*word)
        receiver.word(link.IDLE_WORD, link.FRAMING_IDLE)
        assert [f.index for f in receiver.buffer] == [0, 1, 2], bit


# ACKNOWLEDGED SEGMENTS AND THE NUMBER FENCE

def numbered(acks, tag, segments):
    if acks.fenced:
        acks.fence_request()
        acks.beat(link.Beat(fence=True))
    acks.number(tag, segments)
    return acks.images[tag].number


def test_beat_word_round_trip():
    rng = random.Random(5)
    for _ in range(200):
        beat = link.Beat(image=rng.randrange(16), segment=rng.randrange(1 << 16), fence=rng.random() < 0.1)
        assert link.Beat.parse(beat.word()) == beat
        assert beat.word() < 1 << 21


def test_frame_beat_carries_header_identity():
    rng = random.Random(6)
    for kind in (link.KIND_DATA, link.KIND_LAST, link.KIND_ABORT):
        segment = random_segment(rng)
        tokens = [] if kind == link.KIND_ABORT else [1] * (84 if kind == link.KIND_DATA else 5)
        frame = link.Frame(kind=kind, seq=3, index=0, segment=segment, tokens=tokens)
        beat = link.frame_beat(link.Frame.parse(frame.words()))
        if kind == link.KIND_DATA:
            assert beat is None
        else:
            assert (beat.image, beat.segment) == (segment.image, segment.index)


def test_first_number_waits_for_a_fence():
    acks = link.Acknowledgements()
    assert not acks.may_number()
    with pytest.raises(link.LinkError):
        acks.number(0, 2)
    assert acks.fence_request()
    acks.beat(link.Beat(fence=True))
    assert acks.may_number()


def test_beat_counts_only_for_a_segment_handed_out():
    acks = link.Acknowledgements()
    number = numbered(acks, 0, 3)
    acks.hand_out(0)
    assert acks.beat(link.Beat(image=number, segment=1)) is None
    assert acks.beat(link.Beat(image=number, segment=0)) == 0
    acks.hand_out(0)
    acks.hand_out(0)
    assert acks.beat(link.Beat(image=number, segment=2)) == 0
    assert not acks.finished(0)
    assert acks.beat(link.Beat(image=number, segment=1)) == 0
    assert acks.finished(0)
    assert acks.dropped == 1


def test_stray_beat_cannot_finish_an_image_early():
    # The case of the known issue: a stray beat before the last real one.
    acks = link.Acknowledgements()
    number = numbered(acks, 0, 2)
    acks.hand_out(0)
    acks.beat(link.Beat(image=number, segment=0))
    acks.beat(link.Beat(image=number, segment=1))
    assert not acks.finished(0)


def test_number_fenced_after_abort_until_answered():
    # An image aborted by an SDRAM-domain reset with a frame still in a
    # ring: its number comes round only after the link's answer, which
    # follows the stale frame's beat, so the beat is dropped.
    acks = link.Acknowledgements()
    first = numbered(acks, 0, 2)
    acks.hand_out(0)
    acks.hand_out(0)
    acks.beat(link.Beat(image=first, segment=0))
    acks.memory_abort()
    assert first in acks.fenced
    for tag in range(1, link.LINK_NUMBERS):
        acks.number(tag, 1)
        acks.hand_out(tag)
        acks.beat(link.Beat(image=acks.images[tag].number, segment=0))
        assert not acks.retire(tag)
    assert acks.counter == first and not acks.may_number()
    assert acks.fence_request()
    assert acks.beat(link.Beat(image=first, segment=1)) is None
    acks.beat(link.Beat(fence=True))
    assert acks.may_number()
    acks.number(99, 1)
    acks.hand_out(99)
    assert acks.images[99].acked == 0


def test_fence_answer_clears_only_the_numbers_it_covers():
    acks = link.Acknowledgements()
    numbered(acks, 0, 1)
    acks.hand_out(0)
    acks.fence_request()
    acks.link_reset()
    assert acks.retire(0)
    assert acks.fenced == {0}
    acks.beat(link.Beat(fence=True))
    assert acks.fenced == {0}
    acks.fence_request()
    acks.beat(link.Beat(fence=True))
    assert acks.fenced == set()


def test_engine_reset_fences_every_number():
    acks = link.Acknowledgements()
    numbered(acks, 0, 4)
    acks.engine_reset()
    assert acks.fenced == set(range(link.LINK_NUMBERS)) and not acks.images


def test_link_fence_waits_for_fifos_builds_and_beats():
    fence = link.LinkFence()
    fence.request()
    fence.fifos_seen(ready={0, 1, 2, 3}, in_flight=2)
    fence.fifos_seen(ready={1, 3}, in_flight=2)
    fence.fifos_seen(ready={0, 1}, in_flight=2)
    assert fence.state == "fifos"
    fence.fifos_seen(ready={0, 2, 3}, in_flight=2)
    assert fence.state == "flight"
    fence.settle(build_seq=10)
    assert fence.state == "flight"
    fence.build_ended()
    fence.build_ended()
    fence.settle(build_seq=12)
    assert fence.answer(beat_seq=11) is None
    assert fence.answer(beat_seq=12) == link.Beat(fence=True)
    fence.done()
    assert fence.state == "idle"


def test_link_fence_withdrawn_before_answer():
    fence = link.LinkFence()
    fence.request()
    fence.fifos_seen(ready=set(), in_flight=0)
    fence.settle(build_seq=4)
    fence.withdraw()
    assert fence.state == "idle" and fence.answer(beat_seq=4) is None


def test_link_fence_waits_for_a_pending_reset_frame():
    fence = link.LinkFence()
    fence.request()
    fence.fifos_seen(ready=set(), in_flight=1)
    fence.build_ended()
    fence.settle(build_seq=7, reset_pending=True)
    assert fence.state == "flight"
    fence.settle(build_seq=8)
    assert fence.answer(beat_seq=7) is None
    assert fence.answer(beat_seq=8) == link.Beat(fence=True)


# COUNTEREXAMPLES OF THE MESSAGE AND IMAGE MODELS

def test_reset_frame_built_behind_a_later_frame():
    # reset-frame-late: after an engine-domain reset the framer takes a new
    # segment's first frame ahead of the reset frame, which then ends it.
    segment = link.Segment(1, 4, 0, 0, 0, 0, 15, 15)
    frames = link.segment_frames(segment, list(range(100)))
    receiver = link.Receiver()
    receiver.sync(1, 0)
    store(receiver, [frames[0], link.reset_frame()])
    with pytest.raises(link.LinkError, match="frame 1 after a reset frame ended the segment"):
        store(receiver, frames[1:])
    receiver = link.Receiver()
    receiver.sync(1, 0)
    store(receiver, [link.reset_frame()] + frames)
    assert receiver.open_segments() == [] and receiver.segments.ended[-1].cause == "last"


def test_partly_read_frame_published_behind_the_reset_frame():
    # partly-read-frame-kept: the frame being read at the reset goes out
    # behind the reset frame.
    framer = link.Framer()
    segment = link.Segment(2, 7, 0, 0, 0, 0, 15, 15)
    frames = link.segment_frames(segment, list(range(120)))
    framer.publish(3, link.frame_entries(frames[0]))
    transmitter, receiver = linked()
    run_link(framer, transmitter, receiver)
    framer.engine_reset()
    run_link(framer, transmitter, receiver)
    transmitter.add(frames[1])
    seq, sent = transmitter.start_frame()
    with pytest.raises(link.LinkError, match="frame 1 after a reset frame ended the segment"):
        receiver.frame(link.Frame.parse(sent.words()))


def test_segment_going_on_after_a_link_reset():
    # no-link-cut: a segment that is not cut at a link-domain reset goes on
    # in the new epoch, whose receiver never saw its first frame.
    segment = link.Segment(1, 0, 0, 0, 0, 0, 15, 15)
    frames = link.segment_frames(segment, list(range(100)))
    receiver = link.Receiver()
    receiver.sync(1, 0)
    store(receiver, frames[:1])
    receiver.sync(2, 0)
    with pytest.raises(link.LinkError, match="starts at frame 1"):
        store(receiver, frames[1:])


def test_fence_request_before_the_rings_have_drained():
    # images-no-pending-wait: the link takes the request while the aborted
    # image's last frame is still in a ring, answers with empty FIFOs, and the
    # frame's beat then counts for the next image with the same number.
    acks = link.Acknowledgements()
    first = numbered(acks, 0, 1)
    acks.hand_out(0)
    acks.memory_abort()
    for tag in range(1, link.LINK_NUMBERS):
        acks.number(tag, 1)
        acks.hand_out(tag)
        acks.beat(link.Beat(image=acks.images[tag].number, segment=0))
        acks.retire(tag)
    stale = link.Beat(image=first, segment=0)

    fence = link.LinkFence()
    acks.fence_request()
    fence.request()
    fence.fifos_seen(ready=set(), in_flight=0)
    fence.settle(build_seq=0)
    acks.beat(fence.answer(beat_seq=0))
    acks.number(99, 1)
    acks.hand_out(99)
    assert acks.images[99].number == first
    assert acks.beat(stale) == 99
    assert acks.finished(99)

    # With the wait, the frame is in a FIFO when the link takes the request,
    # and its beat comes ahead of the answer.
    acks = link.Acknowledgements()
    first = numbered(acks, 0, 1)
    acks.hand_out(0)
    acks.memory_abort()
    for tag in range(1, link.LINK_NUMBERS):
        acks.number(tag, 1)
        acks.hand_out(tag)
        acks.beat(link.Beat(image=acks.images[tag].number, segment=0))
        acks.retire(tag)
    fence = link.LinkFence()
    acks.fence_request()
    fence.request()
    fence.fifos_seen(ready={2}, in_flight=0)
    assert fence.state == "fifos"
    assert acks.beat(stale) is None
    fence.fifos_seen(ready=set(), in_flight=1)
    fence.build_ended()
    fence.settle(build_seq=1)
    acks.beat(fence.answer(beat_seq=1))
    acks.number(99, 1)
    acks.hand_out(99)
    assert not acks.finished(99)
