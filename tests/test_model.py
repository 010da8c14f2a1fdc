import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import ddce_model as ddce  # noqa: E402

INNER = [t for t in range(ddce.TONES) if not ddce.is_edge(ddce.subcarrier(t))]
EDGE = [t for t in range(ddce.TONES) if ddce.is_edge(ddce.subcarrier(t))]


# HELPERS

def channel(tone, chain):
    return ((tone * 7 + chain * 131) % 1201 - 600, (tone * 13 - chain * 57) % 999 - 500)


def times(h, reference):
    return (h[0] * reference[0] - h[1] * reference[1], h[0] * reference[1] + h[1] * reference[0])


def symbol_events(symbol, samples_of, tones=range(ddce.TONES)):
    tones = list(tones)
    return [("beat", int(n == 0), int(n == len(tones) - 1), symbol, tone, ddce.pack_fft(samples_of(tone)))
            for n, tone in enumerate(tones)]


def noiseless(table, slot, gain=1):
    def samples(tone):
        pair = table[tone]
        if pair is None:
            return [(0, 0)] * ddce.CHAINS
        return [times(channel(tone, chain), (gain * pair[slot][0], gain * pair[slot][1]))
                for chain in range(ddce.CHAINS)]
    return samples


def field_events(kind, symbols, table, header=None, words=(), gain=1):
    events = (symbol_events(symbols[0], noiseless(table, 0, gain))
              + symbol_events(symbols[1], noiseless(table, 1, gain)))
    if header is not None:
        events.append(("word", 1, 0, header))
        events += [("word", 0, int(n == len(words) - 1), word) for n, word in enumerate(words)]
    return events


LSIG_WORDS = [0b000000_0_000010111101_0_1011]
SIG_HEADER = ddce.header_word(ddce.KIND_SIG, 0, 1, 1, 1)
SIG_WORDS = [0x89ABCDEF, 0x000C4321, 0x13572468, 0x0003ACE1]


LTF_TABLE = ddce.reference_table(ddce.KIND_LTF)
LSIG_TABLE = ddce.reference_table(ddce.KIND_LSIG, ddce.KIND_LSIG, LSIG_WORDS)
SIG_TABLE = ddce.reference_table(ddce.KIND_SIG, SIG_HEADER, SIG_WORDS)


def packet_fields(gain=1):
    return (field_events(ddce.KIND_LTF, (0, 1), LTF_TABLE, gain=gain),
            field_events(ddce.KIND_LSIG, (2, 3), LSIG_TABLE, ddce.KIND_LSIG, LSIG_WORDS, gain=gain),
            field_events(ddce.KIND_SIG, (4, 5), SIG_TABLE, SIG_HEADER, SIG_WORDS, gain=gain))


def packet_events():
    return sum(packet_fields(), [])


def failed(words):
    return list(words[:-1]) + [words[-1] | 1 << 31]


def decoded_words(header, words):
    return [("word", 1, 0, header)] + [("word", 0, int(n == len(words) - 1), word) for n, word in enumerate(words)]


def published_state(model):
    last = model.passes[-1]
    return (len(model.passes), model.published_field, model.counts,
            [list(row) for row in model.estimates], list(last.noise), last.latency_start)


# REFERENCES

def test_encoder_impulse():
    # Impulse response of 133 and 171 octal, outputs interleaved a0 c0 a1 c1
    assert ddce.encode([1, 0, 0, 0, 0, 0, 0]) == [1, 1, 0, 1, 1, 1, 1, 1, 0, 0, 1, 0, 1, 1]


def test_encoder_two_ones():
    assert ddce.encode([1, 1, 0, 0]) == [1, 1, 1, 0, 1, 0, 0, 0]


def test_signal_field_example():
    # IEEE Std 802.11a-1999, Annex G, Table G.9: 36 Mbit/s, LENGTH 100, after interleaving
    bits = [1, 0, 1, 1, 0] + [(100 >> n) & 1 for n in range(12)] + [0] * 7
    expected = "100101001101000000010100100000110010010010010100"
    assert "".join(map(str, ddce.interleave(ddce.encode(bits), 48))) == expected


