# =============================================================================
# test_threshold_step.py : One step of SOF_THRESHOLD at a header peak
# =============================================================================

import pytest

from acq import cases, search, sof


def threshold(level, eta):
    return (level * level * eta + (1 << 19)) >> 20


def windows(stream, eta):
    unit = search.CarrierSearch(stream, 0, eta, decide=lambda event: (0, 0), trace=[])
    unit.run()
    return [event.position for event in unit.events], unit.counters.candidates


# The header amplitude keeps A(t) near its value in noise alone
@pytest.mark.parametrize("eta, amplitude", [(700, 18), (1000, 20), (4000, 26), (16000, 40)])
def test_one_step_moves_the_decision(eta, amplitude):
    stream, position = cases.threshold_step_stream(eta, threshold, amplitude=amplitude)
    trace = sof.sof_trace(stream.v_i, stream.v_q)
    metric = int(trace.metric[position])
    level = int(trace.level[position])
    assert threshold(level, eta) <= metric < threshold(level, eta + 1)

    # the peak passes at eta and fails one step above, in the peak test and the search
    assert position in sof.peak_positions(trace.metric, trace.level, eta).tolist()
    assert position not in sof.peak_positions(trace.metric, trace.level, eta + 1).tolist()
    at_eta, candidates = windows(stream, eta)
    above, candidates_above = windows(stream, eta + 1)
    assert position in at_eta and position not in above
    assert candidates == candidates_above + 1
