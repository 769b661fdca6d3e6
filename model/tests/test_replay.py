# =============================================================================
# test_replay.py : Capture segments, replayed streams and the drain at a seam
# =============================================================================

import numpy as np

from acq import channelizer, header, params, replay, search, signal, system


def stream_of(count, rate=0, seed=1):
    rng = np.random.default_rng(seed)
    r_i = rng.integers(-3000, 3000, size=count)
    r_q = rng.integers(-3000, 3000, size=count)
    decimation = params.DECIMATION[rate]
    gain = channelizer.agc_gains(r_i, r_q, params.AGC_TARGET_DEFAULT, params.AGC_GAIN_DEFAULT)
    return channelizer.ChannelStream(tag=decimation * (np.arange(count, dtype=np.int64) + 1) - 1,
                                     v_i=channelizer.agc_apply(r_i, gain),
                                     v_q=channelizer.agc_apply(r_q, gain), r_i=r_i, r_q=r_q, gain=gain)


def config():
    return channelizer.CarrierConfig()


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

def test_segments_take_the_page_after_the_last():
    capture = replay.Capture()
    first = capture.add(stream_of(1000), 0, 0, 0)
    second = capture.add(stream_of(600, seed=2), 1, 0, 0, below=4 * 300)
    assert (first.start, first.finish, first.last) == (0, 4, 1000 - 768)
    assert (second.start, second.finish, second.last) == (4, 6, 300 - 256)
    assert second.samples == 300
    assert capture.locate(3) == 0 and capture.locate(4) == 1
    assert capture.front == 6


def test_page_words_hold_i_then_q():
    stream = stream_of(300)
    capture = replay.Capture()
    capture.add(stream, 0, 0, 0)
    words = capture.page_words(1)
    assert words[0] == int(stream.r_i[256]) & 0xFFFF
    assert words[1] == int(stream.r_q[256]) & 0xFFFF
    assert words[2 * 43] is not None and words[2 * 44] is None


# -----------------------------------------------------------------------------
# Replayed stream
# -----------------------------------------------------------------------------

def test_replay_from_page_zero_equals_the_live_stream():
    stream = stream_of(5000)
    capture = replay.Capture()
    segment = capture.add(stream, 0, 0, 0)
    again = replay.replayed_stream(segment, 0, config())
    assert np.array_equal(again.tag, stream.tag)
    assert np.array_equal(again.v_i, stream.v_i) and np.array_equal(again.v_q, stream.v_q)


def test_replay_from_a_page_restarts_the_agc_and_keeps_the_tags():
    stream = stream_of(5000, rate=1)
    capture = replay.Capture()
    segment = capture.add(stream, 3, 1, 2)
    again = replay.replayed_stream(segment, 2, config())
    assert int(again.tag[0]) == segment.count + 8 * 512
    assert np.array_equal(again.tag, stream.tag[512:])
    assert int(again.gain[0]) == params.AGC_GAIN_DEFAULT
    assert not np.array_equal(again.gain[1100:], stream.gain[512 + 1100:])


def test_flagged_word_sets_bit_1_of_byte_29_and_its_crc():
    word = [0xD0] + [0] * 28 + [1, 7]
    word.append(header.crc8(word))
    marked = replay.flagged(word)
    assert marked[29] == 3 and marked[30] == 7
    assert marked[31] == header.crc8(marked[:31]) != word[31]


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def header_stream():
    carrier = signal.Carrier(rate=0, centre=5.0e6, esn0_db=3.0, codes=[1], lead_symbols=1200)
    x_i, x_q, _ = signal.generate([carrier], 30000, 7)
    return channelizer.channelize(x_i, x_q, channelizer.CarrierConfig(ftw=signal.ftw_of(5.0e6)))


def test_session_crosses_a_seam_and_continues_sequence_numbers():
    stream = header_stream()
    capture = replay.Capture()
    capture.add(stream, 0, 0, 0)
    capture.add(stream, 1, 0, 0)
    test = header.HeaderTest()
    live = search.CarrierSearch(stream, 0, 1000, decide=lambda e: test.decide(0, e)[0].lock and (1, 0) or (0, 0))
    live.run()
    before = test.sequence.get(0, 0)
    session = replay.replay(capture, 0, channelizer.CarrierConfig(), test, 0)
    assert session.cause == "end" and session.seams == 1
    assert [p.segment for p in session.passes] == [0, 1]
    assert [w[3] for w in session.words] == [0, 1]
    assert [w[30] for w in session.words] == [(before + n) & 0xFF for n in range(len(session.words))]
    assert all(w[29] & replay.REPLAYED_FLAG for w in session.words)


def test_host_stop_drains_without_prediction():
    stream = header_stream()
    capture = replay.Capture()
    capture.add(stream, 0, 0, 0)
    test = header.HeaderTest()
    session = replay.replay(capture, 0, channelizer.CarrierConfig(), test, 0, stop=(0, 26000))
    unit = session.passes[0].search
    assert session.cause == "host" and len(session.words) == 1
    assert unit.predictions == [] and unit.releases == []
    assert unit.free_buffers() == list(range(params.BUFFERS_PER_CARRIER))