def test_interleaver_is_the_stated_permutation():
    for tones, columns, rows in ((48, 16, 3), (52, 13, 4)):
        placed = ddce.interleave(list(range(tones)), tones)
        assert sorted(placed) == list(range(tones))
        for m in range(tones):
            assert placed[rows * (m % columns) + m // columns] == m
    assert ddce.interleave(list(range(48)), 48)[:6] == [0, 16, 32, 1, 17, 33]
    assert ddce.interleave(list(range(52)), 52)[:6] == [0, 13, 26, 39, 1, 14]


def test_data_subcarriers():
    assert len(ddce.data_subcarriers(48)) == 48
    assert len(ddce.data_subcarriers(52)) == 52
    assert ddce.data_subcarriers(52)[:3] == [-28, -27, -26]
    assert 7 not in ddce.data_subcarriers(48) and -21 not in ddce.data_subcarriers(52)


def test_tone_map():
    assert [ddce.subcarrier(t) for t in (0, 27, 28, 55, 56, 895)] == [-28, -1, 1, 28, -28, 28]
    assert ddce.segment(223) == 0 and ddce.segment(224) == 1 and ddce.subchannel(895) == 15


def test_lsig_reference_pilots_and_edges():
    table = ddce.reference_table(ddce.KIND_LSIG, ddce.KIND_LSIG, LSIG_WORDS)
    for k, value in {-28: -1, -27: -1, 27: -1, 28: 1, -21: 1, -7: 1, 7: 1, 21: -1}.items():
        assert table[56 * 3 + ddce.position_of(k)] == ((value, 0), (value, 0))
    assert all(pair is not None for pair in table)


# UPDATE ARITHMETIC

def test_update_rounding():
    assert ddce.update_component(0, 1, 0x8000) == 4
    assert ddce.update_component(0, -1, 0x8000) == -4
    assert ddce.update_component(0, 1, 0x2AAB) == 1
    assert ddce.update_component(3, 0, 0x4000) == 2


def test_update_saturates():
    assert ddce.update_component(-30000, 4095, 0xFFFF) == 32767
    assert ddce.update_component(30000, -4096, 0xFFFF) == -32768


def test_noise_sums():
    kind = ddce.KIND_LTF
    table = ddce.reference_table(kind)
    estimates = [[(0, 0)] * ddce.CHAINS for _ in range(ddce.TONES)]
    high = [[(2047, -2048)] * ddce.CHAINS for _ in range(ddce.TONES)]
    low = [[(-2048, 2047)] * ddce.CHAINS for _ in range(ddce.TONES)]
    _, sums, _ = ddce.compute_pass(kind, table, high, low, estimates, (0, 0), ddce.DEFAULT_WEIGHTS)
    assert sums == [52 * 2 * 4095 ** 2] * 64

    # Samples beyond 12 bits, only to reach the 32-bit limit
    high = [[(40000, 40000)] * ddce.CHAINS for _ in range(ddce.TONES)]
    low = [[(-40000, -40000)] * ddce.CHAINS for _ in range(ddce.TONES)]
    _, sums, _ = ddce.compute_pass(kind, table, high, low, estimates, (0, 0), ddce.DEFAULT_WEIGHTS)
    assert sums == [2 ** 32 - 1] * 64


def test_noise_order():
    kind = ddce.KIND_LTF
    table = ddce.reference_table(kind)
    estimates = [[(0, 0)] * ddce.CHAINS for _ in range(ddce.TONES)]
    zero = [[(0, 0)] * ddce.CHAINS for _ in range(ddce.TONES)]
    one = [[(0, 0)] * ddce.CHAINS for _ in range(ddce.TONES)]
    one[56 * 5 + 10] = [(0, 0), (0, 0), (3, 0), (0, 0)]
    _, sums, _ = ddce.compute_pass(kind, table, one, zero, estimates, (0, 0), ddce.DEFAULT_WEIGHTS)
    assert sums[2 * 16 + 5] == 9 and sum(sums) == 9


# PACKETS

def test_running_mean_of_constant_observations():
    model = ddce.Model()
    passes = model.run(packet_events())
    assert [result.kind for result in passes] == [1, 2, 3]
    assert [result.counts_before for result in passes] == [(0, 0), (2, 0), (4, 2)]
    assert [result.counts_after for result in passes] == [(2, 0), (4, 2), (4, 4)]
    for result in passes:
        assert result.noise == [0] * 64
    for tone in INNER:
        for chain in range(ddce.CHAINS):
            h = channel(tone, chain)
            assert passes[0].estimates[tone][chain] == (8 * h[0], 8 * h[1])
            assert passes[2].estimates[tone][chain] == (8 * h[0], 8 * h[1])
    for tone in EDGE:
        assert passes[0].estimates[tone] == [(0, 0)] * ddce.CHAINS
        h = channel(tone, 1)
        assert passes[2].estimates[tone][1] == (8 * h[0], 8 * h[1])
    assert model.read(100) == (3, ddce.pack_estimate(passes[2].estimates[100]))
    assert model.read(896) == (3, 0) and model.read(1023) == (3, 0)
    assert model.flags == 0


def test_weight_of_each_count():
    weights = (0x1111, 0x2222, 0x3333)
    assert [ddce.weight_for(count, weights) for count in (0, 2, 4)] == list(weights)
    assert len(ddce.DEFAULT_WEIGHTS) == 3


def test_count_zero_ignores_stored_estimate():
    model = ddce.Model()
    model.run(packet_events())
    model.write_weight(0, 0x4000)
    ltf = ddce.reference_table(ddce.KIND_LTF)

    def constant(tone):
        return [times((100, -50), ltf[tone][0]) if ltf[tone] else (0, 0)] * ddce.CHAINS

    model.run(symbol_events(0, constant) + symbol_events(1, constant))
    result = model.passes[-1]
    assert result.kind == ddce.KIND_LTF and result.counts_before == (0, 0)
    for tone in INNER:
        assert result.estimates[tone] == [(400, -200)] * ddce.CHAINS
    for tone in EDGE:
        assert result.estimates[tone] == [(0, 0)] * ddce.CHAINS


def test_core_reset_publishes_nothing():
    model = ddce.Model()
    model.run(packet_events())
    model.core_reset()
    assert model.read(5) == (0, 0) and model.read(1023) == (0, 0)
    assert model.counts == (0, 0)


# NEW PACKETS

def test_lost_ltf_end_marker_starts_new_packet():
    model = ddce.Model()
    model.run(packet_events())
    assert model.counts == (4, 4)

    # Packet B has the opposite channel, so weighting it against packet A would show
    ltf, lsig, sig = packet_fields(gain=-1)
    lost = ltf[:ddce.TONES]
    lost[-1] = lost[-1][:2] + (0,) + lost[-1][3:]
    passes = model.run(lost + ltf[ddce.TONES:] + lsig + sig)[3:]

    assert [result.kind for result in passes] == [ddce.KIND_LSIG, ddce.KIND_SIG]
    assert passes[0].counts_before == (0, 0), passes[0].counts_before
    assert [result.counts_after for result in passes] == [(2, 2), (4, 4)]
    for tone in range(ddce.TONES):
        for chain in range(ddce.CHAINS):
            h = channel(tone, chain)
            assert passes[0].estimates[tone][chain] == (-8 * h[0], -8 * h[1])
    assert model.flags == ddce.SYMBOL_DROPPED


def test_first_symbol_codes_start_packets():
    ltf, lsig, sig = packet_fields()

    model = ddce.Model()
    model.run(ltf + lsig)
    assert model.counts == (4, 2)
    model.beat(1, 0, 4, 0, 0)
    assert model.counts == (4, 2)
    model.beat(1, 0, 2, 0, 0)
    assert model.counts == (0, 0)

    model = ddce.Model()
    model.run(ltf + lsig + sig)
    model.beat(1, 0, 4, 0, 0)
    assert model.counts == (0, 0)


def test_new_packet_during_pass_zeroes_counts_at_its_end():
    ltf, lsig, sig = packet_fields()
    model = ddce.Model()
    model.run(ltf + lsig)
    model.run(sig, auto_pass=False)
    running = model.start_pass()
    assert running.counts_before == (4, 2)

    model.beat(1, 1, 0, 0, 0)
    assert model.counts == (4, 2) and model.flags == ddce.SYMBOL_DROPPED
    model.end_pass()
    assert model.counts == (0, 0) and running.counts_after == (0, 0)

    model.run(lsig)
    assert model.passes[-1].counts_before == (0, 0)


# ERROR REGISTER

def test_error_flags_live_in_register_domain():
    model = ddce.Model()
    model.word(0, 0, 0x1)
    model.core_reset()
    assert model.flags == ddce.DEC_FRAMING
    model.clear_errors(ddce.DEC_FRAMING)
    assert model.flags == 0
    model.word(0, 0, 0x1)
    model.cfg_reset()
    assert model.flags == 0

    model = ddce.Model(deliver_at_once=False)
    model.word(0, 0, 0x1)
    assert model.flags == 0
    model.deliver_events()
    assert model.flags == ddce.DEC_FRAMING
    model.beat(0, 0, 2, 0, 0)
    model.core_reset()
    model.deliver_events()
    assert model.flags == ddce.DEC_FRAMING


# EVENTS OF ONE CYCLE

def test_header_in_cycle_of_field_start_is_not_stored():
    ltf, lsig, sig = packet_fields()
    lsig_beats = lsig[:2 * ddce.TONES]
    model = ddce.Model()
    model.run(ltf)

    model.run([("cycle", lsig_beats[0][1:], (1, 0, ddce.KIND_LSIG))] + lsig_beats[1:]
              + [("word", 0, 1, LSIG_WORDS[0])])
    assert len(model.passes) == 1 and model.flags == 0
    assert model.field.phase == "held" and model.bits is None

    model.run([("word", 1, 0, ddce.KIND_LSIG), ("word", 0, 1, LSIG_WORDS[0])])
    assert len(model.passes) == 2 and model.flags == 0

    # Kind is not checked, and the count still is
    sig_symbol = (1, 1, 4, 0, 0)
    model.run([("cycle", sig_symbol, (1, 0, ddce.KIND_LSIG)), ("word", 0, 1, 0)])
    assert model.flags == 0 and model.bits is None
    model.run([("cycle", sig_symbol, (1, 0, SIG_HEADER)), ("word", 0, 1, 0)])
    assert model.flags == ddce.DEC_FRAMING


def test_sig_segment_without_block_is_copied():
    model = ddce.Model()
    events = packet_events()
    model.run(events[: -len(SIG_WORDS) - 1])
    before = model.estimates
    model.run([("word", 1, 0, SIG_HEADER), ("word", 0, 0, SIG_WORDS[0]), ("word", 0, 1, SIG_WORDS[1])])
    after = model.passes[-1]
    assert after.counts_after == (4, 4)
    assert after.estimates[300] == before[300] and after.estimates[895] == before[895]


def test_parser_and_capture_flags():
    model = ddce.Model()
    model.word(0, 0, 0x1)
    assert model.flags == ddce.DEC_FRAMING
    model.clear_errors(0xF)
    ltf = ddce.reference_table(ddce.KIND_LTF)
    lsig = ddce.reference_table(ddce.KIND_LSIG, ddce.KIND_LSIG, LSIG_WORDS)
    model.run(field_events(ddce.KIND_LTF, (0, 1), ltf))
    model.run(field_events(ddce.KIND_LSIG, (2, 3), lsig))
    assert model.flags == 0 and model.field.phase == "held"
    model.word(1, 0, ddce.header_word(ddce.KIND_SIG))
    assert model.flags == ddce.DEC_KIND
    model.word(1, 1, 0x41)
    assert model.flags == ddce.DEC_KIND | ddce.DEC_FRAMING
    model.beat(1, 0, 2, 0, 0)
    assert model.flags & ddce.HELD_DROPPED
    model.beat(0, 0, 2, 0, 0)
    assert model.flags & ddce.SYMBOL_DROPPED


# DECODER CHECK

def test_failed_lsig_check_starts_no_pass():
    ltf, lsig, _ = packet_fields()
    model = ddce.Model()
    model.run(ltf)
    before = published_state(model)

    model.run(lsig[:2 * ddce.TONES] + decoded_words(ddce.KIND_LSIG, failed(LSIG_WORDS)))
    assert published_state(model) == before
    assert model.flags == ddce.DEC_CHECK
    assert model.field.phase == "held" and model.bits is None and not model.pass_ready()

    # The kept symbols are dropped as any held field
    model.beat(1, 0, 2, 0, 0)
    assert model.flags == ddce.DEC_CHECK | ddce.HELD_DROPPED


def test_failed_sig_check_starts_no_pass():
    all_segments = ddce.header_word(ddce.KIND_SIG, 0, 1, 1, 0)
    for header, words in ((all_segments, SIG_WORDS[:2]), (SIG_HEADER, SIG_WORDS[:2]),
                          (SIG_HEADER, SIG_WORDS), (SIG_HEADER, SIG_WORDS * 2)):
        ltf, lsig, sig = packet_fields()
        model = ddce.Model()
        model.run(ltf + lsig)
        before = published_state(model)

        model.run(sig[:2 * ddce.TONES] + decoded_words(header, failed(words)))
        assert published_state(model) == before, (header, len(words))
        assert model.flags == ddce.DEC_CHECK
        assert model.field.phase == "held" and model.bits is None


def test_check_bit_of_other_words_is_ignored():
    # Bit 31 of words 0 and 2 is a data bit of its block, of word 1 an unused bit
    words = [word | 1 << 31 for word in SIG_WORDS[:-1]] + SIG_WORDS[-1:]
    table = ddce.reference_table(ddce.KIND_SIG, SIG_HEADER, words)
    ltf, lsig, _ = packet_fields()
    sig = field_events(ddce.KIND_SIG, (4, 5), table, SIG_HEADER, words)

    model = ddce.Model()
    passes = model.run(ltf + lsig + sig)
    assert [result.kind for result in passes] == [1, 2, 3] and model.flags == 0
    for tone in INNER:
        for chain in range(ddce.CHAINS):
            h = channel(tone, chain)
            assert passes[2].estimates[tone][chain] == (8 * h[0], 8 * h[1])

    # The same bit on the last word fails the field
    model = ddce.Model()
    passes = model.run(ltf + lsig + sig[:2 * ddce.TONES] + decoded_words(SIG_HEADER, failed(words)))
    assert [result.kind for result in passes] == [1, 2] and model.flags == ddce.DEC_CHECK


def test_framing_error_hides_check_bit():
    verdict = 1 << 31
    ltf, lsig, sig = packet_fields()
    lsig_held = ltf + lsig[:2 * ddce.TONES]
    sig_held = ltf + lsig + sig[:2 * ddce.TONES]
    framed_wrongly = (
        (lsig_held, [("word", 1, 0, ddce.KIND_LSIG), ("word", 0, 0, LSIG_WORDS[0]), ("word", 0, 1, verdict)]),
        (lsig_held, [("word", 0, 1, verdict)]),
        (lsig_held, [("word", 1, 0, ddce.KIND_LSIG | 1 << 2), ("word", 0, 1, verdict)]),
        (lsig_held, [("word", 1, 0, ddce.KIND_LSIG), ("word", 0, 0, verdict), ("word", 1, 0, ddce.KIND_LSIG)]),
        (sig_held, [("word", 1, 0, SIG_HEADER), ("word", 0, 1, verdict)]),
        (sig_held, decoded_words(SIG_HEADER, SIG_WORDS[:2] + [verdict])),
        (sig_held, decoded_words(SIG_HEADER, SIG_WORDS * 2 + [verdict])),
    )
    for held, words in framed_wrongly:
        model = ddce.Model()
        model.run(held)
        passes = len(model.passes)
        model.run(words)
        assert model.flags == ddce.DEC_FRAMING, words
        assert len(model.passes) == passes and model.field.phase == "held"

    # A field discarded for its kind is skipped to its end, verdict unread
    model = ddce.Model()
    model.run(ltf + lsig[:2 * ddce.TONES])
    model.run(decoded_words(SIG_HEADER, failed(SIG_WORDS[:2])))
    assert model.flags == ddce.DEC_KIND

    # Correctly framed, the same verdict counts
    model = ddce.Model()
    model.run(ltf + lsig[:2 * ddce.TONES] + decoded_words(ddce.KIND_LSIG, [verdict]))
    assert model.flags == ddce.DEC_CHECK and len(model.passes) == 1


def test_valid_field_after_failed_check_starts_pass():
    ltf, lsig, sig = packet_fields()
    clean = ddce.Model()
    expected = clean.run(ltf + lsig + sig)

    # LSIG bits failed after capture, SIG bits failed before its second symbol
    model = ddce.Model()
    model.run(ltf + lsig[:2 * ddce.TONES] + decoded_words(ddce.KIND_LSIG, failed(LSIG_WORDS)))
    assert len(model.passes) == 1
    model.run(decoded_words(ddce.KIND_LSIG, LSIG_WORDS))
    model.run(sig[:ddce.TONES] + decoded_words(SIG_HEADER, failed(SIG_WORDS)) + sig[ddce.TONES:2 * ddce.TONES])
    assert len(model.passes) == 2 and model.field.phase == "held"
    passes = model.run(decoded_words(SIG_HEADER, SIG_WORDS))

    assert [result.kind for result in passes] == [1, 2, 3]
    assert [result.counts_before for result in passes] == [(0, 0), (2, 0), (4, 2)]
    assert [result.estimates for result in passes] == [result.estimates for result in expected]
    assert model.flags == ddce.DEC_CHECK


def test_failed_check_in_cycle_of_field_start():
    ltf, lsig, _ = packet_fields()
    lsig_beats = lsig[:2 * ddce.TONES]
    model = ddce.Model()
    model.run(ltf + lsig_beats + [("word", 1, 0, ddce.KIND_LSIG)])

    # The verdict belongs to the field open before the start
    model.run([("cycle", lsig_beats[0][1:], (0, 1, failed(LSIG_WORDS)[0]))])
    assert model.flags == ddce.HELD_DROPPED | ddce.DEC_CHECK
    assert model.field.phase == "first" and model.bits is None

    model.run(lsig_beats[1:])
    assert len(model.passes) == 1 and model.field.phase == "held"
    model.run(decoded_words(ddce.KIND_LSIG, LSIG_WORDS))
    assert len(model.passes) == 2


def test_check_flag_survives_clear_of_its_delivery():
    ltf, lsig, _ = packet_fields()
    model = ddce.Model(deliver_at_once=False)
    model.run(ltf + lsig[:2 * ddce.TONES] + decoded_words(ddce.KIND_LSIG, failed(LSIG_WORDS)))
    assert model.flags == 0

    # A clear in the cycle of the delivery, then one after it
    model.clear_errors(ddce.DEC_CHECK)
    model.deliver_events()
    assert model.flags == ddce.DEC_CHECK
    model.clear_errors(ddce.DEC_CHECK)
    model.deliver_events()
    assert model.flags == 0

    model.run(decoded_words(ddce.KIND_LSIG, failed(LSIG_WORDS)))
    model.deliver_events()
    assert model.flags == ddce.DEC_CHECK
    model.cfg_reset()
    assert model.flags == 0 and len(model.passes) == 1


def test_core_reset_forgets_failed_check():
    ltf, lsig, _ = packet_fields()
    lsig_beats = lsig[:2 * ddce.TONES]

    # Verdict taken, reset before its delivery
    model = ddce.Model(deliver_at_once=False)
    model.run(ltf + lsig_beats + decoded_words(ddce.KIND_LSIG, failed(LSIG_WORDS)))
    model.core_reset()
    model.deliver_events()
    assert model.flags == 0 and len(model.passes) == 1
    assert model.field is None and model.read(0) == (ddce.KIND_NONE, 0)

    # Delivered before the reset
    model = ddce.Model(deliver_at_once=False)
    model.run(ltf + lsig_beats + decoded_words(ddce.KIND_LSIG, failed(LSIG_WORDS)))
    model.deliver_events()
    model.core_reset()
    assert model.flags == ddce.DEC_CHECK and len(model.passes) == 1

    # Verdict word refused at the reset and offered again after it
    model = ddce.Model()
    model.run(ltf + lsig_beats + [("word", 1, 0, ddce.KIND_LSIG), ("core_reset",)])
    model.run([("word", 0, 1, failed(LSIG_WORDS)[0])])
    assert model.flags == ddce.DEC_FRAMING and len(model.passes) == 1


# FAILED FIELDS IN THE PACKET RULE

def test_lsig_after_failed_lsig_starts_new_packet():
    ltf, lsig, sig = packet_fields()
    failed_lsig = ltf + lsig[:2 * ddce.TONES] + decoded_words(ddce.KIND_LSIG, failed(LSIG_WORDS))

    # Next packet, L-LTF lost, opposite channel
    model = ddce.Model()
    model.run(failed_lsig)
    assert model.counts == (2, 0)
    _, lsig_next, _ = packet_fields(gain=-1)
    passes = model.run(lsig_next)[1:]
    assert [result.kind for result in passes] == [ddce.KIND_LSIG]
    assert passes[0].counts_before == (0, 0) and passes[0].counts_after == (2, 2)
    for tone in range(ddce.TONES):
        for chain in range(ddce.CHAINS):
            h = channel(tone, chain)
            assert passes[0].estimates[tone][chain] == (-8 * h[0], -8 * h[1])
    assert model.flags == ddce.DEC_CHECK | ddce.HELD_DROPPED

    # The SIG field of the same packet goes on from the LTF pass
    model = ddce.Model()
    model.run(failed_lsig)
    passes = model.run(sig)[1:]
    assert [result.kind for result in passes] == [ddce.KIND_SIG]
    assert passes[0].counts_before == (2, 0)


def test_first_symbol_after_failed_sig_starts_new_packet():
    ltf, lsig, sig = packet_fields()
    failed_sig = ltf + lsig + sig[:2 * ddce.TONES] + decoded_words(SIG_HEADER, failed(SIG_WORDS))
    for code in (0, 2, 4):
        model = ddce.Model()
        model.run(failed_sig)
        assert model.counts == (4, 2)
        model.beat(1, 0, code, 0, 0)
        assert model.counts == (0, 0), code

    # A SIG field alone, opposite channel
    model = ddce.Model()
    model.run(failed_sig)
    _, _, sig_next = packet_fields(gain=-1)
    passes = model.run(sig_next)[2:]
    assert [result.kind for result in passes] == [ddce.KIND_SIG]
    assert passes[0].counts_before == (0, 0)
    for tone in range(ddce.TONES):
        for chain in range(ddce.CHAINS):
            h = channel(tone, chain)
            expected = (-8 * h[0], -8 * h[1]) if SIG_TABLE[tone] is not None else (0, 0)
            assert passes[0].estimates[tone][chain] == expected
    assert model.flags == ddce.DEC_CHECK | ddce.HELD_DROPPED


def test_failed_field_not_stored_does_not_count():
    ltf, lsig, sig = packet_fields()
    held = ltf + lsig + sig[:2 * ddce.TONES] + decoded_words(SIG_HEADER, SIG_WORDS)[:-1]
    verdict = ("word", 0, 1, failed(SIG_WORDS)[-1])
    start = ("beat", 1, 1, 4, 0, 0)

    # Counts only when the verdict comes before the first symbol
    orders = (
        ([verdict, start], (0, 0)),
        ([start, verdict], (4, 2)),
        ([("cycle", start[1:], verdict[1:])], (4, 2)),
    )
    for order, counts in orders:
        model = ddce.Model()
        model.run(held + order)
        assert model.flags & ddce.DEC_CHECK and len(model.passes) == 2
        passes = model.run(sig)[2:]
        assert [result.kind for result in passes] == [ddce.KIND_SIG]
        assert passes[0].counts_before == counts, order


def test_kind_discarded_failed_field_sets_kind_flag_alone():
    ltf, lsig, sig = packet_fields()
    failed_sig = decoded_words(SIG_HEADER, failed(SIG_WORDS))
    too_long = decoded_words(SIG_HEADER, failed(SIG_WORDS * 3))

    # Held L-SIG: verdict and count unread
    model = ddce.Model()
    model.run(ltf + lsig[:2 * ddce.TONES] + failed_sig + too_long)
    assert model.flags == ddce.DEC_KIND

    # The next L-SIG continues the packet
    passes = model.run(lsig)[1:]
    assert [result.counts_before for result in passes] == [(2, 0)]

    # Read for a held SIG field, the same words start a new packet at the next SIG symbol
    model.run(sig[:2 * ddce.TONES] + failed_sig)
    assert model.flags == ddce.DEC_KIND | ddce.HELD_DROPPED | ddce.DEC_CHECK
    passes = model.run(sig)[2:]
    assert [result.counts_before for result in passes] == [(0, 0)]


def test_issue_cycles_and_budget():
    assert [ddce.issue_cycles(lanes) for lanes in range(6, 11)] == [598, 512, 448, 399, 359]
    assert ddce.latency_budget(6) == 613 and ddce.latency_budget(8) == 463


def test_latency_register_saturates():
    assert ddce.latency_register(463, 448) == 448 << 16 | 463
    assert ddce.latency_register(0xFFFF, 0x10000) == 0xFFFFFFFF
    assert ddce.latency_register(1 << 20, 7) == 7 << 16 | 0xFFFF


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, type(error).__name__, error)
    sys.exit(1 if failures else 0)
