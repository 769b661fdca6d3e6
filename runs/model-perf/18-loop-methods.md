# Loop start methods on the measured handover

Commands, from `model/`, all on the measured handover file of 3a8cbd8
(PARTIAL, 25 clock returns per rate), both Es/N0 points, rates in turn:

    python3 -m perf.loop_start --jobs 3 --runs 150 --rates 0 1 2 \
        --streams codes-0to3 uniform-cw1 uniform-cw3 pilots uniform-9216 \
        --methods release mean-bpsk blocks-ahead --verdict blocks-ahead --out <build>/base150
    python3 -m perf.loop_start --jobs 3 --runs 48 --rates 0 1 2 \
        --streams uniform-5120 uniform-6485 uniform-17408 first-5120 first-6485 first-9216 first-17408 mixed \
        --methods release mean-bpsk blocks-ahead --verdict blocks-ahead --out <build>/base48
    python3 -m perf.loop_start --jobs 2 --runs 150 --rates 0 1 2 \
        --streams codes-0to3 uniform-cw1 uniform-cw3 pilots uniform-9216 \
        --methods blocks-keep keep-trim-settle --verdict keep-trim-settle --out <build>/cand150
    python3 -m perf.loop_start --jobs 3 --runs 48 --rates 0 1 2 \
        --streams uniform-5120 uniform-6485 uniform-17408 first-5120 first-6485 first-9216 first-17408 mixed \
        --methods blocks-keep keep-trim-settle --verdict keep-trim-settle --out <build>/cand48
    python3 -m perf.loop_start --tables <the four loop_start.json> \
        --methods release mean-bpsk blocks-ahead blocks-keep keep-trim-settle --verdict keep-trim-settle

The first two ran the model of 11b7829, the last two that of 299f466 with
one more term in the keep condition of `Derotator.keeps` (`or
self.starting`), which cannot change a result because a carrier is never
trusted while a start is open. Draws depend only on the stream type, rate,
index and Es/N0, so every method saw the same carriers, locks, missed
headers, false locks and first-decision times. The four runs took 2,004,
1,753, 1,884 and 2,703 s wall on 3, 3, 2 and 2 workers (96 minutes from the
first start to the last end), sharing the machine with the handover run,
the loop campaign baseline and place and route. Two more runs on the same
draws: `codes500` (500 acquisitions of codes-0to3, release and
keep-trim-settle, 814 s on 3 workers) and `iso9216` (uniform-9216 with
`keep-trim`, 174 s on 3 workers).

`18-loop-methods/*.json` are the seven summaries, and `tables.md` is what
`--tables` prints from the first four, with the verdict lines of
`keep-trim-settle`.

The final handover file (`model/perf/data/handover.json` of 57ecbf8,
1,600 clock returns per rate) landed on main while these runs went. Its lock
omega error lists are those of 3a8cbd8, so the loss, steady-state and slip
figures hold, but its first-decision times differ. `final150` ran release
1.1 and keep-trim-settle again on codes-0to3, uniform-cw1, uniform-cw3 and
pilots with it (`--measured <build>/handover.json`, 631 s on 5 workers):

    Target met    held   -10 dB  codes-0to3 @ 1.25    95 % point 30.7 ms, 0 of 50 never held (bar: <= 50 ms)
    Target met    held   -10 dB  uniform-cw1 @ 1.25   95 % point 30.0 ms, 0 of 50 never held (bar: <= 50 ms)
    Target met    held   -10 dB  uniform-cw3 @ 1.25   95 % point 26.4 ms, 0 of 50 never held (bar: <= 50 ms)
    Target met    median -10 dB  pilots @ 1.25        held at 14.5 ms against 22.6 ms of release

Every held line (9) and pilot median line (3) is met there too, and at 5
and 2.5 Msym/s the 95th percentiles are 9.6 and 17.6 ms or less.

## Cause

The first round's loop (`blocks-ahead`) missed the held target on code
words 0 to 3 because a carrier that had held its phase lost it again in
two ways. A missed header makes the next lock unprotected, and rule 4
restarted the loop from that lock's omega, whose measured error is 5,750
units RMS at -10 dB, opening a new eight-header start, while the loop's own
f was within about 20 units of the truth. And the payload of a tracked code
word 1 or 3 frame coasts for 4,096 or 8,192 symbols from the phase and
frequency that its header left. The header's end phase has a spread of 5.5
to 6.0 degrees RMS at -10 dB and its f 18 units RMS (3.2 degrees over 8,192
symbols), so a header two to three deviations off made single
steady-state frames of 20 to 27 degrees RMS. The phase, not the frequency,
dominates these frames.

## Fix

`blocks-keep` adds the kept frequency: rule 4 on a carrier that has tracked
a header with its start closed keeps f when the lock's omega lies within
24,576 units of it (the -10 dB 99.9 % point of the measured lock error is
23,048 units at 1.25 Msym/s), and takes only the header's feed-forward
phase, with S at rnd(f, 8). `keep-trim-settle`, the recommended loop, also
corrects the phase of tracked code word 1 and 3 frames after every
1,024-symbol block of the squared payload, by 1 / (5 + j) of the block's
phase error, and runs one settle header instead of two. The model tests in
`test_loop_start.py` check each rule against the output symbols.

## Result

