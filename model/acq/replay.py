# =============================================================================
# replay.py : SDRAM capture segments and their replay into a carrier
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import channelizer, header, params, search

PAGE_SAMPLES = 256
BUFFER_PAGES = 32768
REPLAYED_FLAG = 0x02                    # byte 29, bit 1
FLAGS_BYTE = 29


def flagged(word):
    """Decision word with the replayed flag set and its CRC formed again."""
    data = list(word[:31])
    data[FLAGS_BYTE] |= REPLAYED_FLAG
    return data + [header.crc8(data)]


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

@dataclass
class Segment:
    count: int                          # tag C of sample 0
    epoch: int
    rate: int
    carrier: int
    r_i: np.ndarray = field(repr=False)
    r_q: np.ndarray = field(repr=False)
    start: int = 0                      # page count of the first page

    @property
    def samples(self):
        return len(self.r_i)

    @property
    def finish(self):
        """Page count after the last page."""
        return self.start + -(-self.samples // PAGE_SAMPLES)

    @property
    def last(self):
        """Samples in the last page, 1 to 256."""
        return self.samples - PAGE_SAMPLES * (self.finish - self.start - 1)

    def tag(self, k):
        return self.count + params.DECIMATION[self.rate] * k


class Capture:
    """Segments of one carrier in the order of their seam entries."""

    def __init__(self):
        self.segments = []

    @property
    def front(self):
        return self.segments[-1].finish if self.segments else 0

    def add(self, stream, epoch, rate, carrier, first=0, below=None):
        """Channel samples of a stream from index first, with tags below the count below."""
        stop = len(stream.tag) if below is None else int(np.searchsorted(stream.tag, below, side="left"))
        segment = Segment(count=int(stream.tag[first]), epoch=epoch, rate=rate, carrier=carrier,
                          r_i=np.asarray(stream.r_i[first:stop], dtype=np.int64),
                          r_q=np.asarray(stream.r_q[first:stop], dtype=np.int64),
                          start=self.front)
        self.segments.append(segment)
        return segment

    def locate(self, page):
        """Index of the segment that holds the page."""
        for index, segment in enumerate(self.segments):
            if segment.start <= page < segment.finish:
                return index
        raise ValueError("page %d is not captured" % page)

    def page_words(self, page):
        """The 512 words of a page as the SDRAM holds them, None where never written."""
        segment = self.segments[self.locate(page)]
        k = PAGE_SAMPLES * (page - segment.start)
        words = [None] * (2 * PAGE_SAMPLES)
        for i in range(min(PAGE_SAMPLES, segment.samples - k)):
            words[2 * i] = int(segment.r_i[k + i]) & 0xFFFF
            words[2 * i + 1] = int(segment.r_q[k + i]) & 0xFFFF
        return words


# -----------------------------------------------------------------------------
# Replay
# -----------------------------------------------------------------------------

def replayed_stream(segment, page, config):
    """Samples from the page on, with tags C + D k and the AGC restarted at the page."""
    first = PAGE_SAMPLES * (page - segment.start)
    r_i = segment.r_i[first:]
    r_q = segment.r_q[first:]
    gain = channelizer.agc_gains(r_i, r_q, config.agc_target, config.agc_gain)
    tag = segment.tag(first + np.arange(len(r_i), dtype=np.int64))
    return channelizer.ChannelStream(tag=tag, v_i=channelizer.agc_apply(r_i, gain),
                                     v_q=channelizer.agc_apply(r_q, gain), r_i=r_i, r_q=r_q,
                                     gain=gain)


@dataclass
class Pass:
    """One replayed stream, from its first page to its seam or to the stop."""
    segment: int
    page: int
    stream: object
    search: object
    decided: list = field(default_factory=list)

    @property
    def words(self):
        return [word for _, word in self.decided if word is not None]


@dataclass
class Session:
    passes: list
    cause: str                          # "host" or "end"
    seams: int

    @property
    def words(self):
        return [word for item in self.passes for word in item.words]

    @property
    def decisions(self):
        return [decision for item in self.passes for decision, _ in item.decided]


def drained(unit, count):
    """Samples tagged below count, then the drain of a seam, a stop or a fault.

    Filling windows and predictions are discarded, and every complete window
    is freed with its own result, as at a clock fault. The model decides a
    window when it completes, so every result is there at the drain.
    """
    unit.run_to_fault(count, arrived=lambda window: True)
    return unit


def replay(capture, page, config, test, carrier, stop=None, flag=True):
    """Replay from a page until a host stop or the end of the recorded data.

    stop is (segment index, tag): the host stop takes effect before the
    replayed sample with that tag. Without it the replay runs to the end of
    the last segment of the same carrier and rate, where it stops with END.
    Every segment is replayed under its own epoch and drained at its end,
    and decision words carry the replayed flag when flag is set.
    """
    index = capture.locate(page)
    passes = []
    cause = "end"
    while True:
        segment = capture.segments[index]
        stream = replayed_stream(segment, page, config)
        item = Pass(segment=index, page=page, stream=stream, search=None)

        def decide(event, item=item):
            decision, word = test.decide(carrier, event)
            if word is not None and flag:
                word = flagged(word)
            item.decided.append((decision, word))
            return decision.lock, decision.code

        item.search = search.CarrierSearch(stream, segment.rate, config.sof_threshold,
                                           epoch=segment.epoch, decide=decide)
        last = stop is not None and stop[0] == index
        end = stop[1] if last else segment.tag(segment.samples)
        drained(item.search, end)
        passes.append(item)
        if last:
            cause = "host"
            break
        following = index + 1
        if following >= len(capture.segments):
            break
        nxt = capture.segments[following]
        if nxt.carrier != segment.carrier or nxt.rate != segment.rate:
            break
        index = following
        page = nxt.start
    return Session(passes=passes, cause=cause, seams=len(passes) - 1)


def signature(session):
    """What the stop can change: every word, decision and search state."""
    return [(item.words, [(d.lock, d.code) for d, _ in item.decided],
             [(w.buffer, w.position) for w in item.search.windows], vars(item.search.counters))
            for item in session.passes]
