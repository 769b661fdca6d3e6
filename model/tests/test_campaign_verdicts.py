# =============================================================================
# test_campaign_verdicts.py : Pass and fail of the campaign's targets
# =============================================================================

import math

import pytest

from acq import params
from perf import campaign, score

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