Each cell gives carriers lost (95 % upper bound), steady-state error over
all carriers / over kept carriers in degrees ("over" above the bar), tracking
slips per million symbols, and the share of the kept carriers'
steady-state frames at or above 20 degrees RMS. The bar is 1.1 times
release 1.1's kept carriers on the same draws. The held tables give the
time from the clock's return to the held frame, median / 95th percentile in
ms, with the carriers never held in parentheses. The shares of frames above
20 degrees were rebuilt from the runs files, whose harness predates the
`steady_above` figure, and leave out the 22 acquisitions per method that
drew a false lock.

### -10 dB, loss, steady state, slips and frames above 20 degrees

| Stream type | n | bar | release | mean-bpsk | blocks-ahead | blocks-keep | keep-trim-settle |
|---|---|---|---|---|---|---|---|
| codes-0to3 | 150 | 9.57 | 6 (7.74 %), 20.00 / 8.70, 8.88, 1.64 % | 0 (1.98 %), 7.83 / 7.83, 0.90, 1.72 % | 0 (1.98 %), 6.79 / 6.79, 0.04, 0.32 % | 0 (1.98 %), 6.79 / 6.79, 0.00, 0.32 % | 0 (1.98 %), 6.05 / 6.05, 0.00, 0.09 % |
| first-17408 | 48 | 8.75 | 3 (15.37 %), 30.04 / 7.95, 18.77, 0.79 % | 0 (6.05 %), 8.24 / 8.24, 0.22, 2.34 % | 0 (6.05 %), 6.96 / 6.96, 0.00, 0.44 % | 0 (6.05 %), 6.97 / 6.97, 0.00, 0.44 % | 0 (6.05 %), 6.89 / 6.89, 0.00, 0.59 % |
| first-5120 | 48 | 7.72 | 2 (12.54 %), 23.99 / 7.02, 10.00, 0.46 % | 0 (6.05 %), 8.43 / 8.43 (over), 0.33, 2.33 % | 0 (6.05 %), 7.13 / 7.13, 0.54, 0.44 % | 0 (6.05 %), 7.13 / 7.13, 0.54, 0.44 % | 0 (6.05 %), 6.99 / 6.99, 0.54, 0.29 % |
| first-6485 | 48 | 7.36 | 6 (23.19 %), 34.23 / 6.69, 22.22, 0.49 % | 0 (6.05 %), 7.47 / 7.47 (over), 0.34, 1.14 % | 0 (6.05 %), 6.66 / 6.66, 0.56, 0.43 % | 0 (6.05 %), 6.65 / 6.65, 0.56, 0.43 % | 0 (6.05 %), 6.63 / 6.63, 0.56, 0.43 % |
| first-9216 | 48 | 7.89 | 7 (25.65 %), 37.54 / 7.17, 25.76, 0.89 % | 0 (6.05 %), 8.36 / 8.36 (over), 1.10, 2.17 % | 0 (6.05 %), 6.59 / 6.59, 1.32, 0.15 % | 0 (6.05 %), 6.59 / 6.59, 1.21, 0.15 % | 0 (6.05 %), 6.57 / 6.57, 1.21, 0.15 % |
| mixed | 48 | 7.36 | 3 (15.37 %), 22.03 / 6.69, 13.36, 0.76 % | 0 (6.05 %), 8.18 / 8.18 (over), 0.33, 2.63 % | 0 (6.05 %), 6.57 / 6.57, 0.11, 0.44 % | 0 (6.05 %), 6.57 / 6.57, 0.11, 0.44 % | 0 (6.05 %), 6.52 / 6.52, 0.11, 0.44 % |
| pilots | 150 | 7.11 | 4 (6.00 %), 16.15 / 6.46, 3.40, 0.14 % | 0 (1.98 %), 7.73 / 7.73 (over), 0.11, 1.68 % | 0 (1.98 %), 6.45 / 6.45, 0.00, 0.14 % | 0 (1.98 %), 6.45 / 6.45, 0.00, 0.14 % | 0 (1.98 %), 6.45 / 6.45, 0.00, 0.14 % |
| uniform-17408 | 48 | 10.29 | 31 (76.02 %), 84.10 / 9.35, 44.47, 4.37 % | 0 (6.05 %), 7.85 / 7.85, 7.58, 0.00 % | 0 (6.05 %), 7.85 / 7.85, 0.00, 0.00 % | 0 (6.05 %), 7.85 / 7.85, 0.00, 0.00 % | 0 (6.05 %), 7.85 / 7.85, 0.00, 0.00 % |
| uniform-5120 | 48 | 7.20 | 3 (15.37 %), 31.36 / 6.55, 13.00, 0.00 % | 0 (6.05 %), 8.24 / 8.24 (over), 0.00, 2.26 % | 0 (6.05 %), 7.09 / 7.09, 0.00, 0.75 % | 0 (6.05 %), 7.08 / 7.08, 0.00, 0.75 % | 0 (6.05 %), 7.00 / 7.00, 0.00, 0.75 % |
| uniform-6485 | 48 | 7.68 | 4 (18.06 %), 34.33 / 6.98, 13.19, 0.16 % | 0 (6.05 %), 9.26 / 9.26 (over), 0.28, 4.91 % | 0 (6.05 %), 7.52 / 7.52, 0.43, 0.87 % | 0 (6.05 %), 7.50 / 7.50, 0.43, 0.87 % | 0 (6.05 %), 7.59 / 7.59, 0.43, 0.72 % |
| uniform-9216 | 150 | 9.08 | 44 (36.06 %), 58.15 / 8.26, 32.17, 1.02 % | 0 (1.98 %), 8.64 / 8.64, 1.19, 2.82 % | 0 (1.98 %), 7.49 / 7.49, 0.55, 1.03 % | 0 (1.98 %), 7.47 / 7.47, 0.55, 1.03 % | 0 (1.98 %), 7.01 / 7.01, 0.55, 0.75 % |
| uniform-cw1 | 150 | 6.93 | 13 (13.43 %), 33.94 / 6.30, 18.32, 0.24 % | 0 (1.98 %), 7.43 / 7.43 (over), 0.00, 1.30 % | 0 (1.98 %), 6.29 / 6.29, 0.17, 0.31 % | 0 (1.98 %), 6.29 / 6.29, 0.17, 0.31 % | 0 (1.98 %), 5.54 / 5.54, 0.17, 0.00 % |
| uniform-cw3 | 150 | 8.71 | 54 (42.95 %), 64.91 / 7.92, 40.72, 0.51 % | 0 (1.98 %), 7.93 / 7.93, 1.61, 1.51 % | 0 (1.98 %), 7.32 / 7.32, 0.00, 0.61 % | 0 (1.98 %), 7.32 / 7.32, 0.00, 0.61 % | 0 (1.98 %), 5.52 / 5.52, 0.00, 0.00 % |

