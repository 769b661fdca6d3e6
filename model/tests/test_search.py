# =============================================================================
# test_search.py : Candidate rules, reserve, release and prediction
# =============================================================================

import numpy as np

from acq import channelizer, params, search, sof


def run(points, rate=0, count=40000, eta=700, level=0, decide=None):
    """Carrier search on hand-made metrics: points are (position, M)."""
    decimation = params.DECIMATION[rate]
    zero = np.zeros(count, dtype=np.int64)
    stream = channelizer.ChannelStream(tag=decimation * (np.arange(count, dtype=np.int64) + 1) - 1,
                                       v_i=zero, v_q=zero, r_i=zero, r_q=zero, gain=zero)
    metric = np.zeros(count, dtype=np.int64)
    for position, value in points:
        metric[position] = value
    values = sof.SofTrace(c_i=zero, c_q=zero, pr_i=zero, pr_q=zero, sum_i=zero, sum_q=zero,
                          metric=metric, power=zero, level=np.full(count, level, dtype=np.int64))
    unit = search.CarrierSearch(stream, rate, eta, decide=decide or (lambda event: (0, 0)),
                                trace=[], values=values)
    unit.run()
    return unit


def windows(unit):
    return [(e.position, e.buffer, e.protected) for e in unit.events]


def counts(unit):
    c = unit.counters
    return (c.candidates, c.drops, c.merges, c.overlaps, c.late)


def test_open_lowest_buffers_and_three_slots():
    unit = run([(3000, 100), (3400, 100), (3800, 100), (2047, 900)])
    assert windows(unit) == [(3000, 0, 0), (3400, 1, 0), (3800, 2, 0)]
    assert unit.most_filling == 3
    assert counts(unit) == (3, 0, 0, 0, 0)


def test_peak_suppression():
    unit = run([(3000, 100), (3002, 90), (3005, 80)])
    assert windows(unit) == [(3000, 0, 0), (3005, 1, 0)]
    assert counts(unit) == (2, 0, 0, 0, 0)


def test_overlap_reject():
    unit = run([(3000, 1000), (3500, 249)])
    assert windows(unit) == [(3000, 0, 0)]
    assert counts(unit) == (2, 0, 0, 1, 0)
    unit = run([(3000, 1000), (3500, 250)])
    assert len(unit.events) == 2


def test_overlap_cancel_and_distance():
    unit = run([(3000, 100), (3500, 404)])
    assert windows(unit) == [(3500, 0, 0)]
    assert counts(unit) == (2, 0, 0, 1, 0)
    unit = run([(3000, 101), (3500, 404)])
    assert len(unit.events) == 2
    unit = run([(3000, 100), (4001, 1000)])
    assert windows(unit) == [(3000, 0, 0), (4001, 1, 0)]


def test_replace_weakest_and_drop():
    unit = run([(3000, 500), (3300, 600), (3600, 700), (3900, 800), (3950, 550)])
    assert windows(unit) == [(3300, 1, 0), (3600, 2, 0), (3900, 0, 0)]
    assert counts(unit) == (5, 2, 0, 0, 0)


def test_reserve_keeps_one_buffer():
    points = [(3000 + 2000 * k, 100) for k in range(5)] + [(12500, 100)]
    unit = run(points)
    assert [w[0] for w in windows(unit)] == [3000, 5000, 7000, 9000, 11000]
    assert [w[1] for w in windows(unit)] == [0, 1, 2, 3, 4]
    assert counts(unit) == (6, 1, 0, 0, 0)


def test_threshold_doubling():
    level = 1024
    eta = 1024
    assert int(sof.threshold(np.int64(level), eta)) == 1024
    assert int(sof.threshold(np.int64(level), 2 * eta)) == 2048
    base = [(3000, 5000), (5000, 5000), (7000, 5000), (9000, 5000)]
    unit = run(base + [(11000, 1500)], eta=eta, level=level)
    assert counts(unit)[0] == 4
    unit = run(base + [(11000, 2048)], eta=eta, level=level)
    assert counts(unit)[0] == 5
    unit = run([(3000, 1500)], eta=eta, level=level)
    assert counts(unit)[0] == 1


def test_threshold_step_moves_candidate():
    level = 4096
    assert int(sof.threshold(np.int64(level), 1000)) == 16000
    for eta, value, found in ((1000, 16000, 1), (1001, 16000, 0), (1001, 16015, 0), (1001, 16016, 1)):
        unit = run([(3000, value)], eta=eta, level=level)
        assert counts(unit)[0] == found


