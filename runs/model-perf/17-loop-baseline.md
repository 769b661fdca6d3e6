# Loop campaign baseline of releases 1.1 and 1.2 on the measured handover

Commands, from `model/`, with the harness of 229f8b3 and the handover file
of 3a8cbd8:

    python3 -m perf.loop_start --jobs 8 --runs 150 --methods release mean-bpsk --out <build>/base150
    python3 -m perf.loop_start --tables ../runs/model-perf/17-loop-baseline/summary.json --methods release mean-bpsk

The run took 3,676 s wall on 8 workers, on a machine shared with other
builds (load 10 to 23 on 15 cores). That is 7.54 worker-seconds per
acquisition and Es/N0 point, both loops included. The full campaign of 500
acquisitions per type at both points is 13,000 such points, 3.4 hours on 8
workers, so this baseline has 150 per type (50 per rate). The loss bar needs
500 acquisitions, and 0 lost in 150 gives a 95 % bound of 1.98 %, so no
loss verdict can be met at this size. `17-loop-baseline/summary.json` is the
summary (its generator key was added after the run, because the harness of
229f8b3 did not yet write one) and `17-loop-baseline/tables.md` holds every
table and verdict line that `--tables` prints.

## Draws

The ten stream types of run 14 are joined by three: `codes-0to3` (every
frame drawn among code words 0 to 3), `uniform-cw1` and `uniform-cw3`. Each
acquisition runs 24 frames at -10 dB and the same carrier, symbols and noise
at -3 dB. The carrier draws are those of run 14. With the uniform handover
error the harness reproduced run 14's frame errors exactly on two
acquisitions, and a model test pins one draw.

Every true lock takes its own omega error, resampled from the handover
file for its rate and Es/N0. These errors are about 5,750 units RMS at -10
dB and 3,640 at -3 dB, and 52 % of the first locks at -10 dB lie beyond the
3,391 units of the old uniform draws (median 3,498, 95 % point 11,227). A
header is missed with probability 1 % and the next lock is unprotected, so
it re-initialises by rule 4. False and side-peak locks are drawn per frame at
the file's rate (7.8e-4 per frame at -10 dB, none listed at -3 dB) with their
measured offsets and omega errors. A wrong-code lock takes the place of its
frame's lock, and every other false lock is added beside it.

## Held phase

A carrier is held from the first frame after which every frame's payload
error (payload symbols only, against the truth) is below 20 degrees RMS. The
held time runs from the clock's return to the moment the first symbol of that
frame leaves the derotator. It is the first-decision time drawn from the
handover file plus the time from the first true lock's decision to that
output. The harness places that decision at the lock's window sample 2,047
(header symbol 1,023) plus the search's 1 ms decision delay, which is where
the handover run takes its first-decision times. A symbol leaves the
derotator 12,288 channel samples after its own sample. Percentiles are
nearest-rank, and a carrier never held ranks last.

Under this rule a kept carrier that re-initialises late in its 24 frames
(a missed header) counts as not held. At -10 dB 61 of the 62 release 1.2
carriers never held were kept. The tables therefore also give the held time
of the first acquisition, which applies the same rule to the frames before
the first rule 4 re-initialisation. The verdicts use the first rule. The
64-symbol figure of Table 17 stays in the summary.

## Result

The next table gives the carriers lost with the 95 % upper bound, the
steady-state error in degrees RMS (release 1.1 also over its kept carriers)
and the tracking slips per million symbols.