### -10 dB, held phase from the clock's return, median / 95th percentile in ms (never held)

| Stream type @ Msym/s | n | release | mean-bpsk | blocks-ahead | blocks-keep | keep-trim-settle |
|---|---|---|---|---|---|---|
| codes-0to3 @ 1.25 | 50 | 27.9 / never (3) | 45.7 / 114.4 (0) | 21.0 / 108.0 (0) | 17.0 / 89.4 (0) | 16.4 / 32.0 (0) |
| codes-0to3 @ 2.5 | 50 | 16.5 / 75.9 (2) | 17.5 / 63.3 (1) | 9.4 / 76.7 (2) | 8.8 / 23.8 (0) | 8.8 / 20.5 (0) |
| codes-0to3 @ 5 | 50 | 9.3 / 33.2 (0) | 12.5 / 31.4 (0) | 5.3 / 29.3 (0) | 5.0 / 24.9 (0) | 4.6 / 8.9 (0) |
| first-17408 @ 1.25 | 16 | 42.4 / never (2) | 45.8 / never (2) | 26.7 / never (1) | 26.4 / never (1) | 26.4 / never (1) |
| first-17408 @ 2.5 | 16 | 24.9 / never (1) | 32.3 / 67.5 (0) | 12.9 / 63.8 (0) | 12.3 / 26.8 (0) | 12.3 / 82.1 (0) |
| first-17408 @ 5 | 16 | 13.3 / never (2) | 16.6 / never (2) | 7.6 / never (1) | 6.7 / never (1) | 6.7 / never (1) |
| first-5120 @ 1.25 | 16 | 30.1 / never (2) | 41.6 / never (1) | 20.2 / never (1) | 18.6 / never (1) | 18.6 / never (1) |
| first-5120 @ 2.5 | 16 | 14.2 / never (1) | 31.7 / never (1) | 16.6 / never (1) | 16.0 / never (1) | 15.8 / 27.5 (0) |
| first-5120 @ 5 | 16 | 8.4 / never (1) | 15.2 / never (1) | 5.3 / never (1) | 5.3 / 22.4 (0) | 5.3 / 22.4 (0) |
| first-6485 @ 1.25 | 16 | 38.2 / never (3) | 48.6 / never (1) | 26.3 / never (1) | 26.3 / 128.7 (0) | 26.3 / 128.7 (0) |
| first-6485 @ 2.5 | 16 | 18.5 / never (2) | 25.6 / 84.8 (0) | 17.9 / 38.8 (0) | 17.9 / 38.8 (0) | 14.1 / 38.8 (0) |
| first-6485 @ 5 | 16 | 5.3 / 32.9 (0) | 7.9 / 27.7 (0) | 5.6 / 17.4 (0) | 5.6 / 17.4 (0) | 5.6 / 17.4 (0) |
| first-9216 @ 1.25 | 16 | 29.7 / 144.3 (0) | 65.9 / never (1) | 28.4 / 110.6 (0) | 27.3 / 47.6 (0) | 27.3 / 47.6 (0) |
| first-9216 @ 2.5 | 16 | 25.5 / never (1) | 25.0 / 90.9 (0) | 13.8 / 82.4 (0) | 12.8 / 73.8 (0) | 12.8 / 73.8 (0) |
| first-9216 @ 5 | 16 | 12.3 / never (4) | 15.4 / 46.1 (0) | 7.8 / 46.1 (0) | 7.8 / 36.8 (0) | 7.8 / 36.8 (0) |
| mixed @ 1.25 | 16 | 24.7 / 118.0 (0) | 68.6 / never (1) | 18.1 / 139.3 (0) | 17.4 / 38.8 (0) | 17.4 / 38.8 (0) |
| mixed @ 2.5 | 16 | 14.1 / never (2) | 24.9 / never (2) | 11.8 / never (1) | 9.6 / 40.6 (0) | 9.6 / 40.6 (0) |
| mixed @ 5 | 16 | 7.8 / never (1) | 13.3 / 34.9 (0) | 7.4 / 30.4 (0) | 6.6 / 30.4 (0) | 6.6 / 30.4 (0) |
| pilots @ 1.25 | 50 | 24.1 / 110.6 (2) | 48.6 / 140.6 (1) | 12.8 / 97.0 (0) | 12.4 / 31.5 (0) | 12.4 / 31.5 (0) |
| pilots @ 2.5 | 50 | 13.9 / 71.0 (1) | 19.4 / 71.5 (0) | 7.5 / 39.5 (0) | 7.2 / 17.5 (0) | 7.2 / 17.5 (0) |
| pilots @ 5 | 50 | 6.6 / 41.2 (0) | 11.6 / 38.9 (2) | 5.1 / 34.5 (0) | 4.8 / 10.9 (0) | 4.8 / 10.9 (0) |
| uniform-17408 @ 1.25 | 16 | 340.1 / never (8) | 20.8 / 151.7 (0) | 22.6 / 244.3 (0) | 22.0 / 53.9 (0) | 22.0 / 53.9 (0) |
| uniform-17408 @ 2.5 | 16 | - / never (11) | 12.7 / 124.0 (0) | 12.7 / 124.0 (0) | 12.6 / 19.0 (0) | 12.6 / 19.0 (0) |
| uniform-17408 @ 5 | 16 | - / never (9) | 6.0 / 58.6 (0) | 6.7 / 81.7 (0) | 6.3 / 8.6 (0) | 6.3 / 8.6 (0) |
| uniform-5120 @ 1.25 | 16 | 25.0 / never (1) | 44.2 / 90.6 (0) | 41.8 / 90.6 (0) | 39.6 / 70.5 (0) | 39.6 / 70.5 (0) |
| uniform-5120 @ 2.5 | 16 | 10.5 / never (1) | 20.7 / 41.4 (0) | 17.9 / 41.4 (0) | 13.7 / 26.5 (0) | 13.7 / 26.5 (0) |
| uniform-5120 @ 5 | 16 | 5.8 / never (1) | 8.6 / 20.0 (0) | 10.1 / 20.0 (0) | 10.1 / 20.0 (0) | 9.7 / 20.0 (0) |
| uniform-6485 @ 1.25 | 16 | 15.4 / never (2) | 56.9 / never (1) | 51.7 / never (1) | 51.3 / 66.1 (0) | 50.9 / 66.1 (0) |
| uniform-6485 @ 2.5 | 16 | 13.8 / 55.6 (0) | 30.3 / never (1) | 26.8 / 63.2 (0) | 26.2 / 54.5 (0) | 26.2 / 54.5 (0) |
| uniform-6485 @ 5 | 16 | 7.0 / never (3) | 13.3 / 32.0 (0) | 13.3 / 32.0 (0) | 13.3 / 23.6 (0) | 13.3 / 23.6 (0) |
| uniform-9216 @ 1.25 | 50 | 30.0 / never (13) | 68.8 / never (5) | 66.2 / never (3) | 65.4 / 136.2 (2) | 65.4 / 136.2 (2) |
| uniform-9216 @ 2.5 | 50 | 25.9 / never (17) | 34.5 / 84.1 (1) | 33.9 / 84.1 (1) | 33.4 / 83.8 (1) | 32.3 / 71.8 (1) |
| uniform-9216 @ 5 | 50 | 23.4 / never (15) | 17.9 / never (3) | 17.9 / never (3) | 17.3 / 41.9 (1) | 17.0 / 41.9 (1) |
| uniform-cw1 @ 1.25 | 50 | 22.2 / never (6) | 19.5 / never (3) | 24.0 / never (3) | 22.5 / 28.8 (0) | 22.5 / 28.8 (0) |
| uniform-cw1 @ 2.5 | 50 | 10.6 / never (5) | 8.6 / 29.5 (0) | 11.0 / 39.1 (1) | 10.5 / 21.4 (0) | 10.5 / 18.6 (0) |
| uniform-cw1 @ 5 | 50 | 6.7 / never (7) | 6.4 / 25.0 (0) | 6.9 / 25.6 (1) | 6.4 / 23.3 (0) | 6.4 / 8.3 (0) |
| uniform-cw3 @ 1.25 | 50 | 57.7 / never (15) | 21.3 / 134.0 (0) | 17.4 / 141.3 (0) | 16.8 / 120.3 (0) | 15.2 / 22.8 (0) |
| uniform-cw3 @ 2.5 | 50 | 14.8 / never (14) | 12.1 / 88.9 (1) | 9.1 / 77.9 (0) | 8.7 / 71.5 (0) | 8.4 / 13.7 (0) |
| uniform-cw3 @ 5 | 50 | 17.1 / never (20) | 9.1 / 38.5 (0) | 5.2 / 38.1 (1) | 5.1 / 36.7 (0) | 4.7 / 7.2 (0) |

