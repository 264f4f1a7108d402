from collections import deque
from dataclasses import dataclass, field

# SIZES
WORD_BITS = 56
WORD_MASK = (1 << WORD_BITS) - 1
FRAME_WORDS = 32              # longest frame, and a replay slot
PAYLOAD_WORDS = 30
TOKENS_PER_FRAME = 84
TOKEN_BITS = 20
SEQ_MOD = 256
EPOCH_MOD = 256
REPLAY_SLOTS = 16
RECEIVER_FRAMES = 16
ENGINES = 4

# FRAMING CODES (bit b is sent in beat b)
FRAMING_IDLE = 0b0001
FRAMING_BODY = 0b0011
FRAMING_SYNC = 0b0101
FRAMING_HEADER = 0b0111

TRAINING_WORD = 0xAA_AAAA_A555_5555
IDLE_WORD = 0
SYNC_MARKER = 0xC5A93E
TRAINING_WORDS = 1024
CLOCK_PATTERN = 0b0101

KIND_DATA = 0
KIND_LAST = 1
KIND_ABORT = 2
KIND_RESET = 3

RESULT_OK = 0
RESULT_END_STATE = 1
RESULT_ERROR = 2
RESULT_ABORTED = 3

# TIMEOUTS, link cycles
ACK_TIMEOUT = 600
CREDIT_TIMEOUT = 1200

# CREDIT LINE
SAMPLES_PER_BIT = 3
MESSAGE_BITS = 30
GROUP_BITS = 3
LINE_BITS = 40                # ten groups of a 0 bit and three data bits
MESSAGE_PERIOD_BITS = 46
ARM_SAMPLES = 12              # high samples that mark the line idle

CRC32_POLY = 0x04C11DB7
CRC8_POLY = 0x07


class LinkError(Exception):
    pass


def seq_distance(start, end):
    return (end - start) % SEQ_MOD


# CHECK CODES