| Stream type | Es/N0 | Lost 1.1 | Lost 1.2 | Steady 1.1 (kept) | Steady 1.2 | Slips 1.1 | Slips 1.2 |
|---|---|---|---|---|---|---|---|
| codes-0to3 | -10 | 6 (7.74 %) | 0 (1.98 %) | 20.0 (8.7) | 7.8 | 8.88 | 0.90 |
| first-17408 | -10 | 10 (11.05 %) | 0 (1.98 %) | 29.6 (7.4) | 8.1 | 18.20 | 1.60 |
| first-5120 | -10 | 7 (8.59 %) | 0 (1.98 %) | 21.5 (7.0) | 8.4 | 8.47 | 0.95 |
| first-6485 | -10 | 13 (13.43 %) | 0 (1.98 %) | 31.5 (8.0) | 7.8 | 19.23 | 1.07 |
| first-9216 | -10 | 13 (13.43 %) | 0 (1.98 %) | 29.9 (9.0) | 8.2 | 15.47 | 1.55 |
| mixed | -10 | 8 (9.42 %) | 1 (3.12 %) | 23.2 (8.5) | 12.3 | 30.30 | 4.04 |
| pilots | -10 | 4 (6.00 %) | 0 (1.98 %) | 16.1 (6.5) | 7.7 | 3.40 | 0.11 |
| uniform-17408 | -10 | 82 (61.57 %) | 0 (1.98 %) | 77.7 (9.2) | 7.9 | 37.49 | 3.31 |
| uniform-5120 | -10 | 5 (6.88 %) | 0 (1.98 %) | 21.8 (6.8) | 8.0 | 10.30 | 0.00 |
| uniform-6485 | -10 | 15 (14.98 %) | 0 (1.98 %) | 35.9 (6.9) | 8.6 | 17.38 | 0.09 |
| uniform-9216 | -10 | 44 (36.06 %) | 0 (1.98 %) | 58.2 (8.3) | 8.6 | 32.17 | 1.19 |
| uniform-cw1 | -10 | 13 (13.43 %) | 0 (1.98 %) | 33.9 (6.3) | 7.4 | 18.32 | 0.00 |
| uniform-cw3 | -10 | 54 (42.95 %) | 0 (1.98 %) | 64.9 (7.9) | 7.9 | 40.72 | 1.61 |
| codes-0to3 | -3 | 0 (1.98 %) | 0 (1.98 %) | 4.5 (4.5) | 4.6 | 0.16 | 0.00 |
| first-17408 | -3 | 0 (1.98 %) | 0 (1.98 %) | 4.2 (4.2) | 4.6 | 1.60 | 0.00 |
| first-5120 | -3 | 0 (1.98 %) | 0 (1.98 %) | 4.3 (4.3) | 4.6 | 0.28 | 0.00 |
| first-6485 | -3 | 1 (3.12 %) | 0 (1.98 %) | 6.8 (4.1) | 4.5 | 0.72 | 0.04 |
| first-9216 | -3 | 0 (1.98 %) | 0 (1.98 %) | 4.5 (4.5) | 4.7 | 0.53 | 0.00 |
| mixed | -3 | 1 (3.12 %) | 0 (1.98 %) | 6.5 (4.3) | 4.7 | 1.70 | 0.04 |
| pilots | -3 | 0 (1.98 %) | 0 (1.98 %) | 3.9 (3.9) | 4.4 | 0.00 | 0.00 |
| uniform-17408 | -3 | 61 (47.69 %) | 0 (1.98 %) | 67.0 (5.8) | 3.3 | 23.15 | 0.00 |
| uniform-5120 | -3 | 0 (1.98 %) | 0 (1.98 %) | 4.1 (4.1) | 4.7 | 0.00 | 0.00 |
| uniform-6485 | -3 | 0 (1.98 %) | 0 (1.98 %) | 4.5 (4.5) | 5.4 | 0.00 | 0.00 |
| uniform-9216 | -3 | 13 (13.43 %) | 0 (1.98 %) | 32.3 (4.5) | 5.1 | 8.94 | 0.00 |
| uniform-cw1 | -3 | 0 (1.98 %) | 0 (1.98 %) | 3.9 (3.9) | 4.4 | 0.00 | 0.00 |
| uniform-cw3 | -3 | 11 (11.85 %) | 0 (1.98 %) | 29.5 (4.6) | 4.9 | 8.51 | 0.00 |

On the measured handover release 1.1 lost 274 carriers at -10 dB and 87 at
-3 dB, and release 1.2 lost one. That carrier (`mixed`, 1.25 Msym/s, seed
792131) drew a side-peak lock 32 symbols ahead of its first header with an
omega error of -34,771 units. Being first, it re-initialised the loop on the
wrong grid. The true lock of that header, unprotected, fell inside the side
peak's frame and was discarded, and the start then averaged from the side
peak's frequency and never recovered (104 to 113 degrees RMS in every frame,
100 slips). Release 1.1 lost it too, and both kept it at -3 dB, where no
false lock is drawn. The other 29 false locks drawn at -10 dB were
unprotected and fell inside a frame (rule 3).