### -3 dB, loss, steady state, slips and frames above 20 degrees

| Stream type | n | bar | release | mean-bpsk | blocks-ahead | blocks-keep | keep-trim-settle |
|---|---|---|---|---|---|---|---|
| codes-0to3 | 150 | 4.91 | 0 (1.98 %), 4.46 / 4.46, 0.16, 0.09 % | 0 (1.98 %), 4.62 / 4.62, 0.00, 0.05 % | 0 (1.98 %), 4.17 / 4.17, 0.00, 0.00 % | 0 (1.98 %), 4.17 / 4.17, 0.00, 0.00 % | 0 (1.98 %), 3.52 / 3.52, 0.00, 0.00 % |
| first-17408 | 48 | 4.83 | 0 (6.05 %), 4.39 / 4.39, 2.11, 0.15 % | 0 (6.05 %), 4.79 / 4.79, 0.00, 0.15 % | 0 (6.05 %), 4.21 / 4.21, 0.00, 0.00 % | 0 (6.05 %), 4.21 / 4.21, 0.00, 0.00 % | 0 (6.05 %), 4.14 / 4.14, 0.00, 0.00 % |
| first-5120 | 48 | 4.69 | 0 (6.05 %), 4.26 / 4.26, 0.76, 0.00 % | 0 (6.05 %), 4.66 / 4.66, 0.00, 0.14 % | 0 (6.05 %), 4.22 / 4.22, 0.00, 0.00 % | 0 (6.05 %), 4.22 / 4.22, 0.00, 0.00 % | 0 (6.05 %), 4.13 / 4.13, 0.00, 0.00 % |
| first-6485 | 48 | 4.57 | 1 (9.51 %), 10.42 / 4.15, 1.24, 0.00 % | 0 (6.05 %), 4.38 / 4.38, 0.00, 0.14 % | 0 (6.05 %), 4.04 / 4.04, 0.00, 0.00 % | 0 (6.05 %), 4.04 / 4.04, 0.00, 0.00 % | 0 (6.05 %), 3.99 / 3.99, 0.00, 0.00 % |
| first-9216 | 48 | 5.67 | 0 (6.05 %), 5.16 / 5.16, 1.64, 0.29 % | 0 (6.05 %), 4.66 / 4.66, 0.00, 0.15 % | 0 (6.05 %), 4.05 / 4.05, 0.22, 0.00 % | 0 (6.05 %), 4.05 / 4.05, 0.22, 0.00 % | 0 (6.05 %), 4.01 / 4.01, 0.22, 0.00 % |
| mixed | 48 | 4.40 | 1 (9.51 %), 9.53 / 4.00, 1.10, 0.00 % | 0 (6.05 %), 4.56 / 4.56 (over), 0.00, 0.14 % | 0 (6.05 %), 3.89 / 3.89, 0.00, 0.00 % | 0 (6.05 %), 3.89 / 3.89, 0.00, 0.00 % | 0 (6.05 %), 3.84 / 3.84, 0.00, 0.00 % |
| pilots | 150 | 4.27 | 0 (1.98 %), 3.88 / 3.88, 0.00, 0.00 % | 0 (1.98 %), 4.41 / 4.41 (over), 0.00, 0.05 % | 0 (1.98 %), 3.88 / 3.88, 0.00, 0.00 % | 0 (1.98 %), 3.88 / 3.88, 0.00, 0.00 % | 0 (1.98 %), 3.88 / 3.88, 0.00, 0.00 % |
| uniform-17408 | 48 | 6.24 | 22 (58.63 %), 69.94 / 5.67, 25.36, 0.00 % | 0 (6.05 %), 3.27 / 3.27, 0.00, 0.00 % | 0 (6.05 %), 3.27 / 3.27, 0.00, 0.00 % | 0 (6.05 %), 3.27 / 3.27, 0.00, 0.00 % | 0 (6.05 %), 3.27 / 3.27, 0.00, 0.00 % |
| uniform-5120 | 48 | 4.51 | 0 (6.05 %), 4.10 / 4.10, 0.00, 0.00 % | 0 (6.05 %), 4.82 / 4.82 (over), 0.00, 0.00 % | 0 (6.05 %), 4.32 / 4.32, 0.00, 0.00 % | 0 (6.05 %), 4.31 / 4.31, 0.00, 0.00 % | 0 (6.05 %), 4.17 / 4.17, 0.00, 0.00 % |
| uniform-6485 | 48 | 5.05 | 0 (6.05 %), 4.59 / 4.59, 0.00, 0.00 % | 0 (6.05 %), 5.97 / 5.97 (over), 0.00, 0.71 % | 0 (6.05 %), 4.94 / 4.94, 0.00, 0.00 % | 0 (6.05 %), 4.92 / 4.92, 0.00, 0.00 % | 0 (6.05 %), 4.98 / 4.98, 0.00, 0.00 % |
| uniform-9216 | 150 | 4.93 | 13 (13.43 %), 32.32 / 4.48, 8.94, 0.00 % | 0 (1.98 %), 5.14 / 5.14 (over), 0.00, 0.23 % | 0 (1.98 %), 4.64 / 4.64, 0.00, 0.00 % | 0 (1.98 %), 4.64 / 4.64, 0.00, 0.00 % | 0 (1.98 %), 4.27 / 4.27, 0.00, 0.00 % |
| uniform-cw1 | 150 | 4.33 | 0 (1.98 %), 3.93 / 3.93, 0.00, 0.00 % | 0 (1.98 %), 4.37 / 4.37 (over), 0.00, 0.00 % | 0 (1.98 %), 3.91 / 3.91, 0.00, 0.00 % | 0 (1.98 %), 3.91 / 3.91, 0.00, 0.00 % | 0 (1.98 %), 3.10 / 3.10, 0.00, 0.00 % |
| uniform-cw3 | 150 | 5.08 | 11 (11.85 %), 29.53 / 4.62, 8.51, 0.00 % | 0 (1.98 %), 4.93 / 4.93, 0.00, 0.05 % | 0 (1.98 %), 4.63 / 4.63, 0.00, 0.00 % | 0 (1.98 %), 4.63 / 4.63, 0.00, 0.00 % | 0 (1.98 %), 3.02 / 3.02, 0.00, 0.00 % |

