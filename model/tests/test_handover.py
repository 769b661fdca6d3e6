# =============================================================================
# test_handover.py : Measured handover file and lock causes
# =============================================================================

import copy
import json

import pytest

from acq import params
from perf import handover


def test_file_parses_and_is_whole():
    data = handover.load()
    assert list(data)[:2] == ["generator", "model"]
    assert "perf.handover" in data["generator"]
    for key in handover.KEYS:
        assert key in data
    for point in ("-10", "-3"):
        for rate in ("0", "1", "2"):
            assert data["handover"][point][rate]
            assert data["first_decision_ms"][point][rate]
        assert data["false_locks"][point]["per_frame"] >= 0


# Planted bad files, each of which load() must refuse
def no_generator(data):
    del data["generator"]


def generator_unnamed(data):
    data["generator"] = "python3 script"


def model_first(data):
    order = ["model", "generator"] + [key for key in data if key not in ("model", "generator")]
    items = {key: data[key] for key in order}
    data.clear()
    data.update(items)


def no_model(data):
    data["model"] = ""


def no_minus_3(data):
    del data["handover"]["-3"]


def rate_missing(data):
    del data["first_decision_ms"]["-10"]["2"]


def rate_empty(data):
    data["handover"]["-10"]["1"] = []


def not_integer(data):
    data["handover"]["-3"]["0"][0] = 1.5


def no_false_locks(data):
    del data["false_locks"]


def lock_field_missing(data):
    data["false_locks"]["-10"]["locks"] = [{"rate": 0, "omega_error": 10, "protected": 1}]


def no_per_frame(data):
    del data["false_locks"]["-3"]["per_frame"]


BAD = [no_generator, generator_unnamed, model_first, no_model, no_minus_3, rate_missing, rate_empty,
       not_integer, no_false_locks, lock_field_missing, no_per_frame]


@pytest.mark.parametrize("plant", BAD, ids=[plant.__name__ for plant in BAD])
def test_bad_file_refused(plant, tmp_path):
    data = copy.deepcopy(handover.load())
    plant(data)
    path = tmp_path / "handover.json"
    path.write_text(json.dumps(data))
    with pytest.raises(ValueError):
        handover.load(str(path))


def test_written_file_reads_back(tmp_path):
    data = handover.load()
    path = tmp_path / "handover.json"
    handover.write_data(data, str(path))
    assert handover.load(str(path)) == data


# Bins and causes
SPACING = params.BIN_SPACING_DEFAULT


def lock(**fields):
    row = {"kind": "correct", "bin": 1, "nearest_bin": 1, "nearest_error": 0}
    row.update(fields)
    return row


def test_nearest_bin():
    # Bins sit at -6144, -2048, 2048 and 6144 from omega0
    assert handover.nearest_bin(0, 2000, SPACING) == (2, 48)
    assert handover.nearest_bin(0, -7000, SPACING) == (0, 856)
    assert handover.nearest_bin(0, 20000, SPACING) == (3, -13856)
    assert handover.nearest_bin((1 << 24) - 100, -2148, SPACING) == (1, 0)


def test_causes():
    assert handover.cause_of(lock(nearest_error=2049, bin=3, nearest_bin=3), SPACING) == "coarse"
    assert handover.cause_of(lock(bin=0, nearest_bin=2, nearest_error=100), SPACING) == "wrong_bin"
    assert handover.cause_of(lock(), SPACING) == "other"
    assert handover.cause_of(lock(kind="side_peak"), SPACING) == "side_peak"