The steady-state error of release 1.2 is 7.4 to 8.6 degrees at -10 dB and
3.3 to 5.4 at -3 dB. Against release 1.1's kept carriers it is more than 10
% higher on 6 types at -10 dB (17 to 25 %, and 44 % on `mixed` with the lost
carrier) and on 6 types at -3 dB (11 to 21 %). Its slips come to 1.53 per million symbols at -10 dB
(568, against 8,240 for release 1.1) and 0.01 at -3 dB. They sit in few
carriers: 100 of the 114 slips of `mixed` are the lost carrier, and 8 of the
13 types at -10 dB are above 0.9.

The next table gives the held time from the clock's return, median and 95 %
point in ms with the carriers never held in brackets, then the same for the
first acquisition.

| Type @ Msym/s | Es/N0 | Held 1.1 | Held 1.2 | First acquisition 1.1 | First acquisition 1.2 |
|---|---|---|---|---|---|
| codes-0to3 @ 1.25 | -10 | 27.9 / never (3) | 45.7 / 114.4 (0) | 22.9 / 126.0 | 37.6 / 73.6 |
| codes-0to3 @ 2.5 | -10 | 16.5 / 75.9 (2) | 17.5 / 63.3 (1) | 12.7 / 61.9 | 13.2 / 34.6 |
| codes-0to3 @ 5 | -10 | 9.3 / 33.2 (0) | 12.5 / 31.4 (0) | 8.1 / 25.3 | 8.6 / 23.0 |
| uniform-cw1 @ 1.25 | -10 | 22.2 / never (6) | 19.5 / never (3) | 20.3 / never | 17.3 / 51.1 |
| uniform-cw1 @ 2.5 | -10 | 10.6 / never (5) | 8.6 / 29.5 (0) | 9.5 / never | 7.7 / 24.8 |
| uniform-cw1 @ 5 | -10 | 6.7 / never (7) | 6.4 / 25.0 (0) | 6.1 / never | 5.4 / 23.3 |
| uniform-cw3 @ 1.25 | -10 | 57.7 / never (15) | 21.3 / 134.0 (0) | 24.9 / never | 17.5 / 102.9 |
| uniform-cw3 @ 2.5 | -10 | 14.8 / never (14) | 12.1 / 88.9 (1) | 14.5 / never | 9.1 / 68.4 |
| uniform-cw3 @ 5 | -10 | 17.1 / never (20) | 9.1 / 38.5 (0) | 12.2 / never | 8.4 / 33.9 |
| pilots @ 1.25 | -10 | 24.1 / 110.6 (2) | 48.6 / 140.6 (1) | 20.8 / 77.2 | 44.8 / 93.6 |
| pilots @ 2.5 | -10 | 13.9 / 71.0 (1) | 19.4 / 71.5 (0) | 12.7 / 27.9 | 17.7 / 38.3 |
| pilots @ 5 | -10 | 6.6 / 41.2 (0) | 11.6 / 38.9 (2) | 6.5 / 12.7 | 11.6 / 22.7 |
| codes-0to3 @ 1.25 | -3 | 18.1 / 117.3 (0) | 10.2 / 101.7 (0) | 18.0 / 31.0 | 10.2 / 28.0 |
| codes-0to3 @ 2.5 | -3 | 10.1 / 76.3 (1) | 5.2 / 10.3 (0) | 9.2 / 21.6 | 5.2 / 10.3 |
| codes-0to3 @ 5 | -3 | 5.4 / 31.1 (0) | 3.2 / 5.6 (0) | 5.4 / 9.3 | 3.2 / 5.6 |
| uniform-cw1 @ 1.25 | -3 | 12.9 / 72.8 (1) | 8.6 / 15.3 (0) | 12.5 / 24.0 | 8.6 / 15.3 |
| uniform-cw3 @ 1.25 | -3 | 21.6 / 142.6 (1) | 8.8 / 19.8 (0) | 18.3 / 34.7 | 8.8 / 19.8 |
| pilots @ 1.25 | -3 | 12.8 / 65.7 (0) | 11.3 / 42.2 (0) | 12.7 / 32.7 | 11.3 / 26.7 |