### -3 dB, held phase from the clock's return, median / 95th percentile in ms (never held)

| Stream type @ Msym/s | n | release | mean-bpsk | blocks-ahead | blocks-keep | keep-trim-settle |
|---|---|---|---|---|---|---|
| codes-0to3 @ 1.25 | 50 | 18.1 / 117.3 (0) | 10.2 / 101.7 (0) | 15.3 / 102.8 (0) | 12.8 / 26.7 (0) | 12.8 / 26.7 (0) |
| codes-0to3 @ 2.5 | 50 | 10.1 / 76.3 (1) | 5.2 / 10.3 (0) | 7.0 / 66.1 (1) | 6.5 / 12.1 (0) | 6.5 / 12.1 (0) |
| codes-0to3 @ 5 | 50 | 5.4 / 31.1 (0) | 3.2 / 5.6 (0) | 4.3 / 8.7 (0) | 4.3 / 7.5 (0) | 4.3 / 7.5 (0) |
| first-17408 @ 1.25 | 16 | 29.9 / never (1) | 11.1 / 194.6 (0) | 23.9 / never (1) | 23.2 / 29.9 (0) | 23.2 / 29.9 (0) |
| first-17408 @ 2.5 | 16 | 12.6 / 49.8 (0) | 25.8 / 42.8 (0) | 12.1 / 49.8 (0) | 11.8 / 14.3 (0) | 11.8 / 14.3 (0) |
| first-17408 @ 5 | 16 | 6.7 / 39.6 (0) | 4.1 / 39.6 (0) | 6.6 / 39.6 (0) | 6.4 / 7.6 (0) | 6.4 / 7.6 (0) |
| first-5120 @ 1.25 | 16 | 15.2 / 38.5 (0) | 16.4 / 136.8 (0) | 15.2 / 49.1 (0) | 15.2 / 49.1 (0) | 15.2 / 49.1 (0) |
| first-5120 @ 2.5 | 16 | 9.8 / 44.3 (0) | 9.8 / 37.5 (0) | 10.0 / 18.7 (0) | 10.0 / 18.7 (0) | 10.0 / 18.7 (0) |
| first-5120 @ 5 | 16 | 4.8 / 14.9 (0) | 6.4 / 34.0 (0) | 4.5 / 34.0 (0) | 4.4 / 15.5 (0) | 4.4 / 15.5 (0) |
| first-6485 @ 1.25 | 16 | 12.4 / never (1) | 12.2 / never (1) | 12.5 / never (1) | 9.3 / 37.9 (0) | 9.3 / 37.9 (0) |
| first-6485 @ 2.5 | 16 | 11.5 / 74.5 (0) | 15.8 / 74.5 (0) | 7.6 / 35.2 (0) | 7.4 / 27.4 (0) | 7.4 / 27.4 (0) |
| first-6485 @ 5 | 16 | 3.6 / 8.9 (0) | 3.8 / 12.4 (0) | 3.8 / 8.9 (0) | 3.8 / 8.9 (0) | 3.8 / 8.9 (0) |
| first-9216 @ 1.25 | 16 | 15.4 / 51.4 (0) | 17.8 / 148.7 (0) | 17.8 / 38.5 (0) | 17.8 / 38.5 (0) | 17.8 / 38.5 (0) |
| first-9216 @ 2.5 | 16 | 13.7 / never (1) | 13.8 / 53.6 (0) | 13.7 / 79.9 (0) | 8.9 / 22.9 (0) | 8.9 / 22.9 (0) |
| first-9216 @ 5 | 16 | 6.9 / 34.6 (0) | 8.6 / 46.2 (0) | 5.4 / 46.2 (0) | 5.4 / 12.1 (0) | 5.4 / 12.1 (0) |
| mixed @ 1.25 | 16 | 19.8 / 151.1 (0) | 13.5 / 129.8 (0) | 12.0 / 129.8 (0) | 12.0 / 34.4 (0) | 12.0 / 34.4 (0) |
| mixed @ 2.5 | 16 | 5.7 / 77.5 (0) | 7.1 / 83.8 (0) | 7.1 / 44.1 (0) | 6.5 / 13.9 (0) | 6.5 / 13.9 (0) |
| mixed @ 5 | 16 | 4.0 / 16.2 (0) | 7.9 / 17.3 (0) | 3.3 / 16.2 (0) | 3.3 / 12.3 (0) | 3.3 / 12.3 (0) |
| pilots @ 1.25 | 50 | 12.8 / 65.7 (0) | 11.3 / 42.2 (0) | 9.1 / 19.5 (0) | 9.1 / 19.5 (0) | 9.1 / 19.5 (0) |
| pilots @ 2.5 | 50 | 5.7 / 40.1 (0) | 5.4 / 30.8 (0) | 5.1 / 10.1 (0) | 5.1 / 10.1 (0) | 5.1 / 10.1 (0) |
| pilots @ 5 | 50 | 3.6 / 37.7 (0) | 3.1 / 36.7 (0) | 3.1 / 5.6 (0) | 3.1 / 5.3 (0) | 3.1 / 5.3 (0) |
| uniform-17408 @ 1.25 | 16 | 23.7 / never (5) | 7.8 / 19.4 (0) | 21.6 / 121.3 (0) | 21.6 / 48.3 (0) | 21.6 / 48.3 (0) |
| uniform-17408 @ 2.5 | 16 | 17.1 / never (8) | 4.7 / 10.1 (0) | 12.0 / 123.1 (0) | 11.7 / 17.1 (0) | 11.7 / 17.1 (0) |
| uniform-17408 @ 5 | 16 | 58.6 / never (7) | 3.2 / 3.8 (0) | 6.8 / 58.6 (0) | 6.7 / 7.3 (0) | 6.7 / 7.3 (0) |
| uniform-5120 @ 1.25 | 16 | 18.4 / 76.7 (0) | 22.0 / 84.9 (0) | 23.9 / 84.9 (0) | 22.0 / 46.7 (0) | 22.0 / 46.7 (0) |
| uniform-5120 @ 2.5 | 16 | 8.8 / 35.1 (0) | 9.1 / 37.1 (0) | 9.1 / 37.1 (0) | 9.1 / 32.1 (0) | 9.1 / 32.1 (0) |
| uniform-5120 @ 5 | 16 | 4.5 / 14.4 (0) | 4.5 / 17.5 (0) | 4.5 / 17.5 (0) | 4.5 / 17.5 (0) | 4.5 / 17.5 (0) |
| uniform-6485 @ 1.25 | 16 | 21.5 / 106.7 (0) | 39.1 / 111.9 (0) | 39.1 / 111.9 (0) | 31.0 / 54.3 (0) | 31.0 / 54.3 (0) |
| uniform-6485 @ 2.5 | 16 | 12.0 / 48.2 (0) | 22.4 / 53.5 (0) | 22.4 / 53.5 (0) | 21.1 / 48.5 (0) | 21.1 / 48.5 (0) |
| uniform-6485 @ 5 | 16 | 3.6 / never (1) | 10.9 / never (1) | 10.9 / never (1) | 9.8 / 21.8 (0) | 9.8 / 21.8 (0) |
| uniform-9216 @ 1.25 | 50 | 19.8 / never (6) | 46.9 / 146.9 (0) | 51.8 / 177.5 (0) | 43.7 / 81.7 (0) | 43.7 / 81.7 (0) |
| uniform-9216 @ 2.5 | 50 | 12.0 / never (4) | 21.1 / 84.3 (2) | 22.9 / 84.3 (2) | 19.7 / 44.6 (0) | 19.7 / 44.6 (0) |
| uniform-9216 @ 5 | 50 | 6.6 / never (6) | 11.3 / 46.0 (2) | 11.3 / 45.3 (2) | 10.4 / 20.2 (0) | 10.4 / 20.2 (0) |
| uniform-cw1 @ 1.25 | 50 | 12.9 / 72.8 (1) | 8.6 / 15.3 (0) | 12.4 / 79.7 (1) | 11.7 / 19.3 (0) | 11.7 / 19.3 (0) |
| uniform-cw1 @ 2.5 | 50 | 7.3 / 12.4 (0) | 4.9 / 10.1 (0) | 6.2 / 11.3 (0) | 6.2 / 11.1 (0) | 6.2 / 11.1 (0) |
| uniform-cw1 @ 5 | 50 | 4.3 / 12.9 (0) | 3.1 / 5.4 (0) | 3.6 / 11.9 (0) | 3.5 / 7.0 (0) | 3.5 / 7.0 (0) |
| uniform-cw3 @ 1.25 | 50 | 21.6 / 142.6 (1) | 8.8 / 19.8 (0) | 15.4 / 111.9 (0) | 15.2 / 27.2 (0) | 15.2 / 27.2 (0) |
| uniform-cw3 @ 2.5 | 50 | 11.5 / never (4) | 5.0 / 10.4 (0) | 8.2 / 60.8 (0) | 8.0 / 14.0 (0) | 8.0 / 14.0 (0) |
| uniform-cw3 @ 5 | 50 | 6.5 / never (7) | 3.1 / 5.3 (0) | 4.7 / 33.2 (0) | 4.6 / 7.1 (0) | 4.6 / 7.1 (0) |

