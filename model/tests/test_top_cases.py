# =============================================================================
# test_top_cases.py : Decision words per header in the top-level cases
# =============================================================================

import json
import os

from acq import params, system, vectors

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def case_writes(name):
    path = os.path.join(CASES, name, "config.txt")
    return [tuple(int(field, 16) for field in row) for row in vectors.data_lines(path)]


def run_case(name):
    path = os.path.join(CASES, name)
    with open(os.path.join(path, "meta.json")) as handle:
        meta = json.load(handle)
    x_i, x_q = vectors.read_adc(os.path.join(path, "adc.txt"))
    return meta, system.run(x_i, x_q, case_writes(name))


def first_count(word):
    return int.from_bytes(bytes(word[4:10]), "big")


def words_per_header(meta, results):
    """Per header: (carrier, frame, code, [(code, first - first_time)] of the words near it)."""
    table = []
    matched = 0
    for carrier, result in enumerate(results):
        if result.search is None:
            continue
        symbol = params.ADC_RATE // params.RATE_CODES[result.config.rate]
        for header in [h for h in meta["headers"] if h["carrier"] == carrier]:
            near = [(word[1], round(first_count(word) - header["first_time"], 1)) for word in result.words
                    if abs(first_count(word) - header["first_time"]) < params.HEADER_SYMBOLS * symbol]
            matched += len(near)
            table.append((carrier, header["frame"], header["code"], near, symbol))
    return table, matched


def check_one_word_per_header(name):
    meta, results = run_case(name)
    table, matched = words_per_header(meta, results)
    wrong = [row[:4] for row in table
             if len(row[3]) != 1 or row[3][0][0] != row[2] or abs(row[3][0][1]) > row[4]]
    assert not wrong, wrong
    total = sum(len(result.words) for result in results)
    assert total == matched == len(meta["headers"]), (total, matched, len(meta["headers"]))
    return meta, results


def test_high_snr_one_word_per_header():
    meta, results = check_one_word_per_header("top_high_snr")
    assert len(meta["headers"]) == 15
    registers = system.apply_writes(case_writes("top_high_snr"))
    assert registers[system.DUMP_LOG2] == 5
    assert registers[system.HDR_THRESHOLD] == params.HEADER_THRESHOLD_DEFAULT
    assert [c["esn0_db"] for c in meta["carriers"]] == [10.0] * 4


def test_tracking_one_word_per_frame():
    meta, results = check_one_word_per_header("top_tracking")
    assert [len([h for h in meta["headers"] if h["carrier"] == c]) for c in (1, 2)] == [10, 10]
    for carrier in (1, 2):
        protected = [item for item in results[carrier].decided if item.word and item.event.protected]
        assert results[carrier].search.counters.merges >= 5
        assert len(protected) >= 5


def test_full_load_holds_every_buffer():
    meta, results = check_one_word_per_header("top_full_load")
    load = meta["slow_header_load"]
    assert [c["busy"] for c in load["carriers"][:3]] == [params.BUFFERS_PER_CARRIER
                                                          - params.RESERVED_BUFFERS] * 3
    assert results[3].words[0][1] == 34
    assert system.apply_writes(case_writes("top_full_load"))[system.NUM_CODEWORDS] == 35


def test_race_margin_load():
    meta, results = run_case("top_race_margin")
    load = meta["slow_header_load"]
    assert [c["busy"] for c in load["carriers"][:3]] == [params.BUFFERS_PER_CARRIER] * 3
    assert sum(c["queued"] for c in load["carriers"][:3]) == 14
    assert meta["release_margin"]["closest"][0][1:3] == [3, 0]
    assert all(r.search is None or r.search.counters.late == 0 for r in results)
    assert system.apply_writes(case_writes("top_race_margin"))[system.NUM_CODEWORDS] == params.CODE_WORDS_MAX
