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
    (link.KIND_LAST, 83, 32), (link.KIND_ABORT, 0, 2)])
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


@pytest.mark.parametrize("kind,count", [(link.KIND_DATA, 83), (link.KIND_ABORT, 1), (3, 0)])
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


# FRAMER

@pytest.mark.parametrize("count", [0, 1, 3, 83, 84, 85, 168, 1000, 16384])
def test_segment_frames(count):
    rng = random.Random(count)
    segment = random_segment(rng)
    tokens = [rng.getrandbits(20) for _ in range(count)]
    frames = link.segment_frames(segment, tokens, link.RESULT_ERROR, 11)
    assert [f.index for f in frames] == list(range(len(frames)))
    assert all(f.kind == link.KIND_DATA for f in frames[:-1])
    # Every data frame holds exactly 84 tokens.
    assert all(len(f.tokens) == 84 for f in frames[:-1])
    last = frames[-1]
    assert last.kind == link.KIND_LAST and (last.result, last.error) == (link.RESULT_ERROR, 11)
    assert sum((f.tokens for f in frames), []) == tokens
    assert len(frames) == count // 84 + 1
    assert len(frames) <= 196 + 1


def test_framer_abort_and_stray_entries():
    segment = link.Segment(2, 77, 1, 2, 0, 4, 3, 15)
    entries = link.segment_entries(segment, list(range(200)))[:-1]
    framer = link.Framer()
    frame, used = framer.frame(5, entries)
    assert frame.index == 0 and len(frame.tokens) == 84 and used == 29
    abort = framer.flush(5)
    assert (abort.kind, abort.index, abort.segment, abort.result) == (link.KIND_ABORT, 1, segment, 3)
    assert framer.flush(5) is None
    # After the flush the rest of the segment has no open segment and is dropped,
    # at most 30 entries a build.
    rest = entries[29:] + [link.ENTRY_END << 70]
    frame, used = framer.frame(5, rest)
    assert frame is None and used == 30
    frame, used = framer.frame(5, rest[30:])
    assert frame is None and used == len(rest) - 30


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


def test_link_fence_waits_for_rings_builds_and_beats():
    fence = link.LinkFence(rings=3)
    fence.request()
    fence.rings_seen(ready={0, 1}, in_flight=2)
    fence.rings_seen(ready={1}, in_flight=2)
    assert fence.state == "rings"
    fence.rings_seen(ready={0}, in_flight=2)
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
    fence = link.LinkFence(rings=1)
    fence.request()
    fence.rings_seen(ready=set(), in_flight=0)
    fence.settle(build_seq=4)
    fence.withdraw()
    assert fence.state == "idle" and fence.answer(beat_seq=4) is None