`iso9216` separates the third change on uniform-9216 at -10 dB: steady
state 7.47 degrees with `blocks-keep`, 7.12 with the payload correction and
two settle headers (`keep-trim`), 7.01 with one settle header, and frames
at or above 20 degrees 1.03, 0.89 and 0.75 %. At -3 dB 4.64, 4.33 and 4.27.

## Verdicts of keep-trim-settle

From `tables.md` (26 loss lines of the 13 types at both Es/N0 read MISSED
by count only, none by a lost carrier):

    Target MISSED lost   -10 dB  codes-0to3     0 of 150 lost, 95 % upper bound 1.98 % (bar: < 1 % over >= 500)
    Target met    steady -10 dB  uniform-9216   7.01 deg against 8.26 of release's kept carriers (bar: <= 9.08)
    Target met    slips  -10 dB  uniform-9216   0.55 per million symbols, 17 in 31113216 (bar: <= 0.9)
    Target MISSED slips  -10 dB  first-9216     1.21 per million symbols, 11 in 9123103 (bar: <= 0.9)
    Target met    held   -10 dB  codes-0to3 @ 1.25    95 % point 32.0 ms, 0 of 50 never held (bar: <= 50 ms)
    Target met    held   -10 dB  uniform-cw3 @ 1.25   95 % point 22.8 ms, 0 of 50 never held (bar: <= 50 ms)
    Target met    median -10 dB  pilots @ 1.25        held at 12.4 ms against 24.1 ms of release
    loop start: 27 targets missed

