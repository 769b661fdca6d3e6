# =============================================================================
# conftest.py : Model import path and case folders for the tests
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from acq import cases, digests  # noqa: E402

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def pytest_sessionstart(session):
    # Several tests read the case folders, which make writes before this
    # suite. A run of pytest alone writes them where they are missing or do
    # not match what make or the committed listing last gave.
    for listing in (".made.sha256", "digests.sha256"):
        path = os.path.join(CASES, listing)
        if os.path.isfile(path) and not digests.compare(digests.collect(CASES), digests.read(path)):
            return
    cases.main(["--out", CASES, "--jobs", "4"])
    digests.write(digests.collect(CASES), os.path.join(CASES, ".made.sha256"))
