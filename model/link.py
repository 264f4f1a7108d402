from collections import deque
from dataclasses import dataclass, field

# SIZES
WORD_BITS = 56
WORD_MASK = (1 << WORD_BITS) - 1
FRAME_WORDS = 32              # longest frame, and a replay slot
PAYLOAD_WORDS = 30
TOKENS_PER_FRAME = 84
TOKEN_BITS = 20
ENTRIES_PER_FRAME = 28
SEQ_MOD = 256
EPOCH_MOD = 256
REPLAY_SLOTS = 16
RECEIVER_FRAMES = 16
RINGS = 24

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

RESULT_OK = 0
RESULT_END_STATE = 1
RESULT_ERROR = 2
RESULT_ABORTED = 3

ENTRY_TOKENS = 0
ENTRY_START = 1
ENTRY_END = 2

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

    def entry(self):
        return (ENTRY_START << 70 | self.image | self.index << 4 | self.gx << 20 | self.gy << 27
                | self.plane << 34 | self.first_row << 36 | self.rows_minus_one << 40
                | self.columns_minus_one << 44)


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
        if (kind == 3 or tail >> 55 or (kind == KIND_DATA and count != TOKENS_PER_FRAME)
                or (kind == KIND_ABORT and count != 0)):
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


# FRAMER

class Framer:
    """Builds frames from ring entries with the same rules as the framer RTL."""

    def __init__(self):
        self.open = {}           # ring -> [segment, next frame index]

    def frame(self, ring, entries):
        """Take one frame's entries from the head of ``entries``; return (frame, used).

        A short token entry in the last place lets the end entry join the frame, so
        every data frame holds exactly 84 tokens.
        """
        used = 0
        tokens = []
        state = self.open.get(ring)
        token_entries = 0
        while used < min(len(entries), ENTRIES_PER_FRAME + 2) and (token_entries < ENTRIES_PER_FRAME or len(tokens) % 3):
            entry = entries[used]
            used += 1
            kind = entry >> 70
            if kind == ENTRY_START:
                state = [Segment.from_entry(entry), 0]
                self.open[ring] = state
            elif state is None:
                # A token or end entry with no open segment is dropped.
                if kind == ENTRY_END:
                    return None, used
                continue
            elif kind == ENTRY_TOKENS:
                count = entry >> 68 & 3
                tokens += [entry >> (TOKEN_BITS * i) & 0xFFFFF for i in range(count)]
                token_entries += 1
            elif kind == ENTRY_END:
                segment, index = state
                del self.open[ring]
                return Frame(KIND_LAST, 0, index, segment, tokens, entry & 3, entry >> 2 & 0xF), used
        if state is None:
            return None, used
        segment, index = state
        state[1] += 1
        return Frame(KIND_DATA, 0, index, segment, tokens), used

    def flush(self, ring):
        state = self.open.pop(ring, None)
        if state is None:
            return None
        segment, index = state
        return Frame(KIND_ABORT, 0, index, segment, [], RESULT_ABORTED, 0)


def segment_entries(segment, tokens, result=RESULT_OK, error=0):
    entries = [segment.entry()]
    for i in range(0, len(tokens), 3):
        group = tokens[i:i + 3]
        entry = ENTRY_TOKENS << 70 | len(group) << 68
        for j, token in enumerate(group):
            entry |= token << (TOKEN_BITS * j)
        entries.append(entry)
    entries.append(ENTRY_END << 70 | result | error << 2)
    return entries


def segment_frames(segment, tokens, result=RESULT_OK, error=0):
    framer = Framer()
    entries = segment_entries(segment, tokens, result, error)
    frames = []
    while entries:
        frame, used = framer.frame(0, entries)
        entries = entries[used:]
        if frame is not None:
            frames.append(frame)
    return frames


# TRANSMITTER AND RECEIVER RULES

class Transmitter:
    """Sequence, window, credit and retrain rules of the transmitter."""

    def __init__(self, first_seq=0, epoch=0, sync_number="top", slot_stall=True,
                 epoch_mod=EPOCH_MOD):
        self.epoch = epoch
        self.epoch_mod = epoch_mod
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
        self.epoch = (self.epoch + 1) % self.epoch_mod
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
    if frame.kind == KIND_DATA:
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

    The answer waits until every ring has shown no finished frame once, the
    builds and abort frames under way at that point have ended, and the beat
    pointer has passed every frame built by then.
    """

    def __init__(self, rings=RINGS):
        self.rings = rings
        self.state = "idle"

    def request(self):
        if self.state == "idle":
            self.state = "rings"
            self.drained = set()

    def withdraw(self):
        if self.state in ("rings", "flight", "beats"):
            self.state = "idle"

    def rings_seen(self, ready, in_flight):
        """``ready`` holds the rings that offer a finished frame now."""
        if self.state != "rings":
            return
        self.drained |= set(range(self.rings)) - set(ready)
        if len(self.drained) == self.rings:
            self.state = "flight"
            self.in_flight = in_flight

    def build_ended(self):
        if self.state == "flight" and self.in_flight:
            self.in_flight -= 1

    def settle(self, build_seq):
        if self.state == "flight" and not self.in_flight:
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


class Receiver:
    """Receiver rules: expected number, resend flag, epoch and 16 frame buffers."""

    def __init__(self, adopt="epoch", frames=RECEIVER_FRAMES, copies_resend=False):
        self.adopt = adopt
        self.copies_resend = copies_resend
        self.frames = frames
        self.epoch = None
        self.expected = None
        self.resend = False
        self.buffer = deque()
        self.ended_segments = 0

    def sync(self, epoch, seq):
        if self.epoch is None or epoch != self.epoch or self.adopt == "always":
            if self.epoch is not None and epoch != self.epoch:
                self.ended_segments += 1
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
        return True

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
                 epoch_mod=EPOCH_MOD, copies_resend=False, forget=True):
        self.forget = forget
        self.tx = Transmitter(sync_number=sync_number, slot_stall=slot_stall, epoch_mod=epoch_mod)
        self.rx = Receiver(adopt=adopt, copies_resend=copies_resend)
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
