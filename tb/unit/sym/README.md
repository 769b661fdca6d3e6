# Symbol Path Unit Testbench

## 1. Design

The testbench drives one `acq_symbol_path` with the channel streams of a sym
case and compares every output symbol (I, Q, count, epoch and
`symbol_first`) bit for bit with `symbols_c<k>.txt`, in order, carrier by
carrier. `symbol_first` is expected on every 64th symbol of a pass. At the
end of a pass the number of symbols must equal the vectors' and every
carrier's `count_locks_ignored` must have risen by the value in
`counters.txt`.

ADC sample n is read at cycle 2n plus a random shift of -1, 0 or +1 cycles,
and every channel sample is presented in the cycle of the ADC sample that
completed it, so carriers with equal tags present in the same cycle. Two
symbols of a carrier at 5 Msym/s can therefore be 14 cycles apart. Random
extra gaps between ADC samples can be added. The data and tag of a carrier
are random while its `chan_valid` is low.

Each lock of `locks.txt` is turned into a decision word when the carrier's
sample with the lock's arrival tag is presented. Words are offered one at a
time on `word_valid`/`word_bytes` in arrival order, each held 0 to
`ready_max` cycles and followed by at least one low cycle. The fields that
the symbol path does not use (bin, theta, metric, energy, sequence number)
are filled with random values, and so are the bytes while `word_valid` is low.

## 2. Independent checks

Two checks do not depend on the vectors. The spacing check fails when two
symbols of one carrier are fewer than 14 cycles apart. The latency check
measures, for every symbol, the cycles from the write of the channel sample
that pushes the symbol's own sample out of the delay (12,288 samples later)
to the symbol, and fails above 64 cycles. A count step other than 2 D, or a
step of 3 D on a symbol without `symbol_first`, is also an error.

## 3. Scenarios

A scenario other than `plain` runs the case up to a cut (a percentage of its
last tag), applies an event and runs the whole case once more, where it must
match the vectors again.

| Scenario  | Event and second pass                                                        |
|-----------|------------------------------------------------------------------------------|
| `disable` | every carrier disabled for 2 to 40 cycles after the cut pass has drained; the second pass runs at tags moved above the first, and a lock of the first pass arrives with its 21st sample and must be counted once in LOCKS_IGNORED |
| `fault`   | no samples for 20,000 cycles while up to four later locks of the held epoch are offered, then `epoch_restart` with the next epoch; one lock of the old epoch, one sample off the first lock, follows and must be dropped without being counted; the second pass runs in the new epoch |
| `reset`   | `rst` 0 to 40 cycles after the last sample, with symbols in flight; the symbols of the cut pass need only match a prefix, and the second pass must match whole from its first symbol |

## 4. Runs

`run.sh` builds the testbench with the image's source list (or with another
`rtl/sym` folder given as its argument) and runs the table below, then five
planted faults that must each fail: one symbol value and one counter of the
vectors off by one, the latency limit one cycle below the longest latency
measured, the spacing limit one cycle above the closest spacing measured,
and `sym_collide` with seed 4, which reaches no lock store collision in a
claim cycle, with `+claims_min=1`. Three faults planted in the RTL follow
(section 5).

