# =============================================================================
# test_campaign_verdicts.py : Pass and fail of the campaign's targets
# =============================================================================

import math

import pytest

from acq import params
from perf import campaign, loop_start, score

TARGETS = {"modcod", "code_words", "false_lock", "payload_lock", "reacquisition", "cold_start"}


def group(frames, correct):
    return {"frames": frames, "correct": correct, "rate": correct / frames if frames else math.nan,
            "lower_95": score.binomial_lower(correct, frames)}


def passing():
    codes = [[288, 288] if code < params.CODE_WORDS else [0, 0] for code in range(params.CODE_WORDS_MAX)]
    return {
        "esn0_db": -10.0, "high_esn0_db": 20.0, "num_codewords": params.CODE_WORDS,
        "frames": {"all": group(10_080, 10_075), "codes": codes},
        "cold": {"first": group(2_800, 2_797)},
        "noise": {"windows": 32_744, "false_locks": 0, "upper_95": score.binomial_upper(0, 32_744)},
        "high": {"stray_windows": 5_543, "stray_locks": 0, "payload_upper_95": score.binomial_upper(0, 5_543)},
        "reacquisition": {"carriers": 1_600, "over_50ms": 0, "seconds": {"max": 0.0171}},
    }


def test_every_target_judged_and_met():
    out = campaign.verdicts(passing())
    assert set(out) == TARGETS
    assert all(verdict["met"] for verdict in out.values())


def test_modcod_uses_the_measured_rate():
    summary = passing()
    summary["frames"]["all"] = group(10_000, 9_900)
    out = campaign.verdicts(summary)["modcod"]
    assert out["met"] and summary["frames"]["all"]["lower_95"] < campaign.MODCOD_TARGET
    assert "98.8" in out["figure"]


# Planted bad inputs, one or more per target
def wrong_decisions(summary):
    summary["frames"]["all"] = group(10_080, 9_979)


def too_few_frames(summary):
    summary["frames"]["all"] = group(9_999, 9_999)


def other_esn0(summary):
    summary["esn0_db"] = -9.0


def no_frames(summary):
    del summary["frames"]


def code_word_missing(summary):
    summary["frames"]["codes"][34] = [0, 0]


def code_word_beyond(summary):
    summary["frames"]["codes"][35] = [3, 3]


def header_test_at_32(summary):
    summary["num_codewords"] = 32


def codes_not_counted(summary):
    del summary["frames"]["codes"]


def false_lock(summary):
    summary["noise"] = {"windows": 32_744, "false_locks": 40, "upper_95": score.binomial_upper(40, 32_744)}


def few_noise_windows(summary):
    summary["noise"] = {"windows": 2_000, "false_locks": 0, "upper_95": score.binomial_upper(0, 2_000)}


def no_noise(summary):
    del summary["noise"]


def payload_lock(summary):
    summary["high"]["stray_locks"] = 6
    summary["high"]["payload_upper_95"] = score.binomial_upper(6, 5_543)


def no_payload_windows(summary):
    summary["high"]["stray_windows"] = 0
    summary["high"]["payload_upper_95"] = score.binomial_upper(0, 0)


def other_high_esn0(summary):
    summary["high_esn0_db"] = 15.0


def slow_carrier(summary):
    summary["reacquisition"]["over_50ms"] = 1
    summary["reacquisition"]["seconds"]["max"] = 0.0501


def few_carriers(summary):
    summary["reacquisition"]["carriers"] = 1_599


def no_reacquisition(summary):
    del summary["reacquisition"]


def cold_misses(summary):
    summary["cold"]["first"] = group(2_800, 2_771)


def few_cold_starts(summary):
    summary["cold"]["first"] = group(2_799, 2_799)


def no_cold_starts(summary):
    del summary["cold"]


PLANTED = [(wrong_decisions, "modcod"), (too_few_frames, "modcod"), (other_esn0, "modcod"),
           (no_frames, "modcod code_words"), (code_word_missing, "code_words"), (code_word_beyond, "code_words"),
           (header_test_at_32, "code_words"), (codes_not_counted, "code_words"),
           (false_lock, "false_lock"), (few_noise_windows, "false_lock"), (no_noise, "false_lock"),
           (payload_lock, "payload_lock"), (no_payload_windows, "payload_lock"),
           (other_high_esn0, "payload_lock"), (slow_carrier, "reacquisition"),
           (few_carriers, "reacquisition"), (no_reacquisition, "reacquisition"),
           (cold_misses, "cold_start"), (few_cold_starts, "cold_start"), (no_cold_starts, "cold_start")]


@pytest.mark.parametrize("plant, target", PLANTED, ids=[plant.__name__ for plant, _ in PLANTED])
def test_planted_input_fails_its_target(plant, target):
    summary = passing()
    plant(summary)
    out = campaign.verdicts(summary)
    assert set(out) == TARGETS
    assert [key for key, verdict in out.items() if not verdict["met"]] == target.split()


def test_code_and_modulation_counts():
    frames = [{"code": 33, "outcome": "correct"}, {"code": 34, "outcome": "wrong_code"},
              {"code": 0, "outcome": "correct"}]
    counts = campaign.code_counts(frames)
    assert len(counts) == params.CODE_WORDS_MAX and counts[33] == [1, 1] and counts[34] == [1, 0]
    assert campaign.modulation_counts(counts) == {"pi/2-BPSK 0-0": (1, 1), "32APSK 33-34": (2, 1)}


# -----------------------------------------------------------------------------
# Loop start campaign
# -----------------------------------------------------------------------------

RATES = sorted(params.RATE_CODES)
OURS = "mean-bpsk"


