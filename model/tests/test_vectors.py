# =============================================================================
# test_vectors.py : Vector formats and the listing of the cases
# =============================================================================

import os

import numpy as np
import pytest

from acq import channelizer, digests, vectors

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def test_adc_round_trip(tmp_path):
    x_i = np.array([-2048, -1, 0, 1, 2047], dtype=np.int64)
    x_q = np.array([2047, 0, -2048, -5, 3], dtype=np.int64)
    path = tmp_path / "adc.txt"
    vectors.write_adc(path, x_i, x_q)
    assert path.read_text().split() == ["8007ff", "fff000", "000800", "001ffb", "7ff003"]
    back_i, back_q = vectors.read_adc(path)
    assert back_i.tolist() == x_i.tolist() and back_q.tolist() == x_q.tolist()


def test_channel_round_trip(tmp_path):
    rng = np.random.default_rng(8)
    stream = channelizer.ChannelStream(tag=np.array([3, 7, (1 << 48) - 1]),
                                       v_i=np.array([-256, 255, -1]), v_q=np.array([0, 1, -2]),
                                       r_i=np.array([-32768, 32767, 5]), r_q=rng.integers(-9, 9, 3),
                                       gain=np.zeros(3))
    path = tmp_path / "chan.txt"
    vectors.write_channel(path, stream)
    assert path.read_text().splitlines()[0] == "000000000003 100 000 8000 %04x" % (int(stream.r_q[0]) & 0xFFFF)
    back = vectors.read_channel(path)
    for name in ("tag", "v_i", "v_q", "r_i", "r_q"):
        assert getattr(back, name).tolist() == getattr(stream, name).tolist()


def test_digest_listing_catches_changes(tmp_path):
    for case, name, text in (("top_one", "adc.txt", "000001\n"), ("top_one", "config.txt", "001 00000002\n"),
                             ("sym_two", "locks.txt", "0 1 2\n")):
        (tmp_path / case).mkdir(exist_ok=True)
        (tmp_path / case / name).write_text(text)
    (tmp_path / "README.txt").write_text("formats\n")
    listing = tmp_path / "listing.sha256"
    assert digests.main(["write", str(tmp_path), str(listing), "--header"]) == 0
    expected = digests.read(listing)
    assert sorted(expected) == ["README.txt", "sym_two/locks.txt", "top_one/adc.txt", "top_one/config.txt"]
    assert digests.main(["check", str(tmp_path), str(listing)]) == 0

    (tmp_path / "top_one" / "adc.txt").write_text("000002\n")
    assert digests.compare(digests.collect(tmp_path), expected) == ["differs    top_one/adc.txt"]
    (tmp_path / "top_one" / "adc.txt").write_text("000001\n")
    (tmp_path / "sym_two" / "locks.txt").unlink()
    assert digests.compare(digests.collect(tmp_path), expected) == ["missing    sym_two/locks.txt"]
    (tmp_path / "sym_two" / "extra.txt").write_text("1\n")
    assert "not listed sym_two/extra.txt" in digests.compare(digests.collect(tmp_path), expected)
    assert digests.main(["check", str(tmp_path), str(listing)]) == 1

    listing.write_text(listing.read_text() + "abc  top_one/adc.txt\n")
    with pytest.raises(ValueError):
        digests.read(listing)


def test_vector_files_have_no_comments():
    names = [entry for entry in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, entry))]
    assert names
    for name in names:
        for file_name in os.listdir(os.path.join(CASES, name)):
            if file_name.endswith(".txt") and file_name not in ("README.txt", "trace.txt"):
                with open(os.path.join(CASES, name, file_name)) as handle:
                    assert not any(line.startswith("#") for line in handle), (name, file_name)
