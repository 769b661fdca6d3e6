# =============================================================================
# test_system.py : Whole-chip model, registers and determinism
# =============================================================================

import json
import os

from acq import header, params, signal, system, vectors

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def short_signal():
    carriers = [signal.Carrier(rate=0, centre=-5.0e6, esn0_db=0.0, codes=[1, 27], lead_symbols=1300,
                               frequency_error=0.001, clock_ppm=3.0),
                signal.Carrier(rate=1, centre=8.0e6, esn0_db=0.0, codes=[31], lead_symbols=1300,
                               timing=0.3, frequency_error=-0.0015)]
    x_i, x_q, truth = signal.generate(carriers, 70000, 77)
    writes = [(system.HDR_THRESHOLD, 12000),
              (0x021, signal.ftw_of(-5.0e6)), (0x020, 1),
              (0x031, signal.ftw_of(8.0e6)), (0x030, 1 | (1 << 1))]
    return x_i, x_q, truth, writes


def test_register_write_rules():
    registers = system.apply_writes([(0x010, 40), (0x011, 0), (0x013, 0x12345), (0x020, 7),
                                     (0x020, 1 | (1 << 1)), (0x030, 6), (0x099, 5)])
    assert registers[0x010] == 36 and registers[0x011] == 3 and registers[0x013] == 0x2345
    assert registers[0x020] == 5
    assert registers[0x030] == 4
    assert 0x099 not in registers
    defaults = system.apply_writes([])
    assert defaults[0x022] == 0x10001000 and defaults[0x023] == params.SOF_THRESHOLD_DEFAULT


def test_decisions_are_deterministic_and_per_carrier():
    x_i, x_q, truth, writes = short_signal()
    first = [r.words for r in system.run(x_i, x_q, writes)]
    again = [r.words for r in system.run(x_i, x_q, writes)]
    assert first == again
    assert [len(words) for words in first] == [2, 1, 0, 0]
    alone = system.run(x_i, x_q, [w for w in writes if w[0] != 0x020])
    assert alone[1].words == first[1]
    codes = [[word[1] for word in words] for words in first]
    assert codes[:2] == [[1, 27], [31]]
    for words in first:
        assert [word[30] for word in words] == list(range(len(words)))


def test_first_symbol_count_matches_truth():
    x_i, x_q, truth, writes = short_signal()
    results = system.run(x_i, x_q, writes)
    for item in truth:
        decided = [d for d in results[item.carrier].decided if d.word is not None
                   and d.decision.code == item.code]
        assert len(decided) == 1
        first = int.from_bytes(bytes(decided[0].word[4:10]), "big")
        step = params.DECIMATION[results[item.carrier].config.rate]
        assert abs(first - item.first_time) <= step


def test_smoke_case_decides_every_header():
    meta = json.load(open(os.path.join(CASES, "top_smoke", "meta.json")))
    assert len(meta["headers"]) == 12
    for item in meta["headers"]:
        assert item["decided"] == [item["code"]]
    locks = [w for w in meta["windows"] if w["lock"]]
    assert len(locks) == 12


def test_top_case_files_agree_with_model():
    path = os.path.join(CASES, "top_low_snr")
    x_i, x_q = vectors.read_adc(os.path.join(path, "adc.txt"))
    writes = [tuple(int(field, 16) for field in row) for row in vectors.data_lines(os.path.join(path, "config.txt"))]
    results = system.run(x_i, x_q, writes)
    for carrier, result in enumerate(results):
        lines = [row[0] for row in vectors.data_lines(os.path.join(path, "expected_c%d.txt" % carrier))]
        assert lines == [bytes(word).hex() for word in result.words]
        assert all(len(line) == 64 for line in lines)


def test_span_from_count_zero_is_the_whole_run():
    x_i, x_q, _, writes = short_signal()
    registers = system.apply_writes(writes)
    whole = system.run(x_i, x_q, writes, symbols=True)
    for carrier in (0, 1):
        test = header.HeaderTest(system.header_config(registers))
        span = system.run_span(x_i, x_q, system.carrier_config(registers, carrier), test, carrier, 0,
                               symbols=True)
        assert span.words == whole[carrier].words and span.words
        assert [p.bytes() for p in span.symbols.packets] == [p.bytes() for p in whole[carrier].symbols.packets]


def test_span_restarts_at_enable_and_stops_at_disable():
    x_i, x_q, _, writes = short_signal()
    registers = system.apply_writes(writes)
    config = system.carrier_config(registers, 0)
    test = header.HeaderTest(system.header_config(registers))
    whole = system.run_span(x_i, x_q, config, test, 0, 0)
    tag_last = whole.decided[0].event.tag_last
    test = header.HeaderTest(system.header_config(registers))
    cut = system.run_span(x_i, x_q, config, test, 0, 0, tag_last)
    assert cut.stream.tag[-1] < tag_last and not cut.decided
    later = system.run_span(x_i, x_q, config, test, 0, 1001)
    assert later.stream.tag[0] == 1001 + params.DECIMATION[config.rate] - 1
    assert later.stream.gain[0] == config.agc_gain