def loop_item(steady_deg=8.0, held_ms=30.0, lost=False, slips=0, decision_ms=5.0):
    steady_ms = (steady_deg / 360.0) ** 2
    never = held_ms is None
    return {"lost": lost, "steady_frames": 16, "steady_sum": 16 * steady_ms, "tracking_slips": slips,
            "tracking_symbols": 100_000, "first_ms": steady_ms, "four_ms": steady_ms, "held64_ms": 20.0,
            "held_frame": None if never else 9, "held_decision_ms": None if never else held_ms - 5.0,
            "held_clock_ms": None if never else held_ms, "first_decision_ms": decision_ms}


def loop_runs():
    """Runs that meet every target: 500 per type and Es/N0, the rates in turn."""
    runs = []
    for esn0_db in loop_start.ESN0_POINTS:
        for stream in loop_start.STREAMS:
            for index in range(loop_start.MIN_ACQUISITIONS):
                runs.append({"esn0": esn0_db, "stream": stream, "rate": RATES[index % 3],
                             "methods": {OURS: loop_item(), "release": loop_item(7.5, 35.0)}})
    return runs


def loop_lines(runs, methods=(OURS, "release")):
    return loop_start.verdicts(loop_start.summarise(runs, list(methods)), OURS)


def missed(lines):
    return [line.split()[2:5] for line in lines if "MISSED" in line]


def chosen(runs, esn0_db, stream, rate=None):
    return [run for run in runs if run["esn0"] == esn0_db and run["stream"] == stream
            and (rate is None or run["rate"] == rate)]


def test_loop_targets_judged_and_met():
    lines = loop_lines(loop_runs())
    held = len(loop_start.HELD_TYPES) * 3 + len(loop_start.pilot_types()) * 3
    assert len(lines) == 2 * 3 * len(loop_start.STREAMS) + held
    assert missed(lines) == []
    assert loop_start.pilot_types() == ["pilots"]


def lost_carriers(runs):
    for run in chosen(runs, -3.0, "uniform-cw1")[:2]:
        run["methods"][OURS]["lost"] = True


def few_acquisitions(runs):
    runs.remove(chosen(runs, -10.0, "first-9216")[0])


def steady_rise(runs):
    for run in chosen(runs, -10.0, "codes-0to3"):
        run["methods"][OURS] = loop_item(steady_deg=7.5 * 1.11)


def slips(runs):
    # 46 slips in 50 M symbols is 0.92 per million
    for run in chosen(runs, -3.0, "pilots")[:46]:
        run["methods"][OURS]["tracking_slips"] = 1


def held_late(runs):
    # 9 of 166 late put the 95 % point above the bound
    for run in chosen(runs, -10.0, "uniform-cw3", 2)[:9]:
        run["methods"][OURS] = loop_item(held_ms=50.1)


def never_held(runs):
    for run in chosen(runs, -10.0, "codes-0to3", 0)[:9]:
        run["methods"][OURS] = loop_item(held_ms=None)


def no_first_decision(runs):
    for run in chosen(runs, -10.0, "uniform-cw1", 1)[:1]:
        run["methods"][OURS]["first_decision_ms"] = None


def pilots_later(runs):
    for run in chosen(runs, -10.0, "pilots", 1):
        run["methods"][OURS] = loop_item(held_ms=35.1)


def type_not_run(runs):
    for run in chosen(runs, -3.0, "mixed"):
        runs.remove(run)


def esn0_not_run(runs):
    for run in [run for run in runs if run["esn0"] == -3.0]:
        runs.remove(run)


LOOP_PLANTED = [
    (lost_carriers, [["lost", "-3", "dB"]]),
    (few_acquisitions, [["lost", "-10", "dB"]]),
    (steady_rise, [["steady", "-10", "dB"]]),
    (slips, [["slips", "-3", "dB"]]),
    (held_late, [["held", "-10", "dB"]]),
    (never_held, [["held", "-10", "dB"]]),
    (no_first_decision, [["held", "-10", "dB"]]),
    (pilots_later, [["median", "-10", "dB"]]),
    (type_not_run, [["lost", "-3", "dB"], ["steady", "-3", "dB"], ["slips", "-3", "dB"]]),
    (esn0_not_run, [[name, "-3", "dB"] for _ in loop_start.STREAMS for name in ("lost", "steady", "slips")]),
]


@pytest.mark.parametrize("plant, expected", LOOP_PLANTED, ids=[plant.__name__ for plant, _ in LOOP_PLANTED])
def test_planted_loop_input_fails_its_target(plant, expected):
    runs = loop_runs()
    plant(runs)
    assert missed(loop_lines(runs)) == expected


def test_loop_targets_need_release_1_1_on_the_same_draws():
    lines = loop_lines(loop_runs(), methods=(OURS,))
    steady = [line for line in lines if line.split()[2] == "steady"]
    medians = [line for line in lines if line.split()[2] == "median"]
    assert len(steady) == 2 * len(loop_start.STREAMS) and all("MISSED" in line for line in steady)
    assert len(medians) == 3 and all("MISSED" in line for line in medians)


def test_held_percentiles_rank_never_held_last():
    items = [loop_item(held_ms=float(value)) for value in range(1, 20)] + [loop_item(held_ms=None)]
    row = loop_start.figures_of(items)
    assert row["held_median_ms"] == 10.0 and row["held_p95_ms"] == 19.0 and row["never_held"] == 1
    row = loop_start.figures_of(items + [loop_item(held_ms=None)])
    assert row["held_p95_ms"] is None and row["never_held_share"] == 2 / 21