def crc32_bits(crc, value, count):
    for bit in range(count):
        feedback = ((crc >> 31) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC32_POLY
    return crc


def _crc32_word_table():
    # The CRC is linear, so the step for a whole word is the XOR of the
    # steps for each set bit of the register and of the word.
    register = [crc32_bits(1 << i, 0, WORD_BITS) for i in range(32)]
    data = [crc32_bits(0, 1 << i, WORD_BITS) for i in range(WORD_BITS)]
    return register, data


_REGISTER_STEP, _DATA_STEP = _crc32_word_table()


def crc32_word(crc, word):
    result = 0
    for i in range(32):
        if crc >> i & 1:
            result ^= _REGISTER_STEP[i]
    for i in range(WORD_BITS):
        if word >> i & 1:
            result ^= _DATA_STEP[i]
    return result


def frame_crc(words):
    crc = 0xFFFFFFFF
    for index, word in enumerate(words):
        if index == len(words) - 1:
            word &= ~0xFFFFFFFF
        crc = crc32_word(crc, word)
    return crc


def crc8(value, count):
    crc = 0
    for bit in range(count):
        feedback = ((crc >> 7) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC8_POLY
    return crc


# FRAMES

def payload_words(count):
    return (TOKEN_BITS * count + WORD_BITS - 1) // WORD_BITS


def frame_length(count):
    """Words of a frame of ``count`` tokens: header, payload and tail."""
    return payload_words(count) + 2


def segment_words(count):
    """Link words of a segment of ``count`` tokens, its last frame included."""
    return (count // TOKENS_PER_FRAME) * FRAME_WORDS + frame_length(count % TOKENS_PER_FRAME)


@dataclass(frozen=True)
class Segment:
    image: int
    index: int
    gx: int
    gy: int
    plane: int
    first_row: int
    rows_minus_one: int
    columns_minus_one: int

    @classmethod
    def from_entry(cls, entry):
        return cls(image=entry & 0xF, index=entry >> 4 & 0xFFFF, gx=entry >> 20 & 0x7F,
                   gy=entry >> 27 & 0x7F, plane=entry >> 34 & 3, first_row=entry >> 36 & 0xF,
                   rows_minus_one=entry >> 40 & 0xF, columns_minus_one=entry >> 44 & 0xF)

    def identity(self):
        """The 48-bit identity of a start entry and a head entry."""
        return (self.image | self.index << 4 | self.gx << 20 | self.gy << 27 | self.plane << 34
                | self.first_row << 36 | self.rows_minus_one << 40 | self.columns_minus_one << 44)


@dataclass
class Frame:
    kind: int
    seq: int
    index: int
    segment: Segment
    tokens: list = field(default_factory=list)
    result: int = 0
    error: int = 0
    tag: object = None          # testbench bookkeeping, not sent

    def words(self):
        if len(self.tokens) > TOKENS_PER_FRAME:
            raise LinkError("more than 84 tokens in a frame")
        s = self.segment
        header = (self.kind | self.seq << 2 | len(self.tokens) << 10 | self.index << 17
                  | s.image << 25 | s.index << 29 | s.gx << 45 | s.first_row << 52)
        payload = 0
        for i, token in enumerate(self.tokens):
            payload |= (token & 0xFFFFF) << (TOKEN_BITS * i)
        words = [header]
        words += [payload >> (WORD_BITS * i) & WORD_MASK for i in range(payload_words(len(self.tokens)))]
        tail = (s.gy << 32 | s.plane << 39 | s.rows_minus_one << 41 | s.columns_minus_one << 45
                | self.result << 49 | self.error << 51)
        words.append(tail)
        words[-1] |= frame_crc(words)
        return words

    @classmethod
    def parse(cls, words):
        if not words:
            raise LinkError("frame of 0 words")
        header, tail = words[0], words[-1]
        count = header >> 10 & 0x7F
        if count > TOKENS_PER_FRAME:
            raise LinkError("malformed frame header")
        if len(words) != frame_length(count):
            raise LinkError("frame of %d words, header gives %d" % (len(words), frame_length(count)))
        if frame_crc(words) != tail & 0xFFFFFFFF:
            raise LinkError("bad frame CRC")
        kind = header & 3
        if (tail >> 55 or (kind == KIND_DATA and count != TOKENS_PER_FRAME)
                or (kind in (KIND_ABORT, KIND_RESET) and count != 0)):
            raise LinkError("malformed frame header")
        payload = 0
        for i in range(len(words) - 2):
            payload |= words[1 + i] << (WORD_BITS * i)
        if payload >> (TOKEN_BITS * count):
            raise LinkError("payload bits past the last token")
        tokens = [payload >> (TOKEN_BITS * i) & 0xFFFFF for i in range(count)]
        segment = Segment(image=header >> 25 & 0xF, index=header >> 29 & 0xFFFF,
                          gx=header >> 45 & 0x7F, gy=tail >> 32 & 0x7F, plane=tail >> 39 & 3,
                          first_row=header >> 52 & 0xF, rows_minus_one=tail >> 41 & 0xF,
                          columns_minus_one=tail >> 45 & 0xF)
        return cls(kind=kind, seq=header >> 2 & 0xFF, index=header >> 17 & 0xFF,
                   segment=segment, tokens=tokens, result=tail >> 49 & 3, error=tail >> 51 & 0xF)


def sync_word(epoch, seq):
    low = SYNC_MARKER | (epoch & 0xFF) << 24 | (seq & 0xFF) << 32
    return low | crc8(low, 48) << 48


def parse_sync(word):
    low = word & ((1 << 48) - 1)
    if low & 0xFFFFFF != SYNC_MARKER or low >> 40 or crc8(low, 48) != word >> 48:
        return None
    return low >> 24 & 0xFF, low >> 32 & 0xFF


def framed_words(frame):
    words = frame.words()
    return [(word, FRAMING_HEADER if i == 0 else FRAMING_BODY) for i, word in enumerate(words)]


# CREDIT MESSAGES

@dataclass(frozen=True)
class Credit:
    ack: int
    free: int
    resend: bool
    epoch: int

    def bits(self):
        value = self.ack | self.free << 8 | int(self.resend) << 13 | self.epoch << 14
        return value | crc8(value, 22) << 22

    @classmethod
    def parse(cls, bits):
        value = bits & ((1 << 22) - 1)
        if crc8(value, 22) != bits >> 22 & 0xFF:
            return None
        free = value >> 8 & 0x1F
        if free > RECEIVER_FRAMES:
            return None
        return cls(ack=value & 0xFF, free=free, resend=bool(value >> 13 & 1), epoch=value >> 14 & 0xFF)


def line_bits(bits):
    """The 40 line bits of a 30-bit message, first bit first."""
    line = []
    for group in range(MESSAGE_BITS // GROUP_BITS):
        line.append(0)
        line += [bits >> (GROUP_BITS * group + i) & 1 for i in range(GROUP_BITS)]
    return line


def credit_line(messages, idle_bits=MESSAGE_PERIOD_BITS - LINE_BITS):
    line = []
    for message in messages:
        line += line_bits(message.bits()) + [1] * idle_bits
    return line


class CreditSampler:
    """Bit-exact model of the oversampling credit receiver, one sample a link cycle.

    Inside a message the line is never high for more than three bits, so
    twelve high samples mark it idle. The next falling edge starts a message,
    and bit k is the sample 3k + 1 after the edge.
    """

    def __init__(self):
        self.high = 0
        self.active = False
        self.phase = 0
        self.bits = []

    def sample(self, level):
        message = None
        if not self.active:
            if self.high >= ARM_SAMPLES and level == 0:
                self.active = True
                self.phase = 0
                self.bits = []
            self.high = min(self.high + 1, ARM_SAMPLES) if level else 0
        else:
            self.phase = (self.phase + 1) % SAMPLES_PER_BIT
            if self.phase == 1:
                self.bits.append(level)
                if len(self.bits) == LINE_BITS:
                    self.active = False
                    self.high = 0
                    groups = [self.bits[4 * g:4 * g + 4] for g in range(LINE_BITS // 4)]
                    if all(group[0] == 0 for group in groups):
                        value = 0
                        for g, group in enumerate(groups):
                            for i in range(GROUP_BITS):
                                value |= group[1 + i] << (GROUP_BITS * g + i)
                        message = Credit.parse(value)
        return message


# FRAME FIFO ENTRIES

def tokens_entries(tokens):
    """Tokens entries of one frame, three tokens to an entry."""
    entries = []
    for i in range(0, len(tokens), 3):
        entry = 0
        for j, token in enumerate(tokens[i:i + 3]):
            entry |= (token & 0xFFFFF) << (TOKEN_BITS * j)
        entries.append(entry)
    return entries


def head_entry(kind, count, index, segment, result=0, error=0):
    return (segment.identity() | kind << 48 | count << 50 | index << 57 | result << 65
            | error << 67)


def frame_entries(frame):
    """The head entry and tokens entries that carry ``frame`` through a frame FIFO."""
    head = head_entry(frame.kind, len(frame.tokens), frame.index, frame.segment, frame.result,
                      frame.error)
    return [head] + tokens_entries(frame.tokens)


def segment_fifo_entries(segment, tokens, result=RESULT_OK, error=0):
    """Frame FIFO entries of a whole segment: data frames of 84 tokens, then its last frame."""
    entries = []
    for frame in segment_frames(segment, tokens, result, error):
        entries += frame_entries(frame)
    return entries


def abort_fifo_entries(segment, index):
    return [head_entry(KIND_ABORT, 0, index, segment, RESULT_ABORTED, 0)]


def reset_frame(seq=0):
    return Frame(KIND_RESET, seq, 0, Segment(0, 0, 0, 0, 0, 0, 0, 0))


def fifo_frame(entries):
    """Read one frame from the head of ``entries``; return (frame, entries used).

    The head gives the token count, and exactly ceil(n / 3) tokens entries follow.
    """
    if not entries:
        raise LinkError("no head entry")
    head = entries[0]
    kind, count, index = head >> 48 & 3, head >> 50 & 0x7F, head >> 57 & 0xFF
    result, error = head >> 65 & 3, head >> 67 & 0xF
    if head >> 71 or kind == KIND_RESET or count > TOKENS_PER_FRAME:
        raise LinkError("malformed head entry")
    if (kind == KIND_DATA and count != TOKENS_PER_FRAME) or (kind == KIND_ABORT and count):
        raise LinkError("malformed head entry")
    if kind == KIND_DATA and (result or error):
        raise LinkError("result fields set in a data frame head")
    used = 1 + (count + 2) // 3
    if len(entries) < used:
        raise LinkError("frame of %d tokens entries, %d left" % (used - 1, len(entries) - 1))
    tokens = []
    for entry in entries[1:used]:
        tokens += [entry >> (TOKEN_BITS * j) & 0xFFFFF for j in range(3)]
    if any(tokens[count:]) or any(entry >> 60 for entry in entries[1:used]):
        raise LinkError("tokens entry bits set past the last token")
    frame = Frame(kind, 0, index, Segment.from_entry(head), tokens[:count], result, error)
    return frame, used


def fifo_frames(entries):
    """Link frames, without sequence numbers, from a frame FIFO's entries."""
    frames = []
    while entries:
        frame, used = fifo_frame(entries)
        frames.append(frame)
        entries = entries[used:]
    return frames


def segment_frames(segment, tokens, result=RESULT_OK, error=0):
    """Link frames of a segment as the mover cuts it, sequence numbers zero."""
    frames = []
    full = len(tokens) // TOKENS_PER_FRAME
    for index in range(full):
        frames.append(Frame(KIND_DATA, 0, index, segment,
                            list(tokens[TOKENS_PER_FRAME * index:TOKENS_PER_FRAME * (index + 1)])))
    frames.append(Frame(KIND_LAST, 0, full, segment, list(tokens[TOKENS_PER_FRAME * full:]),
                        result, error))
    return frames


# FRAMER

class Framer:
    """Frame choice of the link: whole frames from the four frame FIFOs, round-robin.

    After an engine-domain reset the FIFOs are flushed, and one reset frame
    goes out behind every frame built before it and ahead of every later one.
    """

    def __init__(self, fifos=ENGINES):
        self.fifos = [deque() for _ in range(fifos)]
        self.turn = 0
        self.reset_pending = False

    def publish(self, fifo, entries):
        """Write whole frames to a FIFO, as the mover publishes them."""
        self.fifos[fifo].extend(entries)

    def ready(self):
        return self.reset_pending or any(self.fifos)

    def engine_reset(self):
        """Flush every FIFO, a frame partly read included, and owe one reset frame."""
        for fifo in self.fifos:
            fifo.clear()
        self.reset_pending = True

    def build(self):
        """The next frame, or None when no whole frame is published."""
        if self.reset_pending:
            self.reset_pending = False
            return reset_frame()
        for step in range(len(self.fifos)):
            fifo = self.fifos[(self.turn + step) % len(self.fifos)]
            if fifo:
                self.turn = (self.turn + step + 1) % len(self.fifos)
                entries = list(fifo)
                frame, used = fifo_frame(entries)
                for _ in range(used):
                    fifo.popleft()
                return frame
        return None


# TRANSMITTER AND RECEIVER RULES

class Transmitter:
    """Sequence, window, credit and retrain rules of the transmitter."""

    def __init__(self, first_seq=0, epoch=0, sync_number="top", slot_stall=True,
                 epoch_mod=EPOCH_MOD, epoch_rule="run"):
        self.epoch = epoch
        self.epoch_mod = epoch_mod
        self.epoch_rule = epoch_rule
        self.epoch_used = False
        self.sync_number = sync_number
        self.slot_stall = slot_stall
        self.restart(first_seq)

    def restart(self, first_seq=0):
        self.state = "train"
        self.ack = self.send = self.top = self.build = first_seq
        self.replay = {}
        self.limit = None
        self.rewound_at = None
        self.sending = None

    def reset(self):
        lost = [self.replay[s] for s in sorted(self.replay, key=lambda s: seq_distance(self.ack, s))]
        # The epoch advances only once the transmitter has run in it, unless
        # the flawed rule "every" is chosen.
        if self.epoch_used or self.epoch_rule == "every":
            self.epoch = (self.epoch + 1) % self.epoch_mod
        self.epoch_used = False
        self.restart()
        return lost

    def outstanding(self):
        return seq_distance(self.ack, self.top)

    def can_build(self):
        if seq_distance(self.ack, self.build) >= REPLAY_SLOTS:
            return False
        # The framer waits while the sender reads the slot it would fill.
        if self.slot_stall and self.sending is not None:
            return self.sending % REPLAY_SLOTS != self.build % REPLAY_SLOTS
        return True

    def add(self, frame):
        if not self.can_build():
            raise LinkError("no free replay slot")
        frame.seq = self.build
        self.replay[self.build] = frame
        self.build = (self.build + 1) % SEQ_MOD
        return frame.seq

    def credit_ok(self):
        if self.limit is None:
            return False
        return 1 <= seq_distance(self.send, self.limit) <= RECEIVER_FRAMES

    def can_send(self):
        return self.state == "run" and self.send != self.build and self.credit_ok()

    def start_frame(self):
        if not self.can_send():
            raise LinkError("no frame may start")
        seq = self.send
        if seq not in self.replay:
            raise LinkError("sending a free replay slot")
        if self.send == self.top:
            self.top = (self.top + 1) % SEQ_MOD
        self.send = (self.send + 1) % SEQ_MOD
        self.sending = seq
        return seq, self.replay[seq]

    def end_frame(self):
        self.sending = None

    def sync(self):
        if self.state != "train":
            raise LinkError("sync word outside training")
        self.state = "wait"
        seq = self.ack if self.sync_number == "ack" else self.top
        return self.epoch, seq

    def take_credit(self, credit, check_epoch=True):
        """Apply a credit message; return the frames it frees, or None if ignored."""
        if self.state == "train":
            return None
        if check_epoch and credit.epoch != self.epoch:
            return None
        if seq_distance(self.ack, credit.ack) > seq_distance(self.ack, self.top):
            return None
        freed = []
        s = self.ack
        while s != credit.ack:
            freed.append(self.replay.pop(s))
            s = (s + 1) % SEQ_MOD
        if self.state == "wait":
            self.send = credit.ack
            self.state = "run"
            self.epoch_used = True
        elif seq_distance(self.ack, self.send) < seq_distance(self.ack, credit.ack):
            self.send = credit.ack
        if credit.ack != self.ack:
            self.rewound_at = None
        self.ack = credit.ack
        self.limit = (credit.ack + credit.free) % SEQ_MOD
        if credit.resend and self.rewound_at != credit.ack:
            self.send = credit.ack
            self.rewound_at = credit.ack
        return freed

    def ack_timeout(self):
        if self.state == "run" and self.ack != self.top:
            self.send = self.ack
            self.rewound_at = self.ack

    def credit_timeout(self):
        if self.state != "train":
            self.state = "train"


# ACKNOWLEDGED SEGMENTS
LINK_NUMBERS = 16
LIST_IMAGES = 8
SEGMENT_LIMIT = 1 << 16


@dataclass(frozen=True)
class Beat:
    """One word of the acknowledged-segment stream from the link to control."""
    image: int = 0
    segment: int = 0
    fence: bool = False

    def word(self):
        return int(self.fence) << 20 | (self.segment & 0xFFFF) << 4 | (self.image & 0xF)

    @classmethod
    def parse(cls, word):
        return cls(image=word & 0xF, segment=word >> 4 & 0xFFFF, fence=bool(word >> 20 & 1))


def frame_beat(frame):
    """The beat that the acknowledgement of ``frame`` gives, or None."""
    if frame.kind in (KIND_DATA, KIND_RESET):
        return None
    return Beat(image=frame.segment.image, segment=frame.segment.index)


@dataclass
class ListedImage:
    number: int = None
    segments: int = 0
    handed: int = 0
    acked: int = 0
    touched: bool = False


class Acknowledgements:
    """Control's side of the stream: link image numbers, beat counts and the number fence.

    A beat counts for the listed image that holds its number, and only for a
    segment index that the image has handed out, because segments go out in
    table order. An image that leaves with beats still owed fences its
    number, and an engine-domain reset fences every number. A fenced number
    is not handed out again until the link answers a fence request raised
    after it was fenced.
    """

    def __init__(self):
        self.counter = 0
        self.images = {}
        self.fenced = set(range(LINK_NUMBERS))
        self.covered = None             # numbers that the request in flight covers
        self.dropped = 0

    # numbers
    def may_number(self):
        return self.counter not in self.fenced

    def number(self, tag, segments):
        if not self.may_number():
            raise LinkError("link image number %d is fenced" % self.counter)
        if any(image.number == self.counter for image in self.images.values()):
            raise LinkError("link image number %d is listed" % self.counter)
        self.images[tag] = ListedImage(number=self.counter, segments=segments)
        self.counter = (self.counter + 1) % LINK_NUMBERS

    def hand_out(self, tag):
        image = self.images[tag]
        if image.handed >= image.segments:
            raise LinkError("no segment left to hand out")
        image.handed += 1
        return image.handed - 1

    # beats
    def beat(self, beat):
        """Take a beat; return the tag it counted for, or None."""
        if beat.fence:
            if self.covered is not None:
                self.fenced -= self.covered
                self.covered = None
            return None
        for tag, image in self.images.items():
            if image.number == beat.image and beat.segment < image.handed:
                image.acked = min(image.acked + 1, SEGMENT_LIMIT - 1)
                return tag
        self.dropped += 1
        return None

    def finished(self, tag):
        image = self.images[tag]
        return image.handed == image.segments and (image.acked >= image.segments or image.touched)

    # leaving
    def _leave(self, tag):
        image = self.images.pop(tag)
        if image.acked < image.segments:
            self.fenced.add(image.number)

    def retire(self, tag):
        if not self.finished(tag):
            raise LinkError("image retired before it finished")
        aborted = self.images[tag].touched
        self._leave(tag)
        return aborted

    def memory_abort(self):
        for tag in list(self.images):
            self._leave(tag)

    def engine_reset(self):
        self.images = {}
        self.fenced = set(range(LINK_NUMBERS))
        self.covered = None

    def link_reset(self):
        for image in self.images.values():
            if image.handed:
                image.touched = True

    # fence
    def fence_request(self):
        """Raise a request for the numbers fenced now, if there are any."""
        if self.covered is None and self.fenced:
            self.covered = set(self.fenced)
        return self.covered is not None


class LinkFence:
    """The link's answer to a fence request.

    The answer waits until every frame FIFO has shown no whole frame once,
    the builds under way at that point and a pending reset frame have ended,
    and the beat pointer has passed every frame built by then.
    """

    def __init__(self, fifos=ENGINES):
        self.fifos = fifos
        self.state = "idle"

    def request(self):
        if self.state == "idle":
            self.state = "fifos"
            self.drained = set()

    def withdraw(self):
        if self.state in ("fifos", "flight", "beats"):
            self.state = "idle"

    def fifos_seen(self, ready, in_flight):
        """``ready`` holds the FIFOs that show a whole frame now."""
        if self.state != "fifos":
            return
        self.drained |= set(range(self.fifos)) - set(ready)
        if len(self.drained) == self.fifos:
            self.state = "flight"
            self.in_flight = in_flight

    def build_ended(self):
        if self.state == "flight" and self.in_flight:
            self.in_flight -= 1

    def settle(self, build_seq, reset_pending=False):
        if self.state == "flight" and not self.in_flight and not reset_pending:
            self.state = "beats"
            self.fence_seq = build_seq

    def answer(self, beat_seq):
        """Return the answer beat once the beat pointer has passed the fence."""
        if self.state == "beats" and beat_seq == self.fence_seq:
            self.state = "done"
            return Beat(fence=True)
        return None

    def done(self):
        if self.state == "done":
            self.state = "idle"


@dataclass
class OpenSegment:
    segment: Segment
    frames: int = 0
    tokens: list = field(default_factory=list)


@dataclass
class EndedSegment:
    segment: Segment
    cause: str                  # "last", "abort", "reset" or "epoch"
    frames: int
    tokens: list
    result: int
    error: int


class Segments:
    """Segment reassembly at the receiver, in the order frames are stored.

    A segment opens at its first frame and ends at its last frame, an abort
    frame, a reset frame or a new epoch. Frames that break the order raise
    LinkError, since they show a fault of the transmitter.
    """

    def __init__(self):
        self.open = {}                  # (image, index) -> OpenSegment
        self.ended = []
        self.reset_ended = set()        # keys ended by a reset frame in this epoch
        self.reset_frames = 0

    def frame(self, frame):
        if frame.kind == KIND_RESET:
            if frame.tokens or frame.index or frame.result or frame.error or any(
                    getattr(frame.segment, name) for name in frame.segment.__dataclass_fields__):
                raise LinkError("reset frame with a field set")
            self.reset_frames += 1
            for key in list(self.open):
                self.reset_ended.add(key)
            self._end_all("reset")
            return
        key = (frame.segment.image, frame.segment.index)
        record = self.open.get(key)
        if record is None:
            if frame.index != 0 and frame.kind != KIND_ABORT:
                if key in self.reset_ended:
                    raise LinkError("image %d segment %d: frame %d after a reset frame ended the segment"
                                    % (key + (frame.index,)))
                raise LinkError("image %d segment %d starts at frame %d" % (key + (frame.index,)))
            record = OpenSegment(frame.segment)
            self.open[key] = record
            self.reset_ended.discard(key)
        if frame.kind != KIND_ABORT and frame.index != record.frames:
            raise LinkError("image %d segment %d: frame %d where %d was due"
                            % (key + (frame.index, record.frames)))
        if frame.segment != record.segment:
            raise LinkError("image %d segment %d: position fields change between frames" % key)
        record.tokens += frame.tokens
        record.frames += 1
        if frame.kind in (KIND_LAST, KIND_ABORT):
            del self.open[key]
            cause = "last" if frame.kind == KIND_LAST else "abort"
            self.ended.append(EndedSegment(record.segment, cause, record.frames, record.tokens,
                                           frame.result, frame.error))

    def new_epoch(self):
        self.reset_ended = set()
        self._end_all("epoch")

    def _end_all(self, cause):
        for record in self.open.values():
            self.ended.append(EndedSegment(record.segment, cause, record.frames, record.tokens,
                                           RESULT_ABORTED, 0))
        self.open = {}

    def open_segments(self):
        """Segments whose first frame is stored and whose end is not, in opening order."""
        return [record.segment for record in self.open.values()]


class Receiver:
    """Receiver rules: expected number, resend flag, epoch and 16 frame buffers."""

    def __init__(self, adopt="epoch", frames=RECEIVER_FRAMES, copies_resend=False,
                 track_segments=True):
        self.adopt = adopt
        self.segments = Segments() if track_segments else None
        self.copies_resend = copies_resend
        self.frames = frames
        self.epoch = None
        self.expected = None
        self.resend = False
        self.buffer = deque()

    def sync(self, epoch, seq):
        if self.epoch is None or epoch != self.epoch or self.adopt == "always":
            if self.segments is not None and (self.epoch is None or epoch != self.epoch):
                self.segments.new_epoch()
            self.epoch = epoch
            self.expected = seq
            self.resend = False
            return True
        return False

    def forget(self):
        """The forwarded clock stopped, as it does while the FPGA configures."""
        self.epoch = None
        self.expected = None
        self.resend = False

    def frame(self, frame):
        """A received frame, or None for one with a bad CRC; return True if stored."""
        if self.epoch is None:
            return False
        if frame is None:
            self.resend = True
            return False
        if frame.seq != self.expected:
            # A copy of a stored frame is dropped quietly; only a gap asks for a resend.
            if self.copies_resend or not 1 <= seq_distance(frame.seq, self.expected) <= SEQ_MOD // 2:
                self.resend = True
            return False
        if len(self.buffer) >= self.frames:
            self.resend = True
            raise LinkError("frame arrived to a full receiver buffer")
        self.buffer.append(frame)
        self.expected = (self.expected + 1) % SEQ_MOD
        self.resend = False
        if self.segments is not None:
            self.segments.frame(frame)
        return True

    def open_segments(self):
        return self.segments.open_segments()

    def credit(self):
        if self.epoch is None:
            return None
        return Credit(self.expected, self.frames - len(self.buffer), self.resend, self.epoch)

    def take(self):
        return self.buffer.popleft()


class WordReceiver(Receiver):
    """Receiver fed word by word with the framing code, as it arrives on the pairs.

    The header's token count gives the frame length. A frame is taken when the
    word after its tail is not a body word, so that a frame longer than its
    header gives is dropped and not stored.
    """

    def __init__(self, **options):
        super().__init__(**options)
        self.collecting = None
        self.length = 0
        self.complete = None
        self.bad_frames = 0
        self.stray_words = 0

    def _bad(self):
        self.bad_frames += 1
        self.frame(None)

    def word(self, word, framing):
        stored = False
        if self.complete is not None:
            words, self.complete = self.complete, None
            if framing == FRAMING_BODY:
                # Body words past the length that the header gives
                self._bad()
            else:
                try:
                    frame = Frame.parse(words)
                except LinkError:
                    frame = None
                    self.bad_frames += 1
                stored = self.frame(frame)

        if framing == FRAMING_HEADER:
            if self.collecting is not None:
                self._bad()
            count = word >> 10 & 0x7F
            self.collecting = [word]
            self.length = frame_length(min(count, TOKENS_PER_FRAME))
        elif framing == FRAMING_BODY:
            if self.collecting is None:
                self.stray_words += 1
            else:
                self.collecting.append(word)
                if len(self.collecting) == self.length:
                    self.complete, self.collecting = self.collecting, None
        else:
            if self.collecting is not None:
                self._bad()
            self.collecting = None
            if framing == FRAMING_SYNC:
                fields = parse_sync(word)
                if fields is not None:
                    self.sync(*fields)
        return stored


# SCENARIOS

class Scenario:
    """Message-level link with ghost checks, driven by the commands of a case file.

    Every built frame gets a number in build order. The checker fails when a
    frame is stored twice, out of order, or after a frame that was neither
    stored nor lost to a transmitter reset, and when the transmitter frees a
    frame that the receiver never stored.
    """

    def __init__(self, adopt="epoch", sync_number="top", check_epoch=True, slot_stall=True,
                 epoch_mod=EPOCH_MOD, epoch_rule="run", copies_resend=False, forget=True):
        self.forget = forget
        self.tx = Transmitter(sync_number=sync_number, slot_stall=slot_stall, epoch_mod=epoch_mod,
                              epoch_rule=epoch_rule)
        self.rx = Receiver(adopt=adopt, copies_resend=copies_resend, track_segments=False)
        self.check_epoch = check_epoch
        self.line = deque()
        self.credits = deque()
        self.made = 0
        self.stored = []
        self.lost = set()
        self.log = []

    # checker
    def _stored(self, frame):
        tag = frame.tag
        if tag in self.stored:
            raise LinkError("frame %d accepted twice" % tag)
        if self.stored and tag < self.stored[-1]:
            raise LinkError("frame %d accepted after frame %d" % (tag, self.stored[-1]))
        for earlier in range(tag):
            if earlier not in self.stored and earlier not in self.lost:
                raise LinkError("frame %d skipped" % earlier)
        self.stored.append(tag)

    def _freed(self, frames):
        for frame in frames:
            if frame.tag not in self.stored:
                raise LinkError("frame %d freed before the receiver accepted it" % frame.tag)

    # commands
    def start(self, seq):
        """Both ends trained and in step at sequence number ``seq``."""
        self.tx.restart(seq)
        self.tx.state = "run"
        self.tx.epoch_used = True
        self.rx.epoch = self.tx.epoch
        self.rx.expected = seq
        self.tx.limit = (seq + RECEIVER_FRAMES) % SEQ_MOD

    def build(self, count):
        for _ in range(count):
            frame = Frame(KIND_DATA, 0, self.made, Segment(0, 0, 0, 0, 0, 0, 0, 0), [self.made])
            frame.tag = self.made
            self.tx.add(frame)
            self.made += 1

    def send(self, count):
        for _ in range(count):
            self.begin()
            self.tx.end_frame()

    def begin(self):
        """Start a frame and leave it in progress until ``finish``."""
        seq, frame = self.tx.start_frame()
        self.line.append(("frame", seq, frame))

    def finish(self):
        self.tx.end_frame()

    def send_all(self):
        while self.tx.can_send():
            self.send(1)

    def arrive(self, count, damage=False):
        for _ in range(count):
            kind, *fields = self.line.popleft()
            if kind == "sync":
                if not damage:
                    self.rx.sync(*fields)
                continue
            seq, frame = fields
            if damage:
                self.rx.frame(None)
                continue
            copy = Frame(frame.kind, seq, frame.index, frame.segment, frame.tokens, tag=frame.tag)
            if self.rx.frame(copy):
                self._stored(copy)

    def lose(self, count):
        for _ in range(count):
            self.line.popleft()

    def credit(self, lost=False):
        message = self.rx.credit()
        if message is not None and not lost:
            self.credits.append(message)

    def take_credits(self):
        while self.credits:
            freed = self.tx.take_credit(self.credits.popleft(), check_epoch=self.check_epoch)
            if freed:
                self._freed(freed)

    def consume(self, count):
        for _ in range(count):
            self.rx.take()

    def retrain(self):
        self.tx.credit_timeout()
        self.sync()

    def sync(self):
        self.line.append(("sync",) + self.tx.sync())

    def reset(self):
        for frame in self.tx.reset():
            self.lost.add(frame.tag)

    def ack_timeout(self):
        self.tx.ack_timeout()

    def configure(self):
        """The FPGA configures again: epoch 0, nothing in flight, the receiver loses the clock."""
        for frame in self.tx.replay.values():
            self.lost.add(frame.tag)
        self.tx.epoch = 0
        self.tx.epoch_used = False
        self.tx.restart()
        self.line.clear()
        self.credits.clear()
        if self.forget:
            self.rx.forget()

    def settle(self, rounds=64):
        """Run without faults until every frame is stored or lost."""
        for _ in range(rounds):
            if all(t in self.stored or t in self.lost for t in range(self.made)):
                return
            self.send_all()
            self.arrive(len(self.line))
            self.consume(len(self.rx.buffer))
            self.credit()
            self.take_credits()
            if self.tx.state == "run" and not self.tx.can_send():
                self.ack_timeout()
        missing = [t for t in range(self.made) if t not in self.stored and t not in self.lost]
        raise LinkError("frames never delivered: %s" % missing)

    COMMANDS = {
        "start": (start, 1), "build": (build, 1), "send": (send, 1), "send-all": (send_all, 0),
        "arrive": (arrive, 1), "arrive-all": (lambda self: self.arrive(len(self.line)), 0),
        "damage": (lambda self, n: self.arrive(n, damage=True), 1),
        "lose": (lose, 1), "credit": (credit, 0),
        "credit-lost": (lambda self: self.credit(lost=True), 0),
        "take-credits": (take_credits, 0), "consume": (consume, 1), "retrain": (retrain, 0),
        "sync": (sync, 0), "reset": (reset, 0), "ack-timeout": (ack_timeout, 0),
        "resets": (lambda self, n: [self.reset() for _ in range(n)], 1),
        "configure": (configure, 0),
        "settle": (settle, 0), "begin": (begin, 0), "finish": (finish, 0),
    }

    def expect(self, number, what, arguments):
        if what == "stored":
            found, wanted = self.stored, [int(a) for a in arguments]
        elif what == "state":
            found, wanted = self.tx.state, arguments[0]
        elif what == "ack":
            found, wanted = self.tx.ack, int(arguments[0])
        elif what == "build-stalled":
            found, wanted = not self.tx.can_build(), True
        elif what == "resend":
            found, wanted = int(self.rx.resend), int(arguments[0])
        else:
            raise LinkError("line %d: unknown expectation %r" % (number, what))
        if found != wanted:
            raise LinkError("line %d: %s is %s, expected %s" % (number, what, found, wanted))

    def run(self, text):
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, *arguments = line.split()
            if name.startswith("expect-"):
                self.expect(number, name[7:], arguments)
                continue
            if name not in self.COMMANDS:
                raise LinkError("line %d: unknown command %r" % (number, name))
            function, count = self.COMMANDS[name]
            if len(arguments) != count:
                raise LinkError("line %d: %s takes %d argument(s)" % (number, name, count))
            function(self, *[int(a) for a in arguments])
        return self
