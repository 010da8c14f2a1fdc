import math

# TONES AND FORMATS

TONES = 896
CHAINS = 4
SUBCHANNELS = 16
SEGMENTS = 4
TONES_PER_SUBCHANNEL = 56
ENTRIES = TONES * CHAINS
CHAIN_ORDER = (0, 2, 1, 3)

KIND_NONE = 0
KIND_LTF = 1
KIND_LSIG = 2
KIND_SIG = 3
KIND_OF_SYMBOL = (KIND_LTF, KIND_LTF, KIND_LSIG, KIND_LSIG, KIND_SIG, KIND_SIG)
FIRST_CODE_OF_KIND = {KIND_LTF: 0, KIND_LSIG: 2, KIND_SIG: 4}

HELD_DROPPED = 1
SYMBOL_DROPPED = 2
DEC_FRAMING = 4
DEC_KIND = 8
DEC_CHECK = 16

DEFAULT_WEIGHTS = (0x8000, 0x4000, 0x2AAB)
COUNT_LIMIT = 4

LATENCY_EVENT_TO_START = 4
LATENCY_START_TO_ISSUE = 5
LATENCY_DRAIN = 6
LATENCY_LIMIT = 800
LATENCY_SATURATION = 0xFFFF


def subcarrier(tone):
    position = tone % TONES_PER_SUBCHANNEL
    return position - 28 if position < 28 else position - 27


def position_of(k):
    return k + 28 if k < 0 else k + 27


def subchannel(tone):
    return tone // TONES_PER_SUBCHANNEL


def segment(tone):
    return tone // (4 * TONES_PER_SUBCHANNEL)


def is_edge(k):
    return abs(k) > 26


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# PORT WORDS

def pack_fft(samples):
    data = 0
    for chain, (i, q) in enumerate(samples):
        data |= (i & 0xFFF) << (24 * chain)
        data |= (q & 0xFFF) << (24 * chain + 12)
    return data


def unpack_fft(data):
    return [(to_signed(data >> (24 * chain), 12), to_signed(data >> (24 * chain + 12), 12))
            for chain in range(CHAINS)]


def pack_estimate(estimates):
    data = 0
    for chain, (i, q) in enumerate(estimates):
        data |= (i & 0xFFFF) << (32 * chain)
        data |= (q & 0xFFFF) << (32 * chain + 16)
    return data


def unpack_estimate(data):
    return [(to_signed(data >> (32 * chain), 16), to_signed(data >> (32 * chain + 16), 16))
            for chain in range(CHAINS)]


def header_word(kind, qbpsk_first=0, qbpsk_second=0, tones52=0, per_segment=0):
    return kind | qbpsk_first << 2 | qbpsk_second << 3 | tones52 << 4 | per_segment << 5


# REFERENCES

LTF_NEGATIVE = (1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1)
LTF_POSITIVE = (1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1)
PILOTS = {-21: 1, -7: 1, 7: 1, 21: -1}
PILOT_POLARITY = (1, 1, 1, 1)  # L-SIG, RL-SIG, first and second SIG symbol
LSIG_EDGE = {-28: -1, -27: -1, 27: -1, 28: 1}


def ltf_value(k):
    if k < 0:
        return LTF_NEGATIVE[k + 26]
    return LTF_POSITIVE[k - 1]


def data_subcarriers(data_tones):
    reach = 26 if data_tones == 48 else 28
    return [k for k in range(-reach, reach + 1) if k != 0 and abs(k) not in (7, 21)]


def encode(bits):
    state = [0] * 6  # b_n-1 .. b_n-6
    coded = []
    for bit in bits:
        b = [bit] + state
        coded.append(b[0] ^ b[2] ^ b[3] ^ b[5] ^ b[6])
        coded.append(b[0] ^ b[1] ^ b[2] ^ b[3] ^ b[6])
        state = b[:6]
    return coded


def interleaver_columns(data_tones):
    return (16, 3) if data_tones == 48 else (13, 4)