Every steady-state line (26), every held line (9) and every pilot median
line (3) is met, and every slip line but first-9216 at -10 dB, which
`blocks-ahead` also misses (1.32). `codes500` gives the count that the loss
target needs on one type:

    Target met    lost   -10 dB  codes-0to3     1 of 500 lost, 95 % upper bound 0.95 % (bar: < 1 % over >= 500)
    Target MISSED slips  -10 dB  codes-0to3     1.01 per million symbols, 82 in 81559140 (bar: <= 0.9)
    Target met    held   -10 dB  codes-0to3 @ 1.25    95 % point 32.3 ms, 0 of 166 never held (bar: <= 50 ms)
    Target met    lost   -3 dB   codes-0to3     0 of 500 lost, 95 % upper bound 0.60 % (bar: < 1 % over >= 500)

The lost carrier (seed 801,307, 2.5 Msym/s) carries 60 of the 82 slips.
Its header after a missed one drew a lock error of 32,196 units, the
largest of the measured file at that rate and beyond the kept range, so
rule 4 re-initialised in full. The header pulled f to 4,265 units from the
truth, and the next frame, code word 3, closed the start alone with its
squared-payload estimate, whose range is +-4,096 units: the estimate
aliased and set f 7,848 units off, where the carrier tracked for the rest
of its frames. Release 1.1 lost the same carrier.

