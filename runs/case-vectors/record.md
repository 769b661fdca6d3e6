# Case vectors written at build time

Up to commit 5abffa4 every vector file of the model's cases was committed:
54 folders, 536 files, 90 MB of text. A change of the model that moved the
vectors rewrote them, so its commit carried a diff of up to twice that size.
The nine commits that regenerated or added cases for the release 1.2 loop
start (6140c3c to a11d375) carried 183.6 MB of diff in `tests/cases` alone,
and a further regeneration of every case adds about 180 MB more. Such
diffs dominate the repository's history (51.5 MiB packed at 5abffa4) and
make a series of model changes too large to review or move as one change.

## Fix

Commit 05d385f keeps only the formats (`tests/cases/README.txt`) and a
listing of the SHA-256 of every case file (`tests/cases/digests.sha256`).
make writes the case folders with the model's generator, now run as seven
processes, one per case family, before any stage that reads them, and stage
`cases` compares the files with the committed listing (Test Plan, Case
vectors). Every run is keyed on its case's lines of the listing. A change of
the model that is meant to move the vectors is committed with
`make case-digests`, whose diff is one line of about 90 characters per
changed file.

| | 5abffa4 | 05d385f |
|---|---|---|
| committed case data | 90 MB | 50 kB listing |
| diff of a change that moves every vector | about 180 MB | about 96 kB |
| CI on a clean clone (`.ci/run`) | 644 s, 51 passed | 690 s, 52 passed |
| cases written in CI | none (compared by a pytest test, about 100 s on one core) | 51 s on seven processes, beside synthesis |

Both CI runs were on the 15-core machine with other work running, so their
difference is within the spread of earlier runs (`runs/ci-time/record.md`).
Synthesis still sets the time of CI.

## Checks

The cases stage plants a listing with one digest changed and one with a line
dropped, and each must fail. The stage was also seen to fail end to end in a
scratch clone of 05d385f: with the channelizer cases' random seeds moved by
one, it reported the six files of chan_rate0 to chan_rate2 that differ, and
neither unit-chan nor tb-smoke ran.

    digests: differs    chan_rate0/adc.txt
    ...
    digests: FAILED, 6 of 536 listed files missing or different, 0 not listed
    cases: the model's vectors differ from tests/cases/digests.sha256 (make case-digests rewrites it)
    make: Target 'unit-chan' not remade because of errors.

With the folder top_smoke deleted from the work tree, the next make wrote
the cases again (36 s), matched the listing, and kept the tb-smoke stamp,
whose vectors had not changed. The parallel generator's output was compared
file by file with the committed files of 5abffa4 before they were removed,
and only README.txt, whose text now describes the listing, differed.

## Not covered

The pytest suite run alone (`cd model && python3 -m pytest tests`) writes
the cases only when they are missing or match neither the last written
listing nor the committed one. It no longer compares a fresh generation with
the committed vectors, which the cases stage of make now does.