def test_release_frees_buffer_for_same_sample():
    points = [(3000 + 2000 * k, 100) for k in range(5)]
    release = 3000 + search.WINDOW_AFTER + params.DECISION_DELAY_COUNTS // 4
    unit = run(points + [(release - 2, 100)])
    assert windows(unit)[-1] == (release - 2, 0, 0)
    unit = run(points + [(release - 3, 100)])
    assert len(unit.events) == 5


def test_late_decision():
    unit = run([(3000, 100)], decide=lambda event: None)
    assert counts(unit) == (1, 0, 0, 0, 1)
    assert [(r.buffer, r.late) for r in unit.releases] == [(0, 1)]


def locking(positions, code):
    return lambda event: (1, code) if event.position in positions else (0, 0)


def test_prediction_opens_from_ring():
    unit = run([(3000, 100)], decide=locking({3000}, 1))
    predicted = 3000 + 2 * search.FRAME_SYMBOLS[1]
    assert windows(unit) == [(3000, 0, 0), (predicted, 0, 1)]
    assert unit.events[1].metric == 100
    assert unit.events[1].first == (int(unit.tag[predicted - 1022]) - 75) & search.COUNT_MASK


def test_prediction_merges_with_candidate():
    predicted = 3000 + 2 * search.FRAME_SYMBOLS[1]
    unit = run([(3000, 100), (predicted + 1, 77)], rate=1, decide=locking({3000}, 1))
    assert windows(unit) == [(3000, 0, 0), (predicted + 1, 0, 1)]
    assert unit.events[1].metric == 77
    assert counts(unit) == (2, 0, 1, 0, 0)
    unit = run([(3000, 100), (predicted - 2, 77)], rate=1, decide=locking({3000}, 1))
    assert windows(unit)[1] == (predicted - 2, 0, 1)
    unit = run([(3000, 100)], rate=1, decide=locking({3000}, 1))
    assert windows(unit) == [(3000, 0, 0), (predicted, 0, 1)]
    assert unit.events[1].metric == 100


def test_prediction_meets_window():
    predicted = 3000 + 2 * search.FRAME_SYMBOLS[1]
    unit = run([(3000, 100), (predicted + 1, 90)], decide=locking({3000}, 1))
    assert windows(unit) == [(3000, 0, 0), (predicted + 1, 1, 0)]
    assert counts(unit) == (2, 0, 0, 0, 0)


def test_candidate_on_either_side_merges():
    predicted = 3000 + 2 * search.FRAME_SYMBOLS[1]
    for offset in (-2, -1, 0, 1, 2):
        unit = run([(3000, 100), (predicted - 40, 30), (predicted + offset, 90)], rate=1,
                   decide=locking({3000}, 1))
        assert windows(unit) == [(3000, 0, 0), (predicted - 40, 0, 0), (predicted + offset, 1, 1)]
        assert counts(unit) == (3, 0, 1, 0, 0)
    unit = run([(3000, 100), (predicted - 40, 30), (predicted + 3, 90)], rate=1,
               decide=locking({3000}, 1))
    assert windows(unit) == [(3000, 0, 0), (predicted - 40, 0, 0), (predicted, 1, 1),
                             (predicted + 3, 2, 0)]


def test_sidelobe_cancelled_before_prediction_merge():
    predicted = 3000 + 2 * search.FRAME_SYMBOLS[1]
    unit = run([(3000, 100), (predicted - 64, 10), (predicted + 1, 90)], rate=1,
               decide=locking({3000}, 1))
    assert windows(unit) == [(3000, 0, 0), (predicted + 1, 0, 1)]
    assert counts(unit) == (3, 0, 1, 1, 0)


def test_prediction_replaces_weakest_filling():
    predicted = 3000 + 2 * search.FRAME_SYMBOLS[1]
    points = [(3000, 100), (predicted - 700, 50), (predicted - 400, 60), (predicted - 100, 70)]
    unit = run(points, rate=1, decide=locking({3000}, 1))
    assert windows(unit) == [(3000, 0, 0), (predicted - 400, 1, 0), (predicted - 100, 2, 0),
                             (predicted, 0, 1)]
    assert counts(unit)[1] == 1


def test_pending_prediction_limit():
    points = [(3000 + 2000 * k, 100) for k in range(5)]
    unit = run(points, rate=2, count=60000, decide=locking({p for p, _ in points}, 4))
    assert counts(unit)[1] == 1
    assert sum(e.protected for e in unit.events) == 4