## Scratch runs

These ran the harness's job on its first draws from a scratch driver that
also counted frames above 20 degrees (steady deg, frames >= 20 deg, held
p95 ms, 24 draws per type, rates in turn):

| Type, -10 dB | blocks-ahead | blocks-keep | correction share 1/8 | keep-trim | frequency-only 1/8 | keep-frequency |
|---|---|---|---|---|---|---|
| uniform-cw3 | 7.15, 1, 68.1 | 7.15, 1, 66.2 | 5.57, 0, 27.3 | 5.50, 0, 27.3 | 7.51, 4, 133.0 | 7.16, 1, 66.2 |
| uniform-cw1 | 6.39, 1, never | 6.39, 1, 22.9 | 5.71, 0, 22.9 | 5.66, 0, 22.9 | 7.89, 10, 102.3 | 6.38, 1, 22.9 |
| codes-0to3 | 6.79, 0, 105.6 | 6.79, 0, 24.9 | 5.97, 0, 22.3 | 5.91, 0, 22.3 | 7.19, 2, 37.9 | 6.80, 0, 24.9 |

A frequency-only correction at 1/8 raised the steady state and the frames
above 20 degrees. At the gains that the variances justify (`keep-frequency`,
1/64 on code word 3 and 1/1,024 on code word 1) it matched `blocks-keep`,
because the poor frames come from the header's end phase (5.5 to 6.0
degrees RMS at -10 dB over 225 frames), while f is within 18 units RMS and
each squared-payload frequency estimate is 157 units RMS or worse.

## Recommendation

`keep-trim-settle` should be the loop of the release 1.3 campaign. On the
same draws it met every steady-state, held and pilot-median target at both
Es/N0, lost no carrier in the 1,134 acquisitions per Es/N0 of the
comparison, held code words 0 to 3 within 32.0 ms at the 95th percentile at
1.25 Msym/s (blocks-ahead 108.0 ms), and left no kept steady-state frame of
code word 1 or 3 above 20 degrees.

## Not checked or missed

* Loss: 150 or 48 acquisitions per type, so 26 loss lines miss by count.
  Only codes-0to3 reached 500 (1 lost, bound 0.95 %).
* Slips: first-9216 at -10 dB (1.21 per million, 48 draws) and codes-0to3
  in the 500 run (1.01, mostly the lost carrier) are over 0.9.
* The lost carrier shows that a squared-payload estimate that closes the
  start alone can alias when the header leaves more than 4,096 units. A
  bound on the estimate's step (for example dropping a step beyond half
  its range) was not modelled or run.
* The comparison ran on the partial handover file of 3a8cbd8. Only
  `final150` (four types, two loops) used the final file of 57ecbf8.
* No whole-model run (search and header test) of the new loop, no RTL, no
  AGC_TARGET but 4,096 in the loop runs, no Doppler rate.
* The scratch runs are not in the repository and have 12 to 36 draws per type.