| Case        | Contents                                                               | Scenarios               |
|-------------|------------------------------------------------------------------------|-------------------------|
| `sym_short` | four 5,120-symbol frames at 5 Msym/s, all acquired in the loop start   | plain (twice), disable, reset |
| `sym_rules` | stale lock, frame without a lock, off-grid re-acquisition, lock inside the frame, protected lock, other epoch | plain, disable, fault |
| `sym_rates` | every rate, a pilot carrier and a full queue at 1.25 Msym/s            | plain, reset            |
| `sym_four`  | four carriers at 5 Msym/s on the same tags                             | plain (twice), fault    |
| `sym_queue` | a full queue that decides whether a protected lock is applied          | plain                   |
| `sym_collide` | 12,000 false locks, one per sample, that keep the queue full while the estimator claims its head | plain, with `ready_max=0` and `claims_min=1` |
| `sym_start_mixed` | loop start through eight headers of 5,120 to 6,485 symbols, pilot and plain frames alternating, ending with k = 8 | plain, disable (cut 40) |
| `sym_start_bpsk` | plain pi/2-BPSK frames of codes 1 and 3 in gear 6 in the start at 5 and 2.5 Msym/s, then, after eight headers, a tracked code 5 frame in gear 6 and a tracked code 1 frame without it; a third carrier at +10 dB whose strong header opens no start | plain, with `gaps=1` |
| `sym_start_false` | an unprotected and a protected false lock in the start, a lock inside the false frame, a re-initialisation after its end, and a protected false lock that ends a frame before its symbol 1,032 | plain, reset (cut 45) |
| `sym_start_gaps` | at 2.5 Msym/s, a re-acquisition off the grid, frames without a lock, a protected lock after one and rule 4 in mid-start | plain, with `jitter=0`, fault (cut 50) |
| `sym_start_level` | three carriers whose first header sum is steered to S_I^2 + S_Q^2 = 12,500^2, 12,500^2 - 3 and 12,500^2 + 1, each followed by a lock that tracks, or re-acquires where the start opened | plain |
| `sym_start_strong` | a start opened and one header re-acquired, a frame without a lock, a strong rule 4 re-initialisation that ends the start, then tracked code 29 and code 3 frames | plain, with `gaps=1` |
| `sym_start_code3` | eight averaged headers, one of them a code 1 frame in gear 6, then a tracked code 3 frame without gear 6 and a tracked code 29 frame | plain, with `jitter=0` |

The first four `sym_start` cases reach the special cases of the loop start
(Specification, Start of the loop, Table 12). They run at -4 and -3 dB, so
that each re-initialising header is below the start level and opens the
start, except on the third carrier of `sym_start_bpsk`. Their cuts fall while
the start is open, so the disable, fault and reset scenarios end a start
midway and the second pass opens a new one with its first lock.

`sym_start_level`, `sym_start_strong` and `sym_start_code3` reach the start
gate's boundary, a strong re-initialisation inside an open start and a
tracked code 3 frame. Because 12,500^2 - 1 and 12,500^2 - 2 are not sums of
two squares, 12,500^2 - 3 is the nearest value below the level that a header
can give. The generator moves header samples 0 to 63 of the first frame by a
few units until the model's own sum S lands on the chosen point, with both
rails below 12,500 so that the sum of squares decides and not one rail. The
strong header of `sym_start_strong` is scaled to |S| of about 15,600. The
generator stops unless each sum, each lock outcome and the number of gear 6
symbols in each frame are those that the case is written for.

`sym_collide` exists to reach the lock store's read-during-write case. A
lock store read meets a write to the same entry only when a carrier's queue
is full, its head is unclaimed, the head leaves and a new lock arrives in
the same cycle, and the estimator claims that head in that cycle too. The
case presents a lock at every channel sample, grouped by four and timed to
the departures, so that the queue stays full and the estimator never idles.
Seed 3 gives 820 store collisions and 4 in a claim cycle, and the
estimate of each is dropped as the collision assertion requires. The lock
rate is about 3,000 times the highest that the header test can produce
(three windows per 40,000 / D samples and carrier), and up to 39 locks reach
the carrier during one estimate, against the 8 that the claim counts
resolve. With the default `ready_max` of 200 the words fall behind the
locks and the run stops on the assertion that a sample left the delay while
the previous one waited at the head, so the case runs with `ready_max=0`.

## 5. Planted symbol path faults

After the planted faults of the vectors and limits, `run.sh` plants three
faults in copies of the symbol path folder with `scripts/plant_fault.py`,
builds each copy and runs it on one case, which must fail. The unit run
fails when a fault text is not found, a copy does not build or a fault is
not caught.

| Fault                | Planted in                                                   | Run that must fail |
|----------------------|--------------------------------------------------------------|--------------------|
| `gate`               | `acq_sym_estimate.sv`, start gate compared with `<=`         | `sym_start_level`, seed 31 |
| `tracked_code3`      | `acq_sym_carrier.sv`, gear 6 on the payload of a tracked code 3 frame | `sym_start_code3`, seed 33 |
| `strong_keeps_start` | `acq_sym_carrier.sv`, a strong re-initialisation leaves the start open | `sym_start_strong`, seed 32 |

No case older than these three fails with any of the three faults, so each
is caught only by the case written for it, and `tracked_code3` also by
`sym_start_strong`, whose last frame is a tracked code 3 frame.