def interleave(coded, data_tones):
    columns, rows = interleaver_columns(data_tones)
    placed = [None] * data_tones
    for m, bit in enumerate(coded):
        placed[rows * (m % columns) + m // columns] = bit
    return placed


def map_bit(bit, qbpsk):
    sign = 1 if bit else -1
    return (0, sign) if qbpsk else (sign, 0)


def symbol_references(bits, data_tones, qbpsk, polarity, edge=None):
    references = [None] * TONES_PER_SUBCHANNEL
    for k, bit in zip(data_subcarriers(data_tones), interleave(bits, data_tones)):
        references[position_of(k)] = map_bit(bit, qbpsk)
    for k, value in PILOTS.items():
        references[position_of(k)] = (value * polarity, 0)
    if edge:
        for k, value in edge.items():
            references[position_of(k)] = (value, 0)
    return references


def block_bits(words, first_word, count):
    return [(words[first_word + n // 32] >> (n % 32)) & 1 for n in range(count)]


def reference_table(kind, header=0, words=()):
    """Per tone a pair (r1, r2) of (I, Q) references, or None."""
    table = [None] * TONES
    if kind == KIND_LTF:
        for tone in range(TONES):
            k = subcarrier(tone)
            if not is_edge(k):
                value = (ltf_value(k), 0)
                table[tone] = (value, value)
        return table

    if kind == KIND_LSIG:
        coded = encode(block_bits(words, 0, 24))
        first = symbol_references(coded, 48, False, PILOT_POLARITY[0], LSIG_EDGE)
        second = symbol_references(coded, 48, False, PILOT_POLARITY[1], LSIG_EDGE)
        for tone in range(TONES):
            position = tone % TONES_PER_SUBCHANNEL
            table[tone] = (first[position], second[position])
        return table

    qbpsk_first = header >> 2 & 1
    qbpsk_second = header >> 3 & 1
    data_tones = 52 if header >> 4 & 1 else 48
    per_segment = header >> 5 & 1
    blocks = len(words) // 2 if per_segment else 1
    for seg in range(SEGMENTS):
        block = seg if per_segment else 0
        if block >= blocks:
            continue
        coded = encode(block_bits(words, 2 * block, data_tones))
        first = symbol_references(coded[:data_tones], data_tones, qbpsk_first, PILOT_POLARITY[2])
        second = symbol_references(coded[data_tones:], data_tones, qbpsk_second, PILOT_POLARITY[3])
        for tone in range(224 * seg, 224 * (seg + 1)):
            position = tone % TONES_PER_SUBCHANNEL
            if first[position] is not None:
                table[tone] = (first[position], second[position])
    return table


# UPDATE

def strip(sample, reference):
    i, q = sample
    a, b = reference
    return (i * a + q * b, q * a - i * b)


def observations(kind, y1, y2, references):
    r1, r2 = references
    if kind == KIND_SIG:
        o1 = strip(y1, r1)
        o2 = strip(y2, r2)
        return (o1[0] + o2[0], o1[1] + o2[1]), (o1[0] - o2[0], o1[1] - o2[1])
    total = (y1[0] + y2[0], y1[1] + y2[1])
    difference = (y1[0] - y2[0], y1[1] - y2[1])
    return strip(total, r1), strip(difference, r1)


def update_component(h, s, weight):
    delta = 8 * s - 2 * h
    return sat16(h + ((weight * delta + (1 << 15)) >> 16))


def weight_for(count, weights):
    return weights[count // 2]


def residual(d):
    return d[0] * d[0] + d[1] * d[1]


def issue_cycles(lanes):
    return math.ceil(ENTRIES / lanes)


def latency_budget(lanes):
    return LATENCY_EVENT_TO_START + LATENCY_START_TO_ISSUE + issue_cycles(lanes) + LATENCY_DRAIN


def field_latency(start_cycle, switch_cycle):
    return switch_cycle - start_cycle


def latency_register(latency, issue):
    return min(issue, LATENCY_SATURATION) << 16 | min(latency, LATENCY_SATURATION)


def entry_of(issue_cycle, lane, lanes):
    entry = issue_cycle * lanes + lane
    if entry >= ENTRIES:
        return None
    return entry // 4, CHAIN_ORDER[entry % 4]


def compute_pass(kind, references, first, second, estimates, counts, weights):
    """Returns the new estimates, the 64 noise sums and the class counts after the pass."""
    new_estimates = [[(0, 0)] * CHAINS for _ in range(TONES)]
    sums = [0] * (CHAINS * SUBCHANNELS)
    observed = [False, False]
    for tone in range(TONES):
        edge = int(is_edge(subcarrier(tone)))
        count = counts[edge]
        if references[tone] is not None:
            observed[edge] = True
        for chain in range(CHAINS):
            h = estimates[tone][chain] if count else (0, 0)
            if references[tone] is None:
                new_estimates[tone][chain] = h
                continue
            s, d = observations(kind, first[tone][chain], second[tone][chain], references[tone])
            weight = weight_for(count, weights)
            new_estimates[tone][chain] = (update_component(h[0], s[0], weight),
                                          update_component(h[1], s[1], weight))
            index = chain * SUBCHANNELS + subchannel(tone)
            sums[index] = min(sums[index] + residual(d), (1 << 32) - 1)
    new_counts = tuple(min(counts[c] + 2, COUNT_LIMIT) if observed[c] else counts[c] for c in (0, 1))
    return new_estimates, sums, new_counts


# MODEL

class ProtocolError(Exception):
    pass


class Field:
    def __init__(self, kind, first_code):
        self.kind = kind
        self.first_code = first_code
        self.phase = "first"  # first, wait, second, held, pass
        self.samples = [[[(0, 0)] * CHAINS for _ in range(TONES)] for _ in range(2)]
        self.last_tone = None
        self.complete_stamp = None

    def symbol_open(self):
        return self.phase in ("first", "second")


class PassResult:
    def __init__(self, kind, weights, counts_before):
        self.kind = kind
        self.weights = weights
        self.counts_before = counts_before
        self.counts_after = None
        self.estimates = None
        self.noise = None
        self.latency_start = None
        self.flags = None


class Model:
    def __init__(self, lanes=8, deliver_at_once=True):
        self.lanes = lanes
        self.weights = list(DEFAULT_WEIGHTS)
        self.passes = []
        self.estimates = [[(0, 0)] * CHAINS for _ in range(TONES)]
        self.flags = 0  # ERROR as the register side reads it
        self.events = 0  # raised in the core, not yet delivered
        self.deliver_at_once = deliver_at_once
        self.core_reset()

    # RESETS AND REGISTERS

    def core_reset(self):
        self.events = 0
        self.counts = (0, 0)
        self.new_packet_pending = False
        self.last_pass_kind = KIND_NONE
        self.published_field = KIND_NONE
        self.field = None
        self.discarding = False
        self.running = None
        self.parser = "idle"
        self.open_header = None
        self.open_words = []
        self.open_kept = False
        self.bits = None  # (kind, header, words, stamp) once complete

    def cfg_reset(self):
        self.weights = list(DEFAULT_WEIGHTS)
        self.flags = 0

    def write_weight(self, index, value):
        self.weights[index] = value & 0xFFFF

    def clear_errors(self, mask):
        self.flags &= ~mask

    # Without deliver_at_once the bench calls deliver_events for each crossing round, and a
    # core reset drops what was raised since the last one.
    def raise_event(self, flag):
        self.events |= flag
        if self.deliver_at_once:
            self.deliver_events()

    def deliver_events(self):
        self.flags |= self.events
        self.events = 0

    def read(self, tone):
        if tone >= TONES or self.published_field == KIND_NONE:
            return self.published_field, 0
        return self.published_field, pack_estimate(self.estimates[tone])

    # CAPTURE

    def beat(self, first, last, symbol, tone, data, stamp=None):
        """Returns True when the beat starts a field."""
        if symbol > 5:
            return False
        samples = unpack_fft(data)

        if first and symbol % 2 == 0 and self.starts_packet(symbol):
            self.new_packet()

        if first:
            if self.running is not None:
                self.raise_event(SYMBOL_DROPPED)
                self.discarding = not last
                return False
            self.discarding = False
            if symbol % 2 == 0:
                self.abandon_field()
                self.field = Field(KIND_OF_SYMBOL[symbol], symbol)
                self.discard_bits()
            elif (self.field is not None and self.field.phase == "wait"
                  and symbol == self.field.first_code + 1):
                self.field.phase = "second"
                self.field.last_tone = None
            else:
                self.raise_event(SYMBOL_DROPPED)
                if self.field is not None and self.field.phase in ("first", "wait", "second"):
                    self.field = None
                self.discarding = not last
                return False

        elif self.field is None or not self.field.symbol_open():
            if not self.discarding:
                self.raise_event(SYMBOL_DROPPED)
            self.discarding = not last
            return False

        self.take_tone(tone, samples)
        if last:
            self.complete_symbol(stamp)
        return bool(first) and symbol % 2 == 0

    def starts_packet(self, symbol):
        if symbol == 0:
            return True
        return self.last_pass_kind != KIND_NONE and symbol <= FIRST_CODE_OF_KIND[self.last_pass_kind]

    def new_packet(self):
        if self.running is not None:
            self.new_packet_pending = True
        else:
            self.counts = (0, 0)

    def abandon_field(self):
        if self.field is None:
            return
        if self.field.phase == "held":
            self.raise_event(HELD_DROPPED)
        elif self.field.phase in ("first", "second"):
            self.raise_event(SYMBOL_DROPPED)
        self.field = None

    def take_tone(self, tone, samples):
        field = self.field
        if tone >= TONES or (field.last_tone is not None and tone <= field.last_tone):
            self.raise_event(SYMBOL_DROPPED)
            return
        field.samples[0 if field.phase == "first" else 1][tone] = samples
        field.last_tone = tone

    def complete_symbol(self, stamp):
        if self.field.phase == "first":
            self.field.phase = "wait"
        else:
            self.field.phase = "held"
            self.field.complete_stamp = stamp

    # DECODED BITS

    def discard_bits(self):
        self.bits = None
        if self.parser == "open":
            self.open_kept = False

    def capture_kind(self):
        if self.field is None or self.field.phase == "pass":
            return KIND_NONE
        return self.field.kind

    def word(self, first, last, data, stamp=None, field_started=False):
        if self.running is not None:
            raise ProtocolError("decoded word taken while a pass runs")

        if first:
            if self.parser != "idle":
                self.raise_event(DEC_FRAMING)
            self.parser = "idle"
            self.take_header(data, last, field_started)
            return

        if self.parser == "idle":
            self.raise_event(DEC_FRAMING)
            return
        if self.parser == "skip":
            if last:
                self.parser = "idle"
            return

        self.open_words.append(data)
        allowed = allowed_word_counts(self.open_header)
        count = len(self.open_words)
        if count > max(allowed):
            self.raise_event(DEC_FRAMING)
            self.parser = "idle" if last else "skip"
        elif last:
            self.parser = "idle"
            if count not in allowed:
                self.raise_event(DEC_FRAMING)
            elif check_failed(data):
                self.raise_event(DEC_CHECK)

                # A stored failed field stands for a pass of its kind in the packet rule only. The
                # model has no port timing, so it counts for every first beat given after this word,
                # while the block counts it from the second cycle after the word's handshake.
                if self.open_kept:
                    self.last_pass_kind = self.open_header & 3
            elif self.open_kept:
                self.bits = (self.open_header & 3, self.open_header, list(self.open_words), stamp)

    def take_header(self, data, last, field_started=False):
        if header_malformed(data):
            self.raise_event(DEC_FRAMING)
            self.parser = "idle" if last else "skip"
            return
        if not field_started and data & 3 != self.capture_kind():
            self.raise_event(DEC_KIND)
            self.parser = "idle" if last else "skip"
            return
        self.bits = None
        if last:
            self.raise_event(DEC_FRAMING)
            return
        self.parser = "open"
        self.open_header = data
        self.open_words = []
        self.open_kept = not field_started

    # A header taken in the cycle in which a first symbol starts a field counts as open before
    # the start, so it is parsed but never stored and skips the kind check.
    def cycle(self, beat=None, word=None):
        started = self.beat(*beat) if beat is not None else False
        if word is not None:
            self.word(*word, field_started=started)

    # PASS

    def pass_ready(self):
        field = self.field
        if self.running is not None or field is None or field.phase != "held":
            return False
        return field.kind == KIND_LTF or (self.bits is not None and self.bits[0] == field.kind)

    def start_pass(self):
        if not self.pass_ready():
            raise ProtocolError("no field is ready for a pass")
        field = self.field
        field.phase = "pass"
        self.last_pass_kind = field.kind
        counts = (0, 0) if field.kind == KIND_LTF else self.counts
        result = PassResult(field.kind, tuple(self.weights), counts)
        if field.kind == KIND_LTF:
            references = reference_table(KIND_LTF)
            result.latency_start = field.complete_stamp
        else:
            kind, header, words, bits_stamp = self.bits
            references = reference_table(kind, header, words)
            stamps = [s for s in (field.complete_stamp, bits_stamp) if s is not None]
            result.latency_start = max(stamps) if stamps else None
        result.estimates, result.noise, result.counts_after = compute_pass(
            field.kind, references, field.samples[0], field.samples[1],
            self.estimates, counts, result.weights)
        self.running = result
        return result

    def end_pass(self):
        if self.running is None:
            raise ProtocolError("no pass is running")
        result = self.running
        self.estimates = result.estimates
        if self.new_packet_pending:
            result.counts_after = (0, 0)
            self.new_packet_pending = False
        self.counts = result.counts_after
        self.published_field = result.kind
        self.field = None
        self.bits = None
        self.running = None
        result.flags = self.flags
        self.passes.append(result)
        return result

    def issue_cycles(self):
        return issue_cycles(self.lanes)

    def latency_budget(self):
        return latency_budget(self.lanes)

    # EVENT LISTS

    def run(self, events, auto_pass=True):
        """Events are tuples: ("beat", first, last, symbol, tone, data), ("word", first, last, data),
        ("cycle", beat, word) with the arguments of both in tuples, ("pass_start",), ("pass_end",),
        ("core_reset",), ("cfg_reset",), ("weight", index, value), ("clear_errors", mask) and
        ("deliver_events",). With auto_pass a pass starts and ends as soon as a field is ready."""
        for event in events:
            name, arguments = event[0], event[1:]
            if name == "beat":
                self.beat(*arguments)
            elif name == "word":
                self.word(*arguments)
            elif name == "cycle":
                self.cycle(*arguments)
            elif name == "pass_start":
                self.start_pass()
            elif name == "pass_end":
                self.end_pass()
            elif name == "core_reset":
                self.core_reset()
            elif name == "cfg_reset":
                self.cfg_reset()
            elif name == "weight":
                self.write_weight(*arguments)
            elif name == "clear_errors":
                self.clear_errors(*arguments)
            elif name == "deliver_events":
                self.deliver_events()
            else:
                raise ValueError("unknown event " + name)
            if auto_pass and self.pass_ready():
                self.start_pass()
                self.end_pass()
        return self.passes


def header_malformed(data):
    kind = data & 3
    if data >> 6:
        return True
    if kind == KIND_LSIG:
        return bool(data >> 2 & 0xF)
    return kind != KIND_SIG


def check_failed(last_word):
    return bool(last_word >> 31 & 1)


def allowed_word_counts(header):
    if header & 3 == KIND_LSIG:
        return (1,)
    if header >> 5 & 1:
        return (2, 4, 6, 8)
    return (2,)