Release 1.2 holds the spread types within 50 ms at the 95 % point at 5
Msym/s (31.4, 25.0 and 38.5 ms) and on `uniform-cw1` at 2.5 Msym/s, and
misses at 1.25 Msym/s on every type (114.4 ms, never, 134.0 ms) and at 2.5
Msym/s on `codes-0to3` (63.3 ms) and `uniform-cw3` (88.9 ms). Its pilot
medians are later than release 1.1's at every rate (48.6 against 24.1 ms at
1.25 Msym/s). At -3 dB every spread type holds within 20 ms at 5 and 2.5
Msym/s. The held time at 1.25 Msym/s is mostly the start itself: eight
frames of 5,120 to 9,396 symbols take 33 to 60 ms.

## Cases drawn

At each Es/N0 the 1,950 acquisitions missed 450 headers (410 acquisitions
with at least one). At -10 dB 30 false locks were drawn, none of them
protected, because the file lists none. Release 1.2 opened 2,378 starts at
-10 dB and 2,369 at -3 dB. Of these, 180 at each point saw a missing lock
before they closed and 18 at -10 dB saw a false lock (all discarded but the
one above).

## Verdicts of release 1.2

Of 90 verdict lines 36 are met and 54 missed:

    Target MISSED lost   -10 dB  mixed          1 of 150 lost, 95 % upper bound 3.12 % (bar: < 1 % over >= 500)
    Target MISSED steady -10 dB  uniform-5120   7.96 deg against 6.78 of release's kept carriers (bar: <= 7.46)
    Target MISSED slips  -10 dB  uniform-17408  3.31 per million symbols, 194 in 58630144 (bar: <= 0.9)
    Target met    slips  -10 dB  codes-0to3     0.90 per million symbols, 22 in 24541564 (bar: <= 0.9)
    Target MISSED held   -10 dB  codes-0to3 @ 1.25    95 % point 114.4 ms, 0 of 50 never held (bar: <= 50 ms)
    Target MISSED median -10 dB  pilots @ 1.25        held at 48.6 ms against 24.1 ms of release

| Target | Lines | Met | Missed |
|---|---|---|---|
| Lost, 95 % bound below 1 % over >= 500 | 26 | 0 | 26 (25 by size alone) |
| Steady state within 10 % of release 1.1 kept | 26 | 14 | 12 |
| Slips at most 0.9 per million symbols | 26 | 18 | 8 (all at -10 dB) |
| Held within 50 ms, 95 % point, -10 dB | 9 | 4 | 5 |
| Pilot median no later than release 1.1, -10 dB | 3 | 0 | 3 |

## Not checked

* The handover file is the partial one of 3a8cbd8 (model b686939 with local
  changes). Its first-decision times come from 25 clock returns per rate
  (100 values each), and it lists no false lock at -3 dB. The handover
  branch has since added keys (`first_header_ms`, `reacquisition_false_locks`)
  with no data file yet. The baseline must be run again on the full file.
* 150 acquisitions per type, not 500, so the loss target is not judged.
* The false locks carry no decided code word, so each takes its frame's own
  (30 of 30 at -10 dB). None is protected, so the case of a protected false
  lock entering the mean (review R44) was not drawn. A lock after a missed
  header is always unprotected, so a protected lock across two frames
  (review R46) was not drawn either.
* Lock errors are resampled independently per lock and apart from the
  carrier's frequency. In the search a predicted window keeps the omega0 of
  the window that predicted it, so successive errors can be correlated.
* The per-frame false-lock rate of the file is applied at every rate.
* The whole-model run with no truth locks on `codes-0to3` at 1.25 Msym/s was
  not run, and no candidate loop was run (the model had none at 229f8b3).
* Two scratch runs of 48 acquisitions per type, not committed, checked the
  harness first: one with the uniform handover (6.88 worker-seconds per
  point) and one with the measured file (7.07).
