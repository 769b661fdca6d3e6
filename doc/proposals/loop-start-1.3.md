# Loop start with block frequency estimates, kept frequency and payload phase correction (proposal for release 1.3)

Model of commit f49880e. The recommended loop is candidate
`review-fixed-w8` in `derotator.CANDIDATES`, which is `keep-trim-settle`
with the fixes of the design review of this note (section 8). `review-fixed`
is the same with the pilot weights that the variance rule gives (2.5). `keep-trim-settle`
stays in the model unchanged, so that the two can be run on the same draws.
`blocks-ahead` is the first round's proposal, `blocks-keep` adds only rule
2.7, `keep-trim` adds 2.8 with two settle headers, and `keep-frequency`
replaces 2.8 by a frequency-only correction. Figures are listed in section 6
with the run that made them.

## 1. Design

The loop start of release 1.2 averages the header frequencies of eight
re-acquired frames. A header leaves about 750 omega units RMS at -10 dB, so
eight frames are needed before the mean lies safely inside the capture limit
of a 9,216-symbol frame (1,024 units). At 1.25 Msym/s that is 59 ms and
more, and pilot frames wait as long as plain ones.

The proposal keeps the start, its gate and its running mean, and adds two
frequency estimates that a frame in the start makes from its own content,
entered into the mean with a weight against one header:

* Pilot-block estimate. On a pilot frame of 6,593, 9,396 or 17,408 symbols, the
  phase difference of successive 36-symbol pilot blocks, 1,512 symbols
  apart. The blocks are read ahead from the symbol delay, which holds 6,144
  symbols beyond the loop, and derotated by a feed-forward phase as S is, so
  the estimate enters the mean at frame symbol 2,496, before the first pilot
  leaves the delay, and the pilots keep their gear.
* Squared-payload estimate. On a plain pi/2-BPSK frame (code words 1, 3, 5
  and 7), the payload with its pi/2 rotation removed is squared, which strips
  the data, and the phase difference of successive 1,024-symbol block sums
  gives twice the frequency.

Each estimate is dropped when its angle exceeds a quarter turn, that is half
its range, because beyond that an aliased step is as likely as a true one.
The start closes when the weights reach 8, the worth of eight headers. One
frame of code word 2 or 3 closes it with its header, a frame of code word 1
adds 2 with its header, and a code word 0 frame,
like every frame that carries no estimate, adds one header as before. After
the start, the header of the first tracked frame runs a faster integral
gear, so that the residual of the mean is removed there (review R43). The
gate scales with AGC_TARGET (review R49), a header far from the mean is
dropped (review R44), and only a lock at the end of the current frame closes
the start (review R46).

Two rules act after the start:

* Rule 4 inside an epoch keeps f. A lock that re-initialises after a missed
  header, on a carrier that is trusted, takes only its feed-forward phase
  when its omega lies within 24,576 units of f. A carrier is trusted once a
  header after the settle header has tracked and met the loop within 45
  degrees of its own feed-forward phase, and a tracked header beyond that
  clears the trust. The loop's own f is within about 20 units of the truth
  by then, while the measured lock omega error is 5,750 units RMS at -10 dB,
  so restarting from the lock (and opening a new start) threw away a good
  frequency.
* Tracked plain pi/2-BPSK frames of 5,120 and 9,216 symbols (code words 1
  and 3) correct their phase from the squared payload, block by block.
  Their payload coasts for 4,096 or 8,192 symbols from the phase and
  frequency that the header left, and the header's end phase (5.5 to 6.0
  degrees RMS at -10 dB) made single steady-state frames of 20 to 27
  degrees RMS.

The model generates independent payload symbols for the spread code words,
so the squared-payload figures include no despreading gain. The estimates
as specified square single symbols, and on those the figures hold. On a
real spread payload, summing the repeated symbols before squaring would
raise the SNR at the squarer and cut the squaring loss, which the model
cannot show.

## 2. Rules

rnd(x, s) is (x + 2^(s-1)) >> s, sat_b(x) saturates x to b signed bits, and
an angle theta is 16 bits signed in units of 2^-16 turns.

### 2.1 Gate

A re-initialising lock opens a start when

    S_I^2 + S_Q^2 < START_GATE * T            START_GATE = 38,147 = rnd(12,500^2 / 4,096)

with T the carrier's AGC_TARGET field (16 bits, Specification, Registers).
|S| is about 64 Kd and Kd grows with sqrt(T), so |S|^2 / T is independent of
the target and the gate keeps its Es/N0 meaning. START_GATE * T is at most
38,147 * 65,535 = 2,499,963,645 (32 bits, one 16 x 16 product per register
write); the sum of squares stays 36 bits. At T = 4,096 the gate is
156,250,112, that is 112 above 12,500^2, so a header between the two opens a
start where release 1.2 opened none. T = 0 never opens a start. 38,147 =
37 x 1,031 is a sum of two squares only when T contains 1,031 to an odd
power, so the boundary S_I^2 + S_Q^2 = START_GATE * T is reachable only at
such targets (T = 1,031: S = (1,031, 6,186) meets the gate exactly and
opens no start).

The gate keeps its Es/N0 meaning for 1,024 <= T <= 16,384, where the
share of headers that open a start was the same at every Es/N0 measured
(Appendix A.6). Above 16,384 the 9-bit window rails clip, |S| falls below
the square-root law (13 % at -10 dB at T = 65,535) and the start opens more
often than intended between +1 and +8 dB (72 % of headers at +3 dB against
33 %). That costs start time and never a carrier, so T is not capped, and
the specification states 1,024 to 16,384 as the range in which the start
is specified. Below 1,024 nothing was measured.

### 2.2 Weighted mean

W replaces the count k. W is 5 bits and saturates at 23, the last entry of
the R table. Every re-acquired or start-opening header that ends after frame
symbol 1,031 enters with weight 1 as in release 1.2:

    F    = f(1,032)
    W    = min(W + 1, 23)
    M    = F                                  W = 1
    M    = M + rnd((F - M) * R(W), 16)        W >= 2
    R(W) = rnd(2^16 / W)                      W = 2 .. 23 (table of 22 entries)

A block estimate of step D_f (f units, 2^-32 turns per symbol) and weight w
enters at its apply symbol a, with its weight cut to what W can still take:

    w'    = min(W + w, 23) - W                nothing enters when w' = 0
    W     = W + w'
    move  = rnd(D_f * w' * R(W), 16)
    M     = M + move
    phi   = phi + move * (a - 1,024)          mod 2^32, before symbol a is derotated
    f     = M

W passes 8 only when a 16-weight estimate arrives at W = 7 or when a
protected lock that is not at the frame end re-acquires after W >= 8 (2.6),
so the saturation acts in those cases only. The phase step removes the drift
that the payload has gathered since symbol 1,024 at the mean's old value, so
the next header meets a small phase error. It uses move, the change of the
mean, which is the best estimate of that drift given the header and the
block estimate. D_f and move take 21 bits after the step bound of 2.3 and
2.4 (|move| <= |D_f| because w' <= W), and move * (a - 1,024) takes 35 bits,
of which 32 are kept.

### 2.3 Squared-payload estimate

In a frame of code word 1, 3, 5 or 7 whose lock opened the start or
re-acquired in it, the payload does not update the loop (no gear 6 in that
frame), and for frame symbols n = 1,024 .. 1,024 (m + 1) - 1:

    c(n)  = y(n) * conj(j^(n mod 4))          sign changes and swaps
    q(n)  = (c_I^2 - c_Q^2, 2 c_I c_Q)        24 and 25 bits
    X_j   = sat18(rnd(sum of q over block j, 16))   block j = 1,024 symbols from 1,024 (j + 1), sums 35 bits
    D     = sum over j = 1 .. m - 1 of X_j * conj(X_(j-1))     40 bits per rail
    s     = max(0, bits(max(|D_I|, |D_Q|)) - 16)
    theta = CORDIC angle of (sat17(rnd(D_I, s)), sat17(rnd(D_Q, s))), rounded to 16 bits as for S
    drop the estimate when |theta| > 16,384
    D_f   = theta * 32                        theta / 2^16 turns over 2 x 1,024 symbols
    a     = 1,024 (m + 1) + 8

with m = L / 1,024 - 2, that is 3, 7 and 15 blocks (a = 4,104, 8,200,
16,392) for 5,120, 9,216 and 17,408 symbols. y(n) is 12 bits, so 2 c_I c_Q
reaches 2^23 at (-2,048, -2,048) and needs 25 bits, and a block sum of 1,024
such symbols rounds to 131,072, one past 18 bits, hence sat18. The rounding
of the normalisation can carry in the same way ((131,071, 0) gives 65,536),
hence sat17 at the CORDIC input. The last block ends 1,024 symbols before
the frame end, so a lock up to 2 samples early never cuts it. Block 0 holds
eight symbols (1,024 to 1,031) before the mean replaces f, a bias below
8 |F - M| / 1,024 units.

The range is +-4,096 units (2^22 / 1,024). A dropped estimate leaves W, M,
f and phi as they were, and the frame counts as one header. The bound,
|theta| <= 16,384, is a step of at most 2,048 units, so |D_f| <= 2^19.

### 2.4 Pilot-block estimate

In a pilot frame of 6,593, 9,396 or 17,408 symbols whose lock opened the
start or re-acquired in it, the estimator reads the first B = min(P, 5)
pilot blocks (3, 5 and 5) from the
delay between frame symbols 1,032 and 2,496, once the frame's header has set
the mean M:

    y(n)  = derotation of v(s0 + 2n) by phi = (n * M) mod 2^32
    X_j   = sum of y(n) over pilot block j    (pilot a(n) = +1), 18 bits, j = 0 .. B - 1
    D     = sum over j = 1 .. B - 1 of X_j * conj(X_(j-1))     37 bits per rail
    theta as in 2.3, dropped when |theta| > 16,384
    D_f   = rnd(theta * 177,537, 12)          177,537 = rnd(2^28 / 1,512), 21 bits

and at frame symbol a = 2,496 D_f enters the mean as in 2.2. The pilots keep
gear 4. Blocks 0 to 3 are in the delay at symbol 1,032; block 4 ends at
frame symbol 8,583, which is written when the loop is at symbol
8,583 - 6,144 = 2,439, 57 symbols (at least 798 clk_dp cycles) before a.
The range is +-5,548 units (2^23 / 1,512) about M, and the bound is a step
of 2,774 units (|D_f| <= 710,148). Without the bound D_f would span
+-1,420,296 and need 22 bits. The blocks are derotated by M and not by the
lock's omega, because the measured lock omega error (5,750 units RMS at
-10 dB) often lies beyond that range, while M carries the header's pull-in.
n M is a 14 x 32-bit product, two passes of an 18 x 18 multiplier, once per
block. Pilot frames of 5,192 symbols (P = 2, one difference) carry no estimate
and count as one header.

The variant `blocks-settle` of the first round took the same sums from the
loop's own output instead, with the frame's pilots held off the loop, and
delayed the frame's phase (Appendix A.3).

### 2.5 Weights

Each weight is the header's variance (750 units RMS) over the estimate's
variance at -11 dB (-10 dB less the on-time sampling loss), rounded down to
a power of two and capped at 16. The squared-payload figures come from 2,000
trials of the block estimator with Gaussian noise (scratch), the pilot
figures from 20,000 trials of the estimator of 2.4 (run 19 of the model's
runs gives the script). The first version of this note took the pilot
figures from a high-SNR formula, which gave 470 and 235 units at -10 dB and
weights of 2 and 8. At a block SNR of 36 Es/N0 (4.5 dB at -11 dB) the
product of two noisy blocks adds a noise term that the formula leaves out.

The weights are listed in the table below.

| Frame, symbols | Estimate | Blocks | RMS at -10 dB | RMS at -11 dB | P(error > 1,024) at -11 dB | Weight |
|---|---|---|---|---|---|---|
| 5,120 (code word 1) | squared payload | 3 | 524 | 733 | not run | 1 |
| 9,216 (code word 3) | squared payload | 7 | 157 | 235 | not run | 8 |
| 17,408 (code words 5, 7) | squared payload | 15 | 86 | 123 | not run | 16 |
| 6,593 (pilots) | pilot blocks | 3 | 641 | 804 | 11.0 % | 2 (rule: none, 0.87) |
| 9,396 (code word 2 and QPSK pilots) | pilot blocks | 5 | 330 | 430 | 2.4 % | 8 (rule: 2) |
| 17,408 (pilots) | pilot blocks | 5 (10 in `blocks-settle`) | 330 (164) | 430 (204) | 2.4 % | 8 (rule: 2) |

The pilot weights are those of the first version of this note, above what
the rule gives, because with the rule's weights the pilot starts take two
more frames and the pilot medians fall behind release 1.1 (section 6.5),
while no carrier was lost with either. A code word 2 frame then closes the
start alone with its mean at about (750^2 + 8^2 430^2)^(1/2) / 9 = 397
units RMS, 1.6 % of such closes lie beyond 1,024 units at -11 dB, and the
step bound drops those beyond 2,774. `review-fixed` specifies the rule's
weights (none, 2 and 2), under which three code word 2 frames close the
start at about 380 units RMS.

### 2.6 Closing, far headers and settle gear

While the start is open, a lock that tracks by rule 2 re-acquires instead if
W < 8, or if its s0 is more than 2 samples from the end of the current frame
(a protected lock after a frame without a lock, review R46). The first lock
that tracks with W >= 8 at the frame end closes the start.

A header whose F differs from M by 3,072 units (3,072 x 2^8 in f) or more,
when W >= 1, is not averaged: f is set to M at symbol 1,032 and W stays. A
second such header in a row restarts the mean from its own F with W = 1,
so that a wrong first header cannot hold the start open.

The header of the first tracked frame after a re-initialisation or a
re-acquisition runs gear 7, (15, 2), instead of gear 5, when the frame
before coasted on its whole payload (plain, no gear 6). The header sees
the phase that the mean's residual turned over the payload before it, and
(15, 2) converts it into a correction of f of about the full residual at
9,216 symbols. Over 36 draws of uniform 9,216-symbol frames at -10 dB
(scratch run S4 of section 6.2) the f error fell from 287 units RMS at the
end of the last frame of the start to 58 units after the settle header,
and the regression of the second on the first had a slope of -0.004, so
nothing of the residual is left on average. The 58 units are the noise of
the doubled gain. A second settle header doubled that noise again without a
residual to remove (51 units after it against 30 with gear 5), so the loop
has one. After a pilot frame the header no longer sees the payload's drift,
and gear 5 stays.

### 2.7 Rule 4 inside an epoch

A carrier becomes trusted at a lock that tracks by rule 2, with the start
closed or never opened, when at least two tracked headers have run since its
last re-initialisation by rule 1 or by rule 4 without a kept f (so the
settle header has run) and the lock's header passes the quality test below.
A tracked header that fails the test clears the trust. A kept rule 4 lock
(below) leaves the trust as it is.

The quality test compares the loop's phase at symbol 0 of a tracked header
with the header's own feed-forward phase at the increment rnd(f, 8):

    e = (theta(S at rnd(f, 8)) x 2^16 - phi(0)) mod 2^32, signed 32 bits
    pass when |e| <= QUALITY_PHASE            QUALITY_PHASE = 2^29 (45 degrees)

At -10 dB the feed-forward phase has about 16 degrees RMS of noise and a
good loop meets the header within about 6 degrees, so about 1 % of good
headers fail (an estimate from these spreads, not a count). A wrong f of
several thousand units turns the payload by turns, so at least half of its
headers fail and the carrier is never trusted.

A lock that re-initialises by rule 4 on a trusted carrier keeps f when

    d = (omega - rnd(f, 8)) mod 2^24, signed 24 bits
    |d| <= KEEP_RANGE                              KEEP_RANGE = 24,576 omega units

and then:

* phi is the feed-forward phase of its header, with S taken at the
  increment rnd(f, 8) in place of omega: phi(s0) = theta(S) x 2^16, and the
  grid starts at s0 as for any rule 4 lock;
* f is not changed, no start opens, W and the mean are unchanged, and the
  header runs gear 5, as a tracked header does;
* the frame counts as tracked: no settle gear runs on its header or the
  next, and its payload follows the tracked rules (gear 6 on code words 5
  and 7), except 2.8, which does not run on a kept frame;
* until the next lock is applied, an unprotected lock that arrives before
  the kept frame's end is taken by rule 4 as well (kept or not by the same
  test), instead of being ignored inside the frame.

Otherwise rule 4 re-initialises as in release 1.2: phi from S at omega,
f = omega << 8, the acquisition gears, and a start when S is weak.

The range covers the measured lock omega error at -10 dB. Over 14,079
locks of the handover file the 99.9 % point of |error| was 21,585, 19,207
and 23,048 units at 5, 2.5 and 1.25 Msym/s and 5 locks (0.036 %) lay beyond
24,576. At -3 dB the 99.9 % point was 10,004 and none lay beyond. A lock
beyond the range re-initialises in full, which is correct but slow. S is
taken at rnd(f, 8) because the lock's error would turn S by
2 pi d 31.5 / 2^24, up to 17 degrees at the range, and at f the
feed-forward phase has only its noise, which gear 5 pulls in over the
header.

The cases are these:

* Missed header. The lock after it lies one frame past the end and is
  unprotected, so rule 4 applies. This is the case the rule is for.
* False or side-peak lock. An unprotected false lock re-initialises only
  when it lies past the current frame's end, that is after a missed true
  header. Within the range it keeps f and sets a wrong phase, grid and
  frame length. The next true lock re-times the grid at once, whether it
  is protected (it tracks) or not (rule 4 again, by the last bullet above),
  and wherever it falls against the false frame, so the carrier loses the
  frames between the two locks and keeps its frequency. Two of the eleven
  side-peak locks of the measured pool (omega error 2,009 and 11,269 units)
  lie within the range, the others (34,771 to 128,983) re-initialise in
  full as in release 1.2.
* Wrong f after a start. A start that closes with f beyond the capture
  (for example an aliased block estimate that passed the bound) gives
  headers that fail the quality test, so the carrier is not trusted and the
  next rule 4 lock re-initialises it in full, as release 1.2 does.
* Real frequency change. A beam handover relocks the ADC synthesizer, the
  lost clock is flagged within 10 us and a new epoch starts on its return,
  so a handover never falls inside an epoch. Within an epoch the carrier
  moves only by its Doppler rate and oscillator drift, which the loop
  tracks. A step beyond the capture makes the tracked headers fail the
  quality test, which clears the trust.
* Retune and replay (not modelled). A write of the carrier's mixer frequency or symbol
  rate, and a switch between the live ADC and SDRAM replay, change the
  true frequency without an epoch. Each clears the grid, the trust and the
  start state as a carrier disable does, so the first lock after it
  re-initialises by rule 1.
* Epoch start, carrier disable and enable, clk_dp reset. The grid is
  cleared and the carrier is not trusted, so the first lock re-initialises
  by rule 1 in full.
* Rule 4 in mid-start. The carrier is not trusted while a start is open
  (its last re-initialisation opened it and no lock has tracked since), so
  rule 4 re-initialises in full and opens a new start, as before.

### 2.8 Payload phase correction on tracked frames

The pi/2-BPSK symbol of frame symbol n is b(n) j^n with b(n) = +-1 and n
counted from header symbol 0 of the frame, as the header's own symbols are.
At zero phase error c(n) is real and q(n) lies on the positive real axis,
so the reference angle of q is 0 and nothing is subtracted.

In a tracked frame of code word 1 or 3 (after the start, or with no start
open, but not on a kept rule 4 frame), the squared-payload block sums of 2.3
are formed on the loop's output, and after each block j the phase is
corrected:

    X_j   = sat18(rnd(sum of q(n) over block j, 16))   block j = frame symbols 1,024 (j + 1) .. 1,024 (j + 2) - 1
    s     = max(0, bits(max(|X_I|, |X_Q|)) - 16)
    theta = CORDIC angle of (sat17(rnd(X_I, s)), sat17(rnd(X_Q, s))), twice the block's phase error
    c_j   = rnd(theta * R(5 + j), 1)             R as in 2.2, R(5) = 13,107 .. R(11) = 5,958
    phi   = phi + c_j                            mod 2^32, before frame symbol a_j = 1,024 (j + 2) + 8
    no correction when |theta| > 16,384          (a block phase error beyond 45 degrees)

for j = 0 .. m - 1 with m = 3 (5,120 symbols) or 7 (9,216 symbols). f is
not changed, and the payload updates nothing else. The next header starts
from the corrected phase. A kept rule 4 frame is skipped because its lock
may be a side peak at an odd offset, which turns q by 180 degrees and would
drive the phase by up to 90 degrees times the sum of the shares.

The share 1 / (5 + j) is a running estimate of a constant phase offset
whose prior spread is sigma_0, measured with block estimates of spread
sigma_m, which gives 1 / (1 + r^2 + j) with r = sigma_m / sigma_0. The
measured spreads at -10 dB (scratch run S3, 225 steady-state frames of code
words 1 and 3) were sigma_0 = 5.5 and 6.0 degrees at the header end and
sigma_m = 13.8 and 12.8 degrees per block for code words 3 and 1, with a
long tail (99th percentile 35 to 42 degrees). That gives 1 / (7.30 + j) for
code word 3 and 1 / (5.55 + j) for code word 1. The loop uses 1 / (5 + j),
a larger share than either, because the correction also takes out part of
the drift that the frequency error adds (18 units RMS, 3.2 degrees over
8,192 symbols), and because it did slightly better than constant shares of
1/4 and 1/8 in scratch run S1. Shares from the derivation were not run.
After the seven blocks of a 9,216-symbol frame 4/11 of a phase offset is
left. At -3 dB the block estimate is 3 degrees RMS and the same shares are
conservative.

A frequency-only correction from the same frame (the squared-payload
estimate of 2.3 applied to f) cannot remove these frames. Their error is
the header's end phase, which a change of f does not touch, and the
estimate's spread (157 units RMS on 9,216 symbols and 524 on 5,120 at -10
dB) is large against the loop's own f error of 18 units RMS. The gain that
the variances justify is 18^2 / (18^2 + 157^2) = 1/77 (1/64 in the model)
on code word 3 and 1/850 (1/1,024) on code word 1, which can remove at most
1.3 % of the f error's variance. Candidate `keep-frequency` applies it and
is the same as `blocks-keep` within chance (section 6.2).

## 3. Special cases

The start and the two tracked rules act in the following cases as described.

| Case | Behaviour |
|---|---|
| Rule 4 re-initialisation in mid-start | The carrier is not trusted, so rule 4 re-initialises in full: it ends the start and clears W and any block estimate under way. A weak header opens a new start with W = 0. |
| Rule 4 on a trusted carrier | Keeps f within 24,576 units of the lock's omega and takes the header's phase (2.7). Beyond the range it re-initialises in full and opens a start when S is weak. |
| Lock inside a kept frame | An unprotected lock before the end of a frame that a kept rule 4 lock began is taken by rule 4 (2.7). A protected lock tracks, as it does inside any frame. |
| Tracked header 45 degrees or more off its feed-forward phase | Clears the trust. Nothing else changes. |
| Block estimate beyond a quarter turn | Dropped: W, M, f and phi unchanged, and the frame counts as one header. In 2.8 the block's correction is skipped and the next block takes the next share. |
| Block estimate cut by a lock | A lock applied before the apply symbol (protected false lock, rule 4) drops the estimate, W unchanged. A pilot frame that ends before symbol 2,496 adds nothing. A tracked frame cut before a_j keeps the corrections already made. |
| Protected false or side-peak lock in the start | Re-acquires. Its header enters the mean unless it is 3,072 units or more from M. If the false frame is taken as code word 1, 3, 5 or 7 or a 9,396- or 17,408-symbol pilot frame, its block estimate is noise, of which about half passes the bound and enters with its weight (section 5). |
| Unprotected false lock after a missed header | Rule 4. On a trusted carrier within the range it keeps f and the next true lock re-times the grid; otherwise it re-initialises in full as in release 1.2. |
| Missing lock before the close | The next protected lock lies a frame past the end and re-acquires, so the start never tracks across two frames. |
| W at 23 | Headers enter at R(23), and a block estimate enters with the weight that is left (none at 23). |
| Frame lengths mixed | Each frame adds its own weight in the start. Frames of other MODCODs add one header. After the start only code words 1 and 3 are corrected by 2.8. |
| Grid move | Unchanged. Payload block sums take on-grid symbols only, and the move falls in frame symbols 1 to 64, before any block. The pilot blocks are read at s0 + 2n and do not depend on the grid. |
| Carrier disabled and enabled, epoch start, clk_dp reset, mixer or symbol-rate write, live and replay switch | The grid is cleared, so the first lock re-initialises by rule 1. W, the estimate, the settle state, the kept-frame flag and the trusted flag are cleared. |
| Strong header | No start. The carrier is trusted after its second tracked header if that header passes the quality test, so 2.7 and 2.8 apply. The settle gear still runs on the first tracked header after a coasted frame. |

## 4. Widths and RTL cost

The figures below are estimates from the arithmetic, not from synthesis.
The model asserts the widths marked with a star on every estimate.

| Item | Width | Resource |
|---|---|---|
| Trusted, kept-frame flags, tracked-header count | 2 bits + 2 bits per carrier | flip-flops |
| d = omega - rnd(f, 8), compare with 24,576 | 24-bit subtract, magnitude compare | about 50 LUT4 per carrier |
| Quality test e, compare with 2^29 | 32-bit subtract of phi(0) from theta x 2^16, top 3 bits | about 40 LUT4 per carrier, S and CORDIC of every tracked lock |
| Start sum increment rnd(f, 8) or omega | 24-bit 2:1 mux | about 24 LUT4 per carrier |
| Block index j and c_j of 2.8 | 3 + 29 bits per carrier | flip-flops, c_j written through the phase mux of the block estimate |
| theta * R(5 + j) | 16 x 16 bits, once per 1,024 symbols | one pass of the shared multiplier, R from the existing table |
| q(n), two products per payload symbol | 12 x 12 bits, 24 and 25 bits out | one MULT18X18D shared by the four carriers (8 products per 14 cycles, which four tracked code word 3 carriers at 5 Msym/s also need) |
| Block sum and X_j | 2 x 35 bits per carrier, X_j 2 x 18 bits saturated (*) | flip-flops, shared by 2.3 and 2.8 |
| D accumulator, 2 products per rail per block | 2 x 40 bits per carrier (*), 18 x 18 | same multiplier |
| Normalisation of D or X_j | 40-bit leading one, shift to 17 bits, saturate (*) | about 220 LUT4, shared |
| Step bound | |theta| > 16,384 from the top 2 bits of theta | a few LUT4 |
| CORDIC | the estimator's own | one more claim per frame in the start, one per 1,024 symbols in a tracked code word 1 or 3 frame, one per tracked lock for the quality test |
| Pilot blocks read ahead | 180 delay reads and derotations per pilot frame in the start, phase n M | the estimator's derotation, one 14 x 32 product per block (two MULT18X18D passes) for the block's first phase |
| D_f of a pilot estimate | 16 x 18 bits, 21 bits out (*) | one multiplier pass |
| move, w' * R(W) | 21 bits (*), 5 x 16 bits | one pass |
| move * (a - 1,024) | 21 x 14 bits, 35 bits | two multiplier passes or shift-add by frame length |
| R(W) table | 22 x 16 bits | about 40 LUT4 |
| W, reject flag, settle flag, coasted flag | 5 (saturating at 23, *) + 1 + 1 + 1 bits per carrier | flip-flops |
| Gate START_GATE * T | 32 bits per carrier | one pass per register write |

The total is about 1,500 to 1,900 LUT4, 850 to 1,050 flip-flops, one or two
MULT18X18D and no DP16KD for the four carriers, of which rules 2.7 and 2.8
add about 500 LUT4 and 150 flip-flops. A block correction is ready 8
symbols (at least 112 clk_dp cycles) after its block ends, so c_j can be
registered ahead and added through the mux that the mean already uses,
without lengthening the grid offset to loop update path. The kept f needs
no write at all. The quality test needs S and its CORDIC on every tracked
lock, not only on re-initialising ones, which the header time (1,024
symbols) leaves room for.

## 5. Weaknesses

* A wrong MODCOD decision that names code word 1, 3, 5 or 7 on a frame of
  the same length and another modulation, or a side-peak lock on a pilot
  frame, gives a block estimate of noise in the start. About half of such
  estimates lie within the bound and enter with their weight, moving M by
  up to 2,048 x 8/9 = 1,820 units on code word 3 and 2,774 x 8/9 = 2,466
  on a 9,396- or 17,408-symbol pilot frame. With 7 wrong MODCODs and 6 protected side-peak locks in
  10,080 frames at -10 dB, that is 1.3 x 10^-3 per frame, 1.3 to 2.6 x
  10^-3 per acquisition with one or two estimate frames, and about half of
  that passes the bound. If most of those leave f beyond the capture, up to
  about 10^-3 of acquisitions close with a wrong f, a tenth of the loss
  budget. The quality test keeps such a carrier from being trusted, but it
  is only re-initialised by the next rule 4 lock (1 % of frames), so it
  counts as lost in a campaign of 24 frames. In a tracked frame the same
  mistake gives 2.8 a random phase per block, which the bound limits to 45
  degrees times the share, at most 42 degrees on 9,216 symbols and 23 on
  5,120 (84 and 46 without the bound).
* An estimate that aliases inside the bound is not caught: a header that
  leaves f 6,144 to 8,192 units off gives a squared-payload step within
  +-2,048 of the wrong sign. The measured lock error exceeds 6,144 units on
  a few per cent of locks at -10 dB, but the header's pull-in leaves much
  less (seed 801,307 was left 4,265 units off by a lock error of 32,196).
* A false lock that keeps f sets a phase from a header that is not there.
  The next true lock re-times the grid and runs gear 5, which needs most of
  a header to pull in a large phase error, so one or two frames are poor.
* The quality test clears the trust wrongly on about 1 % of good tracked
  headers at -10 dB (estimate), after which a missed header re-initialises
  in full as in release 1.2 until the next passing header.
* The far-header rule passes a false header within 3,072 units, which is
  most of them (R44 gives 2,500 to 6,300 units RMS). Such a header moves M
  by at most 3,072 / W.
* The first tracked frame after an eight-header start still carries the
  settle gear's noise (58 units RMS of f at -10 dB), and 2.8 does not help
  8PSK and 16APSK payloads, so uniform-6485 and uniform-5120 stay close to
  the steady-state bar at -10 dB.
* 2.8 corrects only code words 1 and 3. QPSK and 8PSK payloads would need
  the fourth or eighth power, whose loss at -10 dB leaves nothing, and
  their operating points are higher.
* The pilot weights of 8 exceed the variance rule (2.5). Section 6.5
  gives the held times with both.

## 6. Comparison

### 6.1 Campaign harness on the measured handover

`perf.loop_start` ran every loop on the same draws: 150 acquisitions per
type of codes-0to3, uniform-cw1, uniform-cw3, pilots and uniform-9216, and
48 of the other eight types, each at -10 and -3 dB, with the rates 5, 2.5
and 1.25 Msym/s in turn and 24 frames. Lock omega errors, false and
side-peak locks and first-decision times were drawn from the handover file
of 3a8cbd8 (PARTIAL, 25 clock returns per rate), with 1 % missed headers
and the lock after a miss unprotected. The commands and wall times are in
run 18 of the model's runs (`runs/model-perf/18-loop-methods.md`). Release
1.1 is `release`, release 1.2 `mean-bpsk`.

Each cell of the first table gives: carriers lost (95 % upper bound),
steady-state error over all carriers / over the kept carriers in degrees
("over" when all carriers exceed the bar), tracking slips per million
symbols, and the share of the kept carriers' steady-state frames at or
above 20 degrees RMS. The bar is 1.1 times release 1.1's kept carriers.
The second table gives the held phase from the clock's return, median / 95th
percentile in ms, and in parentheses the carriers never held.


#### -10 dB, loss, steady state, slips and frames above 20 degrees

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

#### -10 dB, held phase from the clock's return, median / 95th percentile in ms (never held)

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

#### -3 dB, loss, steady state, slips and frames above 20 degrees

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

#### -3 dB, held phase from the clock's return, median / 95th percentile in ms (never held)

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

### 6.2 Scratch runs

These ran the harness's own job on the first draws of its types (the same
carriers, locks and first-decision times as the campaign rows of 6.1) from
a scratch driver that also counted steady-state frames at or above 20
degrees. Variants that were not kept are named by their rule.

S1, uniform-cw3 at 1.25 Msym/s and -10 dB, 12 draws (170 steady-state
frames):

| Loop | Steady deg | Frames >= 20 deg | Held p95 ms |
|---|---|---|---|
| blocks-ahead | 7.06 | 2 | 120.8 |
| blocks-keep | 7.06 | 2 | 91.3 |
| blocks-keep, 2.8 with constant share 1/4 | 5.51 | 0 | 27.3 |
| blocks-keep, 2.8 with constant share 1/8 | 5.37 | 0 | 27.3 |
| keep-trim (shares 1 / (5 + j)) | 5.24 | 0 | 27.3 |
| blocks-keep, frequency-only with gain 1/8 | 7.52 | 1 | 174.7 |

S2 and S5, 24 draws per type, rates in turn (steady deg, frames at or above
20 degrees of the steady-state frames, held p95 in ms):

| Type | Es/N0 | blocks-ahead | blocks-keep | share 1/8 | keep-trim | frequency 1/8 | keep-frequency (S5) |
|---|---|---|---|---|---|---|---|
| uniform-cw3 | -10 | 7.15, 1/353, 68.1 | 7.15, 1/353, 66.2 | 5.57, 0, 27.3 | 5.50, 0, 27.3 | 7.51, 4, 133.0 | 7.16, 1, 66.2 |
| uniform-cw3 | -3 | 4.51, 0/353, 72.8 | 4.51, 0, 22.8 | 3.19, 0, 22.8 | 3.00, 0, 22.8 | 4.53, 0, 22.8 | 4.51, 0, 22.8 |
| uniform-cw1 | -10 | 6.39, 1/357, never | 6.39, 1, 22.9 | 5.71, 0, 22.9 | 5.66, 0, 22.9 | 7.89, 10, 102.3 | 6.38, 1, 22.9 |
| uniform-cw1 | -3 | 3.97, 0/357, 19.4 | 3.97, 0, 15.1 | 3.37, 0, 15.1 | 3.17, 0, 15.1 | 3.96, 0, 15.1 | 3.97, 0, 15.1 |
| codes-0to3 | -10 | 6.79, 0/322, 105.6 | 6.79, 0, 24.9 | 5.97, 0, 22.3 | 5.91, 0, 22.3 | 7.19, 2, 37.9 | 6.80, 0, 24.9 |
| codes-0to3 | -3 | 4.13, 0/322, 83.2 | 4.13, 0, 23.0 | 3.51, 0, 23.0 | 3.41, 0, 23.0 | 4.15, 0, 23.0 | 4.14, 0, 23.0 |

No carrier was lost and no slip counted in S1, S2 or S5. The
frequency-only correction at 1/8 raised the steady state and the
excursions, and at the justified gains (S5) it changed nothing beyond
chance, as section 2.8 expects.

S3, spreads of tracked code word 1 and 3 frames under `blocks-keep`, 8
draws per type and Es/N0 at 5 and 1.25 Msym/s:

| Type | Es/N0 | Steady-state frames | Header-end phase RMS deg | f error RMS units | Block estimate error RMS deg (99 %) |
|---|---|---|---|---|---|
| uniform-cw3 | -10 | 101 | 5.5 | 18.3 | 13.8 (41.9) |
| uniform-cw3 | -3 | 101 | 3.3 | 11.0 | 3.1 (7.9) |
| uniform-cw1 | -10 | 124 | 6.0 | 17.4 | 12.8 (35.0) |
| uniform-cw1 | -3 | 124 | 3.6 | 10.4 | 3.0 (7.3) |

S4, uniform-9216 at -10 dB, 36 draws, rates in turn: RMS payload error and
RMS f error after the header of the QPSK frames by frame since the
re-initialisation (7 is the last frame of the start), and steady state of
all frames from the eighth:

| Loop | Frame 7 | Frame 8 | Frame 9 | Frame 10 | Frame 11 | Steady deg |
|---|---|---|---|---|---|---|
| keep-trim, two settle headers (15, 2) | 33.8 deg, 314 | 10.3, 58 | 10.4, 51 | 8.5, 27 | 6.6, 15 | 7.38 |
| keep-trim-settle, one settle header | 33.8, 314 | 10.3, 58 | 8.3, 30 | 8.1, 24 | 6.7, 17 | 7.21 |
| second settle header (16, 1) | 33.8, 314 | 10.3, 58 | 11.3, 41 | 8.4, 31 | 6.8, 20 | 7.44 |

### 6.3 Loss count on one type

With 500 acquisitions of codes-0to3 (release 1.1 and `keep-trim-settle`,
run 18 `codes500`), the recommended loop lost 1 carrier at -10 dB (95 %
bound 0.95 %, target met) and none at -3 dB (0.60 %), with steady state
7.46 degrees against a bar of 9.32, and held within 9.9, 16.7 and 32.3 ms at
the 95th percentile at 5, 2.5 and 1.25 Msym/s. Its slips were 1.01 per
million symbols, 60 of the 82 on the lost carrier, which misses the slip
target. That carrier (seed 801,307, 2.5 Msym/s) drew a lock error of 32,196
units after a missed header, beyond the kept range, and rule 4 re-initialised
in full. The header left f 4,265 units off, the next frame (code word 3)
closed the start alone, and its squared-payload estimate, whose range is
+-4,096 units, aliased to -3,927 and set f 7,848 units off. Release 1.1 lost
the same carrier. A bound on the step of a block estimate (drop a step
beyond half the range, +-2,048 units for the squared payload and +-2,774 for
the pilot blocks, and let the headers carry the start) keeps it, as run 19
shows (2.3, 6.5).

### 6.4 Final handover file

The final handover file (57ecbf8 on main, 1,600 clock returns per rate)
has the same lock omega error lists and new first-decision times. With it
(run 18 `final150`, codes-0to3, uniform-cw1, uniform-cw3 and pilots, 150
each) `keep-trim-settle` held within 30.7, 30.0 and 26.4 ms at the 95th
percentile at 1.25 Msym/s and 17.6 ms or less at 2.5 and 5 Msym/s, and
the pilot medians were 14.5, 7.9 and 4.1 ms against 22.6, 14.0 and 6.7 of
release 1.1. Loss, steady state and slips were those of 6.1.

### 6.5 Review fixes (run 19)

Run 19 of the model's runs ran `keep-trim-settle` and `review-fixed` on the
same draws with the final handover file: 150 acquisitions of codes-0to3,
uniform-cw1, uniform-cw3, pilots and uniform-9216 and 48 of the other eight
types, at -10 and -3 dB, rates in turn. `review-fixed-w8` (the fixes with
the pilot weights of 8) ran codes-0to3 and pilots at 150 and mixed and
the four first-* types at 48, losing no carrier, with the steady states and
slips of `keep-trim-settle`. Neither loop lost
a carrier of 1,134 per Es/N0, and their steady states differ by 0.08 degree
or less on every type. Seed 801,307, which `keep-trim-settle` and release
1.1 lose, is kept by `review-fixed` and by release 1.2.

The simulated pilot weights cost the pilot starts two more frames. The
table below gives the held phase from the clock's return at -10 dB, median
/ 95th percentile in ms (carriers never held).

| Stream type @ Msym/s | release 1.1 | keep-trim-settle | review-fixed | review-fixed-w8 |
|---|---|---|---|---|
| codes-0to3 @ 5 | 8.5 / 33.3 (0) | 4.5 / 9.6 (0) | 4.9 / 10.6 (0) | 4.6 / 10.6 (0) |
| codes-0to3 @ 2.5 | 14.8 / 74.7 (2) | 8.3 / 17.6 (0) | 9.6 / 19.2 (0) | 8.3 / 17.6 (0) |
| codes-0to3 @ 1.25 | 27.1 / never (3) | 17.1 / 30.7 (0) | 18.8 / 34.3 (0) | 17.8 / 32.2 (0) |
| pilots @ 5 | 6.7 / 41.5 (0) | 4.1 / 10.8 (0) | 7.0 / 13.5 (0) | 4.1 / 10.9 (0) |
| pilots @ 2.5 | 14.0 / 69.3 (1) | 7.9 / 19.7 (0) | 11.6 / 27.2 (0) | 7.9 / 22.8 (0) |
| pilots @ 1.25 | 22.6 / 112.5 (2) | 14.5 / 30.8 (0) | 25.9 / 72.2 (0) | 14.5 / 30.8 (0) |

With weights of 2 the pilot median misses release 1.1 at 1.25 Msym/s (25.9
against 22.6 ms) and at 5 Msym/s (7.0 against 6.7), and code words 0 to 3
hold by 34.3 ms at the 95th percentile at 1.25 Msym/s, still within 50 ms.
With weights of 8 every pilot median and every held line of code words 0
to 3 is met (uniform-cw1 and uniform-cw3 carry no pilot frame and are the
same in both). No carrier was lost with either weight in 300 acquisitions
of the two types per Es/N0, which bounds the loss at 1 % only, not the
1.6 % of closes beyond 1,024 units that the simulation predicts for weight
8; the step bound drops the part of that tail beyond 2,774 units.

Held phase of every type from run 19 follows. The held target of this
release covers code words 0 to 3 at -10 dB (codes-0to3, uniform-cw1,
uniform-cw3) and the pilot medians. Every other line is reported and is
not a target, and the requirement's reacquisition within 50 ms is met by
the decisions (Specification). At -10 dB these lines exceed 50 ms at the
95th percentile or have carriers never held with `review-fixed`:
first-17408 at 5 and 1.25 Msym/s (1 never held each), first-5120 at 1.25
(1 never held), first-6485 at 1.25 (129.3 ms), first-9216 at 2.5 and 1.25
(71.8 and 70.7 ms), mixed at 1.25 (58.8 ms), uniform-17408 at 1.25 (55.3
ms), uniform-5120 at 1.25 (76.9 ms), uniform-6485 at 2.5 and 1.25 (59.7
and 60.2 ms) and uniform-9216 at 5, 2.5 and 1.25 (41.9, 73.2 and 127.3 ms,
with 1, 1 and 2 never held). At -3 dB: first-17408, first-6485 and
first-9216 at 1.25 (72.1, 75.8 and 70.6 ms), uniform-17408 at 1.25 (54.5
ms), uniform-6485 at 1.25 (54.7 ms) and uniform-9216 at 1.25 (82.2 ms).

#### Held, -10 dB, median / 95th percentile in ms (never held)
| Stream type @ Msym/s | n | release 1.1 | keep-trim-settle | review-fixed |
|---|---|---|---|---|
| codes-0to3 @ 5 | 50 | 8.5 / 33.3 (0) | 4.5 / 9.6 (0) | 4.9 / 10.6 (0) |
| codes-0to3 @ 2.5 | 50 | 14.8 / 74.7 (2) | 8.3 / 17.6 (0) | 9.6 / 19.2 (0) |
| codes-0to3 @ 1.25 | 50 | 27.1 / never (3) | 17.1 / 30.7 (0) | 18.8 / 34.3 (0) |
| first-17408 @ 5 | 16 | - | 7.4 / never (1) | 8.4 / never (1) |
| first-17408 @ 2.5 | 16 | - | 12.1 / 80.9 (0) | 12.1 / 22.8 (0) |
| first-17408 @ 1.25 | 16 | - | 26.3 / never (1) | 26.3 / never (1) |
| first-5120 @ 5 | 16 | - | 5.3 / 22.6 (0) | 8.1 / 22.6 (0) |
| first-5120 @ 2.5 | 16 | - | 15.2 / 27.7 (0) | 14.4 / 27.7 (0) |
| first-5120 @ 1.25 | 16 | - | 19.3 / never (1) | 33.0 / never (1) |
| first-6485 @ 5 | 16 | - | 5.5 / 18.0 (0) | 5.6 / 21.1 (0) |
| first-6485 @ 2.5 | 16 | - | 11.4 / 43.7 (0) | 18.9 / 43.7 (0) |
| first-6485 @ 1.25 | 16 | - | 30.1 / 129.3 (0) | 34.4 / 129.3 (0) |
| first-9216 @ 5 | 16 | - | 8.2 / 36.9 (0) | 8.6 / 36.9 (0) |
| first-9216 @ 2.5 | 16 | - | 12.4 / 71.8 (0) | 17.3 / 71.8 (0) |
| first-9216 @ 1.25 | 16 | - | 24.8 / 49.6 (0) | 36.7 / 70.7 (0) |
| mixed @ 5 | 16 | - | 5.7 / 31.9 (0) | 7.8 / 31.9 (0) |
| mixed @ 2.5 | 16 | - | 9.6 / 40.0 (0) | 17.3 / 40.0 (0) |
| mixed @ 1.25 | 16 | - | 20.8 / 32.4 (0) | 35.3 / 58.8 (0) |
| pilots @ 5 | 50 | 6.7 / 41.5 (0) | 4.1 / 10.8 (0) | 7.0 / 13.5 (0) |
| pilots @ 2.5 | 50 | 14.0 / 69.3 (1) | 7.9 / 19.7 (0) | 11.6 / 27.2 (0) |
| pilots @ 1.25 | 50 | 22.6 / 112.5 (2) | 14.5 / 30.8 (0) | 25.9 / 72.2 (0) |
| uniform-17408 @ 5 | 16 | - | 6.5 / 7.7 (0) | 6.5 / 11.2 (0) |
| uniform-17408 @ 2.5 | 16 | - | 12.5 / 20.1 (0) | 12.5 / 20.7 (0) |
| uniform-17408 @ 1.25 | 16 | - | 23.2 / 55.3 (0) | 23.2 / 55.3 (0) |
| uniform-5120 @ 5 | 16 | - | 9.1 / 19.7 (0) | 9.6 / 19.7 (0) |
| uniform-5120 @ 2.5 | 16 | - | 13.9 / 27.1 (0) | 13.9 / 27.1 (0) |
| uniform-5120 @ 1.25 | 16 | - | 37.6 / 76.9 (0) | 37.6 / 76.9 (0) |
| uniform-6485 @ 5 | 16 | - | 13.1 / 23.3 (0) | 13.1 / 23.3 (0) |
| uniform-6485 @ 2.5 | 16 | - | 25.8 / 48.0 (0) | 25.8 / 59.7 (0) |
| uniform-6485 @ 1.25 | 16 | - | 49.1 / 60.2 (0) | 49.1 / 60.2 (0) |
| uniform-9216 @ 5 | 50 | - | 17.2 / 41.9 (1) | 17.2 / 41.9 (1) |
| uniform-9216 @ 2.5 | 50 | - | 32.0 / 73.2 (1) | 32.0 / 73.2 (1) |
| uniform-9216 @ 1.25 | 50 | - | 65.8 / 127.3 (2) | 65.8 / 127.3 (2) |
| uniform-cw1 @ 5 | 50 | 6.7 / never (7) | 6.3 / 9.0 (0) | 6.3 / 9.6 (0) |
| uniform-cw1 @ 2.5 | 50 | 11.4 / never (5) | 10.5 / 17.5 (0) | 10.6 / 20.4 (0) |
| uniform-cw1 @ 1.25 | 50 | 20.2 / never (6) | 21.8 / 30.0 (0) | 21.8 / 30.0 (0) |
| uniform-cw3 @ 5 | 50 | 17.4 / never (20) | 4.8 / 6.7 (0) | 4.9 / 7.2 (0) |
| uniform-cw3 @ 2.5 | 50 | 17.0 / never (14) | 8.6 / 11.3 (0) | 8.6 / 12.9 (0) |
| uniform-cw3 @ 1.25 | 50 | 57.0 / never (15) | 16.3 / 26.4 (0) | 17.0 / 26.4 (0) |
#### Held, -3 dB, median / 95th percentile in ms (never held)
| Stream type @ Msym/s | n | release 1.1 | keep-trim-settle | review-fixed |
|---|---|---|---|---|
| codes-0to3 @ 5 | 50 | 5.5 / 31.3 (0) | 4.0 / 7.7 (0) | 4.3 / 8.1 (0) |
| codes-0to3 @ 2.5 | 50 | 10.4 / 75.0 (1) | 6.2 / 12.0 (0) | 7.4 / 20.3 (0) |
| codes-0to3 @ 1.25 | 50 | 14.8 / 107.5 (0) | 11.2 / 20.2 (0) | 13.9 / 29.7 (0) |
| first-17408 @ 5 | 16 | - | 6.6 / 8.6 (0) | 6.6 / 8.6 (0) |
| first-17408 @ 2.5 | 16 | - | 12.5 / 14.3 (0) | 12.5 / 17.6 (0) |
| first-17408 @ 1.25 | 16 | - | 22.1 / 33.1 (0) | 22.1 / 72.1 (0) |
| first-5120 @ 5 | 16 | - | 4.8 / 13.9 (0) | 4.8 / 13.9 (0) |
| first-5120 @ 2.5 | 16 | - | 10.0 / 23.8 (0) | 11.2 / 23.8 (0) |
| first-5120 @ 1.25 | 16 | - | 19.4 / 48.4 (0) | 20.1 / 48.4 (0) |
| first-6485 @ 5 | 16 | - | 4.5 / 9.3 (0) | 4.8 / 12.6 (0) |
| first-6485 @ 2.5 | 16 | - | 8.1 / 26.3 (0) | 17.0 / 30.9 (0) |
| first-6485 @ 1.25 | 16 | - | 12.5 / 45.7 (0) | 15.4 / 75.8 (0) |
| first-9216 @ 5 | 16 | - | 5.3 / 12.2 (0) | 5.3 / 12.2 (0) |
| first-9216 @ 2.5 | 16 | - | 7.7 / 23.1 (0) | 7.9 / 33.0 (0) |
| first-9216 @ 1.25 | 16 | - | 17.1 / 38.2 (0) | 19.4 / 70.6 (0) |
| mixed @ 5 | 16 | - | 3.5 / 11.3 (0) | 5.1 / 11.3 (0) |
| mixed @ 2.5 | 16 | - | 7.1 / 13.5 (0) | 7.1 / 23.2 (0) |
| mixed @ 1.25 | 16 | - | 10.4 / 29.6 (0) | 17.9 / 47.5 (0) |
| pilots @ 5 | 50 | 3.5 / 37.9 (0) | 3.1 / 5.8 (0) | 3.2 / 5.8 (0) |
| pilots @ 2.5 | 50 | 5.9 / 41.2 (0) | 4.9 / 7.3 (0) | 5.0 / 8.3 (0) |
| pilots @ 1.25 | 50 | 12.1 / 63.8 (0) | 9.7 / 16.8 (0) | 10.4 / 22.1 (0) |
| uniform-17408 @ 5 | 16 | - | 6.5 / 7.7 (0) | 6.5 / 7.7 (0) |
| uniform-17408 @ 2.5 | 16 | - | 11.3 / 16.6 (0) | 11.3 / 16.6 (0) |
| uniform-17408 @ 1.25 | 16 | - | 22.4 / 54.5 (0) | 22.4 / 54.5 (0) |
| uniform-5120 @ 5 | 16 | - | 4.8 / 17.3 (0) | 4.8 / 17.3 (0) |
| uniform-5120 @ 2.5 | 16 | - | 7.1 / 33.7 (0) | 7.1 / 33.7 (0) |
| uniform-5120 @ 1.25 | 16 | - | 23.4 / 43.8 (0) | 23.4 / 43.8 (0) |
| uniform-6485 @ 5 | 16 | - | 9.6 / 20.7 (0) | 9.6 / 20.7 (0) |
| uniform-6485 @ 2.5 | 16 | - | 20.2 / 48.8 (0) | 20.2 / 48.8 (0) |
| uniform-6485 @ 1.25 | 16 | - | 31.2 / 54.7 (0) | 31.2 / 54.7 (0) |
| uniform-9216 @ 5 | 50 | - | 10.5 / 18.7 (0) | 10.5 / 18.7 (0) |
| uniform-9216 @ 2.5 | 50 | - | 19.5 / 42.2 (0) | 19.5 / 46.1 (0) |
| uniform-9216 @ 1.25 | 50 | - | 45.1 / 82.2 (0) | 45.1 / 82.2 (0) |
| uniform-cw1 @ 5 | 50 | 4.1 / 12.7 (0) | 3.4 / 6.9 (0) | 3.4 / 6.9 (0) |
| uniform-cw1 @ 2.5 | 50 | 8.3 / 14.6 (0) | 7.0 / 10.9 (0) | 7.0 / 10.9 (0) |
| uniform-cw1 @ 1.25 | 50 | 12.4 / 74.0 (1) | 12.0 / 21.1 (0) | 12.0 / 21.1 (0) |
| uniform-cw3 @ 5 | 50 | 6.6 / never (7) | 4.7 / 5.9 (0) | 4.7 / 5.9 (0) |
| uniform-cw3 @ 2.5 | 50 | 12.0 / never (4) | 8.5 / 13.5 (0) | 8.5 / 13.5 (0) |
| uniform-cw3 @ 1.25 | 50 | 21.8 / 135.6 (1) | 15.1 / 24.2 (0) | 15.1 / 24.2 (0) |

### 6.6 Not run

Loss at 500 acquisitions on any type but codes-0to3, and on codes-0to3 with `review-fixed-w8`; `review-fixed-w8` on
uniform-9216 and the 48-draw types without pilot frames (where it equals
`review-fixed`); release 1.1 and 1.2 on the final handover file for uniform-9216
and the 48-draw types (their columns come from the partial file); the whole
model with the search and header test; any AGC_TARGET but 4,096 in the loop
runs; a retune or replay switch inside an epoch; wrong MODCOD decisions
beyond those that the handover file draws; a Doppler rate or a frequency
step inside an epoch; the shares of 2.8 from the corrected derivation; the
false-clear rate of the quality test (estimated in 2.7, not counted).

## 7. Recommendation

`review-fixed-w8` should be the loop that the release 1.3 campaign runs and
the RTL implements: every fix of the review, with pilot weights of 8. On the
same draws as `keep-trim-settle` it lost no carrier, kept seed 801,307, met
every steady-state line and, on the types it ran, every held and pilot
median line. The pilot weight of 8 is above what the variance rule gives
(2), and it is chosen by the measured medians; if the campaign shows
losses from pilot closes, `review-fixed` is the fallback, at the cost of the
pilot medians at 1.25 and 5 Msym/s. Against the targets, from run 19:

| Target | Figure | Verdict |
|---|---|---|
| Lost, 95 % bound below 1 % | 0 lost in every type at both Es/N0 (bounds 1.98 % over 150, 6.05 % over 48); `review-fixed` on codes-0to3 over 500: 0 lost at both Es/N0 (0.60 %), slips 0.33 per million, held p95 36.3 ms at 1.25 Msym/s | met on codes-0to3 at 500 (`review-fixed`), missed by count elsewhere |
| Steady state within 10 % of release 1.1 kept | every type at both Es/N0 (`review-fixed`) | met |
| Slips at most 0.9 per million | all but first-9216 (1.21) and first-6485 (0.90, 8 in 8.86 million) at -10 dB with `review-fixed`; `review-fixed-w8` all but first-9216 (1.21) | missed on one line (w8), two (review-fixed) |
| Held p95 within 50 ms, code words 0 to 3 at -10 dB | `review-fixed-w8` codes-0to3 32.2 / 17.6 / 10.6 ms; uniform-cw1 30.0 / 20.4 / 9.6, uniform-cw3 26.4 / 12.9 / 7.2 at 1.25 / 2.5 / 5 Msym/s | met |
| Pilot median no later than release 1.1 | `review-fixed-w8` 14.5 / 7.9 / 4.1 ms against 22.6 / 14.0 / 6.7; `review-fixed` 25.9 / 11.6 / 7.0 | met with w8, missed at two rates without |

Open points, in order of weight:

* A carrier that closes with a wrong f is no longer trusted but is only
  re-initialised by its next rule 4 lock. Re-initialising after two failed
  quality tests in a row would end it sooner and was not modelled.
* The pilot weight (8 against the variance rule's 2).
* The loss bound needs 500 acquisitions per type.
* Slips of first-9216 and first-6485 at -10 dB.
* The squared-payload figures include no despreading gain (section 1).

## 8. Design review

The review of the first version of this note found fifteen faults. Run 19
of the model's runs lists each with its disposition. In short: findings 1,
3, 4, 5, 7, 8, 10 and 12 are fixed in the model and in these rules, 6 is
fixed in the figures and left as a choice of weight (section 7), and 2, 9,
11, 13, 14 and 15 are fixed in this text only. Finding 9 (retune and
replay) has no model event and needs an RTL unit case.

## Appendix A. First round's runs

The figures of the first round are kept as they were. Their loops are
those of 11b7829, and their driver and handover draws differ from the
harness as A.1 states.

### A.1 Runs

Every figure comes from a scratch driver (not in the repository) built on
`perf.loop_start`: its draw of carrier, timing, frequency and clock offset,
its locks from the truth with 1 % missed headers (the lock after a miss
unprotected, so rule 4 re-initialises), and its loss and steady-state
definitions (lost above 45 degrees RMS over the frames from the eighth after
a re-initialisation). Differences from the harness:

* 16 frames per acquisition instead of 24.
* Handover error uniform up to 1.5 times the old bound (3,576, 4,080 and
  5,087 units at 5, 2.5 and 1.25 Msym/s); the measured distribution had not
  landed.
* Stream type `codes-0to3`: every frame drawn uniformly from code words 0 to 3.
* Held: the first frame of the first acquisition from which every complete
  frame up to the next re-initialisation has payload error below 20 degrees
  RMS, timed at its symbol 1,024 from the first lock's symbol 0. An
  acquisition cut by a rule 4 re-initialisation before it holds is left out
  of the held figures (at most two per row). To compare with 50 ms from the
  clock's return, add about 14.85 ms at 1.25 Msym/s (first decision 15.67 ms
  after the return in the full-length reacquisition case, less one header of
  0.82 ms).
* Steady state compared on the carriers that release 1.1 kept in the same
  draws (the change in parentheses), because release 1.1 loses the hard ones.

All loops of a row ran on the same channel samples and locks. Seeds are
900,000 + 10,000 x type + 1,000 x rate + index (+500 at -3 dB). 2.5 Msym/s
was not run. `PILOT_SCALE` was 177,536 (truncated) in the runs of the first
three tables and in the -3 dB and first 1.25 Msym/s rows of A.3, and
177,537 afterwards.

Each cell gives: carriers lost, steady-state error on release 1.1's kept
carriers in degrees (and its change against release 1.1), tracking slips
per million symbols, and held median / 95th percentile in ms ("never" when
a carrier inside the percentile never held).

### A.2 Candidates at 1.25 Msym/s and -10 dB

The first round compared, on the same 48 draws per type: `pilots-close`
(the start closes after a pilot frame, option e), `pc-bpsk-all` (also gear 6
on every plain pi/2-BPSK payload), `pc-bpsk-close` (also closing after a
gear 6 frame), `settle` (option c alone), `squared` (option b alone) and
`pc-squared-settle` (b, c and e).

| Stream type | Msym/s | Es/N0 | n | release-1.1 | release-1.2 | pilots-close | pc-bpsk-all | pc-bpsk-close | settle | squared | pc-squared-settle |
|---|---|---|---|---|---|---|---|---|---|---|---|
| code-1 | 1.25 | -10 | 48 | 0, 7.07 (+0 %), 0.0, 13.1 / 25.4 | 0, 8.20 (+16 %), 0.0, 4.9 / 40.6 | 0, 8.20 (+16 %), 0.0, 4.9 / 40.6 | 0, 7.96 (+13 %), 0.0, 4.9 / 33.6 | 0, 7.78 (+10 %), 0.0, 0.8 / 13.1 | 0, 7.79 (+10 %), 0.0, 4.9 / 36.5 | 0, 7.07 (+0 %), 0.0, 9.0 / 31.1 | 0, 7.01 (-1 %), 0.0, 9.0 / 24.2 |
| code-3 | 1.25 | -10 | 48 | 17, 7.37 (+0 %), 44.1, 22.9 / never | 0, 8.15 (+11 %), 3.6, 8.2 / 67.2 | 0, 8.15 (+11 %), 3.6, 8.2 / 67.2 | 0, 8.10 (+10 %), 3.6, 8.2 / 57.2 | 2, 7.99 (+8 %), 45.0, 4.5 / 81.2 | 0, 8.19 (+11 %), 3.6, 8.2 / 67.2 | 0, 7.38 (+0 %), 0.0, 8.2 / 31.0 | 0, 7.38 (+0 %), 0.0, 8.2 / 37.7 |
| codes-0to3 | 1.25 | -10 | 48 | 2, 9.19 (+0 %), 11.4, 16.5 / 61.8 | 0, 8.34 (-9 %), 0.0, 15.6 / 60.4 | 0, 6.79 (-26 %), 0.0, 15.7 / 30.3 | 0, 7.24 (-21 %), 0.0, 8.2 / 27.4 | 0, 7.23 (-21 %), 0.0, 4.9 / 20.0 | 0, 7.74 (-16 %), 0.0, 15.6 / 47.5 | 0, 6.88 (-25 %), 0.0, 12.3 / 34.2 | 0, 6.74 (-27 %), 0.0, 8.3 / 16.6 |
| mixed | 1.25 | -10 | 48 | 0, 6.64 (+0 %), 1.8, 15.7 / 39.8 | 0, 10.17 (+53 %), 0.2, 37.7 / 66.5 | 0, 6.75 (+2 %), 0.0, 14.7 / 32.8 | 0, 6.87 (+3 %), 0.0, 12.4 / 32.8 | 0, 6.87 (+4 %), 0.0, 12.4 / 32.7 | 0, 8.91 (+34 %), 0.2, 35.8 / 64.6 | 0, 7.86 (+18 %), 1.1, 26.2 / 58.3 | 0, 6.77 (+2 %), 0.5, 8.3 / 25.3 |
| pilots | 1.25 | -10 | 48 | 1, 6.18 (+0 %), 17.9, 14.7 / 31.7 | 0, 8.10 (+31 %), 0.0, 29.1 / 65.9 | 1, 6.18 (+0 %), 17.9, 14.7 / 31.7 | 1, 6.18 (+0 %), 17.9, 14.7 / 31.7 | 1, 6.18 (+0 %), 17.9, 14.7 / 31.7 | 0, 7.17 (+16 %), 0.0, 29.1 / 59.2 | 0, 8.10 (+31 %), 0.0, 29.1 / 65.9 | 0, 6.16 (-0 %), 4.0, 9.1 / 15.9 |
| uniform-9216 | 1.25 | -10 | 48 | 11, 7.18 (+0 %), 31.9, 15.6 / never | 0, 9.44 (+31 %), 1.4, 59.8 / 74.5 | 0, 9.44 (+31 %), 1.4, 59.8 / 74.5 | 0, 9.48 (+32 %), 1.4, 59.8 / 72.0 | 1, 9.48 (+32 %), 11.8, 56.1 / 74.5 | 0, 7.71 (+7 %), 1.4, 59.8 / 59.8 | 0, 9.38 (+31 %), 0.5, 56.1 / 74.5 | 0, 7.53 (+5 %), 0.5, 56.1 / 59.8 |

The second round added the pilot-block estimate on the loop's output
(option a): `fd` is a and b (`blocks` in the model), `fd-settle` adds the
settle gears, and `fd-all` adds the far-header rule, the close at the frame
end and the scaled gate (`blocks-settle`).

| Stream type | Msym/s | Es/N0 | n | release-1.1 | release-1.2 | fd | fd-settle | fd-all |
|---|---|---|---|---|---|---|---|---|
| code-1 | 1.25 | -10 | 48 | 0, 7.07 (+0 %), 0.0, 13.1 / 25.4 | 0, 8.20 (+16 %), 0.0, 4.9 / 40.6 | 0, 7.01 (-1 %), 0.0, 9.0 / 24.2 | 0, 6.96 (-2 %), 0.0, 9.0 / 17.2 | 0, 6.96 (-2 %), 0.0, 9.0 / 17.2 |
| code-3 | 1.25 | -10 | 48 | 17, 7.37 (+0 %), 44.1, 22.9 / never | 0, 8.15 (+11 %), 3.6, 8.2 / 67.2 | 0, 7.38 (+0 %), 0.0, 8.2 / 31.0 | 0, 7.38 (+0 %), 0.0, 8.2 / 37.7 | 0, 7.38 (+0 %), 0.0, 8.2 / 37.7 |
| codes-0to3 | 1.25 | -10 | 48 | 2, 9.19 (+0 %), 11.4, 16.5 / 61.8 | 0, 8.34 (-9 %), 0.0, 15.6 / 60.4 | 0, 6.75 (-27 %), 0.0, 8.3 / 16.6 | 0, 6.74 (-27 %), 0.0, 8.3 / 20.3 | 0, 6.74 (-27 %), 0.0, 8.3 / 20.3 |
| mixed | 1.25 | -10 | 48 | 0, 6.64 (+0 %), 1.8, 15.7 / 39.8 | 0, 10.17 (+53 %), 0.2, 37.7 / 66.5 | 0, 6.77 (+2 %), 0.9, 14.7 / 41.7 | 0, 6.77 (+2 %), 0.9, 14.7 / 37.9 | 0, 6.77 (+2 %), 0.9, 14.7 / 37.9 |
| pilots | 1.25 | -10 | 48 | 1, 6.18 (+0 %), 17.9, 14.7 / 31.7 | 0, 8.10 (+31 %), 0.0, 29.1 / 65.9 | 0, 6.17 (-0 %), 0.4, 12.5 / 24.7 | 0, 6.17 (-0 %), 0.4, 12.5 / 24.7 | 0, 6.17 (-0 %), 0.4, 12.5 / 24.7 |
| uniform-9216 | 1.25 | -10 | 48 | 11, 7.18 (+0 %), 31.9, 15.6 / never | 0, 9.44 (+31 %), 1.4, 59.8 / 74.5 | 0, 9.38 (+31 %), 0.5, 56.1 / 74.5 | 0, 7.53 (+5 %), 0.5, 56.1 / 59.8 | 0, 7.53 (+5 %), 0.5, 56.1 / 59.8 |

Closing the start on a pilot frame is release 1.1's loop on pilot streams
and kept its loss (1 of 48 here, 5 of 500 in run 14), so option e alone
fails the loss target. Gear 6 on every pi/2-BPSK frame raised code word 1
and 3 steady state by 10 to 16 %, and closing after a gear 6 frame lost 2 of
48 carriers of code word 3, as review R39 found. The squared-payload
estimate alone fixed code words 1 and 3 but left pilot and QPSK types as in
release 1.2. The pilot-block estimate fixed the pilot streams. The settle
gears alone brought uniform 9,216-symbol QPSK from +31 % to +7 %.

### A.3 Pilot blocks read ahead

`blocks-ahead` differs from `blocks-settle` only on pilot frames in the
start. On the types with pilot frames (these runs derotated the blocks by the
lock's omega, an earlier form of 2.4; with handover errors within 5,087
units and the header's pull-in the two differ little, which A.7
checks with the measured handover):

| Stream type | Msym/s | Es/N0 | n | release-1.1 | release-1.2 | blocks-settle | blocks-ahead |
|---|---|---|---|---|---|---|---|
| codes-0to3 | 1.25 | -10 | 48 | 2, 9.19 (+0 %), 11.4, 16.5 / 61.8 | 0, 8.34 (-9 %), 0.0, 15.6 / 60.4 | 0, 6.74 (-27 %), 0.0, 8.3 / 20.3 | 0, 6.74 (-27 %), 0.0, 8.2 / 18.6 |
| first-17408 | 1.25 | -10 | 16 | 0, 6.63 (+0 %), 0.0, 29.6 / 38.7 | 0, 9.53 (+44 %), 0.0, 43.8 / 72.2 | 0, 6.72 (+1 %), 1.0, 14.7 / 23.1 | 0, 6.73 (+1 %), 0.0, 14.7 / 23.1 |
| first-9216 | 1.25 | -10 | 16 | 0, 9.98 (+0 %), 2.0, 14.5 / 69.9 | 0, 8.52 (-15 %), 0.5, 34.5 / 67.0 | 0, 6.58 (-34 %), 1.5, 21.3 / 40.0 | 0, 6.58 (-34 %), 0.5, 19.7 / 34.9 |
| mixed | 1.25 | -10 | 48 | 0, 6.64 (+0 %), 1.8, 15.7 / 39.8 | 0, 10.17 (+53 %), 0.2, 37.7 / 66.5 | 0, 6.77 (+2 %), 0.9, 14.7 / 37.9 | 0, 6.77 (+2 %), 0.7, 11.3 / 37.0 |
| pilots | 1.25 | -10 | 48 | 1, 6.18 (+0 %), 17.9, 14.7 / 31.7 | 0, 8.10 (+31 %), 0.0, 29.1 / 65.9 | 0, 6.17 (-0 %), 0.4, 12.5 / 24.7 | 0, 6.17 (-0 %), 0.0, 5.0 / 23.1 |
| uniform-6485 | 1.25 | -10 | 16 | 3, 6.99 (+0 %), 26.6, 11.2 / never | 0, 9.36 (+34 %), 0.0, 42.3 / 55.3 | 0, 7.70 (+10 %), 0.0, 42.3 / 42.3 | 0, 7.70 (+10 %), 0.0, 42.3 / 42.3 |
| codes-0to3 | 5 | -10 | 24 | 2, 6.67 (+0 %), 20.3, 3.9 / never | 0, 8.34 (+25 %), 0.0, 2.6 / 14.3 | 0, 6.65 (-0 %), 0.0, 2.1 / 5.7 | 0, 6.66 (-0 %), 0.0, 2.0 / 5.7 |
| first-9216 | 5 | -10 | 24 | 3, 10.96 (+0 %), 36.6, 3.9 / never | 0, 10.10 (-8 %), 0.0, 11.7 / 18.5 | 0, 6.59 (-40 %), 1.4, 5.2 / 10.0 | 0, 6.57 (-40 %), 0.7, 4.1 / 8.9 |
| mixed | 5 | -10 | 24 | 0, 7.24 (+0 %), 4.9, 4.7 / 9.6 | 0, 9.41 (+30 %), 0.0, 9.6 / 17.6 | 0, 7.30 (+1 %), 1.0, 2.6 / 9.5 | 0, 7.30 (+1 %), 0.0, 1.5 / 9.4 |
| pilots | 5 | -10 | 24 | 0, 6.54 (+0 %), 0.0, 2.0 / 6.8 | 0, 8.47 (+29 %), 0.0, 7.1 / 17.3 | 0, 6.53 (-0 %), 0.0, 2.1 / 7.9 | 0, 6.53 (-0 %), 0.0, 0.2 / 6.4 |
| uniform-9216 | 5 | -10 | 24 | 7, 7.60 (+0 %), 31.8, 3.9 / never | 0, 8.15 (+7 %), 2.5, 15.0 / 26.0 | 0, 8.54 (+12 %), 2.5, 13.1 / 26.0 | 0, 8.54 (+12 %), 2.5, 13.1 / 26.0 |
| codes-0to3 | 1.25 | -3 | 24 | 0, 4.30 (+0 %), 0.0, 0.8 / 16.5 | 0, 4.72 (+10 %), 0.0, 0.8 / 7.8 | 0, 4.28 (-0 %), 0.0, 8.3 / 16.4 | 0, 4.28 (-0 %), 0.0, 0.8 / 15.2 |
| mixed | 1.25 | -3 | 24 | 0, 4.02 (+0 %), 0.3, 10.2 / 32.0 | 0, 4.95 (+23 %), 0.0, 12.4 / 48.8 | 0, 3.89 (-3 %), 0.7, 11.8 / 34.1 | 0, 3.89 (-3 %), 0.7, 5.5 / 25.3 |
| pilots | 1.25 | -3 | 24 | 0, 3.79 (+0 %), 0.0, 0.8 / 15.5 | 0, 4.71 (+24 %), 0.0, 0.8 / 13.1 | 0, 3.77 (-0 %), 0.0, 7.2 / 20.7 | 0, 3.77 (-0 %), 0.0, 0.8 / 5.9 |

On streams without pilot frames the two gave identical symbols (uniform
9,216 at 5 Msym/s, 24 of 24, and uniform 6,485 at 1.25 Msym/s, 16 of 16),
so the rows of A.4 without pilot frames hold for both.

### A.4 Proposal beside releases 1.1 and 1.2

The `blocks-settle` column stands for the proposal on types without pilot
frames (code word 1, code word 3, uniform types); on the others A.3
gives `blocks-ahead`.

| Stream type | Msym/s | Es/N0 | n | release-1.1 | release-1.2 | blocks-settle |
|---|---|---|---|---|---|---|
| code-1 | 1.25 | -10 | 48 | 0, 7.07 (+0 %), 0.0, 13.1 / 25.4 | 0, 8.20 (+16 %), 0.0, 4.9 / 40.6 | 0, 6.96 (-2 %), 0.0, 9.0 / 17.2 |
| code-3 | 1.25 | -10 | 48 | 17, 7.37 (+0 %), 44.1, 22.9 / never | 0, 8.15 (+11 %), 3.6, 8.2 / 67.2 | 0, 7.38 (+0 %), 0.0, 8.2 / 37.7 |
| codes-0to3 | 1.25 | -10 | 48 | 2, 9.19 (+0 %), 11.4, 16.5 / 61.8 | 0, 8.34 (-9 %), 0.0, 15.6 / 60.4 | 0, 6.74 (-27 %), 0.0, 8.3 / 20.3 |
| first-17408 | 1.25 | -10 | 16 | 0, 6.63 (+0 %), 0.0, 29.6 / 38.7 | 0, 9.53 (+44 %), 0.0, 43.8 / 72.2 | 0, 6.72 (+1 %), 1.0, 14.7 / 23.1 |
| first-9216 | 1.25 | -10 | 16 | 0, 9.98 (+0 %), 2.0, 14.5 / 69.9 | 0, 8.52 (-15 %), 0.5, 34.5 / 67.0 | 0, 6.58 (-34 %), 1.5, 21.3 / 40.0 |
| mixed | 1.25 | -10 | 48 | 0, 6.64 (+0 %), 1.8, 15.7 / 39.8 | 0, 10.17 (+53 %), 0.2, 37.7 / 66.5 | 0, 6.77 (+2 %), 0.9, 14.7 / 37.9 |
| pilots | 1.25 | -10 | 48 | 1, 6.18 (+0 %), 17.9, 14.7 / 31.7 | 0, 8.10 (+31 %), 0.0, 29.1 / 65.9 | 0, 6.17 (-0 %), 0.4, 12.5 / 24.7 |
| uniform-17408 | 1.25 | -10 | 25 | 9, 8.24 (+0 %), 26.8, 28.7 / never | 0, 7.97 (-3 %), 0.0, 0.8 / 87.2 | 0, 7.98 (-3 %), 0.0, 14.7 / 14.7 |
| uniform-5120 | 1.25 | -10 | 16 | 0, 6.15 (+0 %), 0.0, 9.0 / 25.4 | 0, 7.73 (+26 %), 0.0, 21.3 / 37.7 | 0, 6.52 (+6 %), 0.0, 19.3 / 34.6 |
| uniform-6485 | 1.25 | -10 | 16 | 3, 6.99 (+0 %), 26.6, 11.2 / never | 0, 9.36 (+34 %), 0.0, 42.3 / 55.3 | 0, 7.70 (+10 %), 0.0, 42.3 / 42.3 |
| uniform-9216 | 1.25 | -10 | 48 | 11, 7.18 (+0 %), 31.9, 15.6 / never | 0, 9.44 (+31 %), 1.4, 59.8 / 74.5 | 0, 7.53 (+5 %), 0.5, 56.1 / 59.8 |
| code-3 | 5 | -10 | 24 | 5, 7.13 (+0 %), 24.1, 3.9 / never | 0, 7.79 (+9 %), 0.0, 2.0 / 16.8 | 0, 7.13 (+0 %), 0.0, 2.0 / 5.5 |
| codes-0to3 | 5 | -10 | 24 | 2, 6.67 (+0 %), 20.3, 3.9 / never | 0, 8.34 (+25 %), 0.0, 2.6 / 14.3 | 0, 6.65 (-0 %), 0.0, 2.1 / 5.7 |
| first-9216 | 5 | -10 | 24 | 3, 10.96 (+0 %), 36.6, 3.9 / never | 0, 10.10 (-8 %), 0.0, 11.7 / 18.5 | 0, 6.59 (-40 %), 1.4, 5.2 / 10.0 |
| mixed | 5 | -10 | 24 | 0, 7.24 (+0 %), 4.9, 4.7 / 9.6 | 0, 9.41 (+30 %), 0.0, 9.6 / 17.6 | 0, 7.30 (+1 %), 1.0, 2.6 / 9.5 |
| pilots | 5 | -10 | 24 | 0, 6.54 (+0 %), 0.0, 2.0 / 6.8 | 0, 8.47 (+29 %), 0.0, 7.1 / 17.3 | 0, 6.53 (-0 %), 0.0, 2.1 / 7.9 |
| uniform-17408 | 5 | -10 | 24 | 11, 8.91 (+0 %), 31.3, 26.3 / never | 0, 7.78 (-13 %), 0.2, 0.2 / 10.1 | 0, 7.71 (-14 %), 0.0, 3.7 / 3.7 |
| uniform-9216 | 5 | -10 | 24 | 7, 7.60 (+0 %), 31.8, 3.9 / never | 0, 8.15 (+7 %), 2.5, 15.0 / 26.0 | 0, 8.54 (+12 %), 2.5, 13.1 / 26.0 |
| code-1 | 1.25 | -3 | 24 | 0, 3.89 (+0 %), 0.0, 0.8 / 17.2 | 0, 4.53 (+17 %), 0.0, 0.8 / 0.8 | 0, 3.79 (-2 %), 0.0, 0.8 / 13.1 |
| code-3 | 1.25 | -3 | 24 | 3, 4.92 (+0 %), 13.6, 8.2 / never | 0, 5.46 (+11 %), 0.0, 0.8 / 0.8 | 0, 4.92 (-0 %), 0.0, 8.2 / 8.2 |
| codes-0to3 | 1.25 | -3 | 24 | 0, 4.30 (+0 %), 0.0, 0.8 / 16.5 | 0, 4.72 (+10 %), 0.0, 0.8 / 7.8 | 0, 4.28 (-0 %), 0.0, 8.3 / 16.4 |
| mixed | 1.25 | -3 | 24 | 0, 4.02 (+0 %), 0.3, 10.2 / 32.0 | 0, 4.95 (+23 %), 0.0, 12.4 / 48.8 | 0, 3.89 (-3 %), 0.7, 11.8 / 34.1 |
| pilots | 1.25 | -3 | 24 | 0, 3.79 (+0 %), 0.0, 0.8 / 15.5 | 0, 4.71 (+24 %), 0.0, 0.8 / 13.1 | 0, 3.77 (-0 %), 0.0, 7.2 / 20.7 |
| uniform-9216 | 1.25 | -3 | 24 | 1, 4.51 (+0 %), 4.6, 8.2 / 15.6 | 0, 5.15 (+14 %), 0.0, 30.3 / 59.8 | 0, 4.86 (+8 %), 0.0, 30.3 / 59.8 |

At 1.25 Msym/s and -10 dB the proposal lost no carrier in 377 acquisitions
(11 types) and held code words 0 to 3 by 18.6 ms at the 95th percentile
(`blocks-ahead`, about 33.5 ms from the clock's return). Steady state met the
10 % bar on every row but uniform 9,216-symbol QPSK at 5 Msym/s (+12 %, 17
carriers; release 1.2 +7 % on the same carriers) and reached it on uniform
6,485-symbol 8PSK at 1.25 Msym/s (+10 %, 13 carriers). Slips were within 0.9
per million symbols on every row except uniform 9,216 at 5 Msym/s (2.5, as
release 1.2) and, for `blocks-settle` only, first-9216 and first-17408. The
pilot types held at the median earlier than release 1.1 at every point run
(5.0 against 14.7 ms at 1.25 Msym/s and -10 dB, 0.2 against 2.0 at 5 Msym/s,
0.8 against 0.8 at -3 dB), where `blocks-settle` was later at -3 dB (7.2 ms)
because its estimate frame coasts through its pilots.

### A.5 Side-peak locks

Stress case: in every acquisition the lock of frame 1, 2 or 3 is replaced
by a protected lock 2 to 64 symbols off (seeded), as a side peak would give.

| Stream type | Msym/s | Es/N0 | n | release-1.1 | release-1.2 | blocks-settle | blocks-ahead |
|---|---|---|---|---|---|---|---|
| codes-0to3 | 1.25 | -10 | 48 | 1, 9.49 (+0 %), 13.5, 20.6 / 54.4 | 4, 33.20 (+250 %), 65.1, 47.0 / never | 1, 13.93 (+47 %), 18.7, 15.6 / 29.5 | 1, 13.86 (+46 %), 19.3, 12.3 / 29.3 |
| pilots | 1.25 | -10 | 48 | 0, 6.65 (+0 %), 8.9, 18.9 / 45.8 | 6, 38.79 (+483 %), 51.3, 58.2 / never | 0, 6.20 (-7 %), 16.3, 20.0 / 43.4 | 0, 6.20 (-7 %), 17.0, 12.9 / 37.9 |
| uniform-9216 | 1.25 | -10 | 48 | 10, 7.21 (+0 %), 30.6, 22.9 / never | 14, 51.39 (+612 %), 63.5, 67.2 / never | 0, 10.68 (+48 %), 3.3, 59.8 / 76.8 | 0, 10.68 (+48 %), 3.3, 59.8 / 76.8 |

Release 1.2 lost 4, 6 and 14 of 48 (review R44). The proposal lost 1 of 48
on code words 0 to 3 and none on the others, with steady state 46 to 48 %
above release 1.1 on the hit plain carriers and slips of 3 to 19 per million
symbols. The real rate is 6 protected side-peak locks in 10,080 frames at
-10 dB.

A scratch run with settle gears after pilot frames pushed a carrier's
frequency from -1,293 to -3,000 units in six frames (pilot stream, seed
932,036), so the settle gears run only after coasted frames.

### A.6 Gate against AGC_TARGET

|S| of three headers per seed over six seeds (18 headers) at 5 Msym/s through
the channelizer with the AGC at the target given, and the share of them that
open a start with the scaled gate and with release 1.2's fixed level:

| AGC_TARGET | Es/N0, dB | Mean of abs(S) | Scaled gate opens | Fixed gate opens |
|---|---|---|---|---|
| 1024 | -10.0 | 2240 | 1.00 | 1.00 |
| 1024 | -3.0 | 4382 | 1.00 | 1.00 |
| 1024 | 0.0 | 5423 | 0.94 | 1.00 |
| 1024 | 1.0 | 5741 | 0.72 | 1.00 |
| 1024 | 3.0 | 6319 | 0.39 | 1.00 |
| 1024 | 8.0 | 7281 | 0.00 | 1.00 |
| 1024 | 15.0 | 7784 | 0.00 | 1.00 |
| 4096 | -10.0 | 4477 | 1.00 | 1.00 |
| 4096 | -3.0 | 8767 | 1.00 | 1.00 |
| 4096 | 0.0 | 10848 | 0.94 | 0.94 |
| 4096 | 1.0 | 11499 | 0.72 | 0.72 |
| 4096 | 3.0 | 12657 | 0.33 | 0.33 |
| 4096 | 8.0 | 14586 | 0.00 | 0.00 |
| 4096 | 15.0 | 15591 | 0.00 | 0.00 |
| 16384 | -10.0 | 8953 | 1.00 | 0.94 |
| 16384 | -3.0 | 17529 | 1.00 | 0.06 |
| 16384 | 0.0 | 21705 | 0.94 | 0.00 |
| 16384 | 1.0 | 23003 | 0.72 | 0.00 |
| 16384 | 3.0 | 25319 | 0.33 | 0.00 |
| 16384 | 8.0 | 29184 | 0.00 | 0.00 |
| 16384 | 15.0 | 31189 | 0.00 | 0.00 |
| 65535 | -10.0 | 15543 | 1.00 | 0.22 |
| 65535 | -3.0 | 31289 | 1.00 | 0.00 |
| 65535 | 0.0 | 39388 | 1.00 | 0.00 |
| 65535 | 1.0 | 41989 | 1.00 | 0.00 |
| 65535 | 3.0 | 46793 | 0.72 | 0.00 |
| 65535 | 8.0 | 55494 | 0.06 | 0.00 |
| 65535 | 15.0 | 60683 | 0.00 | 0.00 |

The scaled gate opens on the same share of headers at 1,024, 4,096 and
16,384. At 65,535 the 9-bit rails clip, |S| is 13 % below the square-root
law at -10 dB and 3 % at +15 dB, and the start opens somewhat more often
between +1 and +8 dB. The fixed gate opens at every Es/N0 at 1,024 and
almost never at 16,384 and above.

### A.7 Campaign harness with the measured handover

After the merge of branch `loopeval` (harness) into `methods`, the harness
ran the proposal on the measured handover file (PARTIAL: 25 clock returns per
rate; lock omega error about 5,750 units RMS at -10 dB and 3,640 at -3 dB,
drawn per lock), measured false locks and first-decision times:

    cd model && python3 -m perf.loop_start --jobs 4 --runs 24 --rates 2 \
        --streams codes-0to3 pilots uniform-9216 uniform-cw3 mixed \
        --methods release mean-bpsk blocks-settle blocks-ahead --verdict blocks-ahead --out <build>/camp2

24 acquisitions per type at 1.25 Msym/s, both Es/N0, 24 frames (the loss
bound needs 500, so every loss verdict reads MISSED by count). Results of
`blocks-ahead`, beside release 1.1 (`release`) and release 1.2 (`mean-bpsk`):

| Type, -10 dB | Lost 1.1 / 1.2 / proposal | Steady, proposal against 1.1 kept (bar) | Slips/Msym proposal | Held from the clock, all frames, median / 95 % | Held, first acquisition, median / 95 % |
|---|---|---|---|---|---|
| codes-0to3 | 1 / 0 / 0 | 7.06 against 8.73 (9.60) | 0.50 | 19.9 / 105.6 | 18.1 / 33.5 |
| uniform-cw3 | 8 / 0 / 0 | 7.16 against 7.10 (7.81) | 0.00 | 16.6 / 150.0 | 16.6 / 91.3 |
| pilots | 0 / 0 / 0 | 6.26 against 6.27 (6.90) | 0.00 | 12.1 / 61.4 | 11.4 / 38.7 |
| mixed | 0 / 0 / 0 | 6.59 against 6.52 (7.17) | 0.23 | 17.2 / 137.4 | 15.2 / 38.8 |
| uniform-9216 | 8 / 0 / 0 | 7.96 against 7.16 (7.87), missed | 2.24, missed | 69.1 / never (2) | 65.4 / 122.7 |

At -3 dB no type lost a carrier with the proposal, every steady state met
its bar (uniform 9,216: 4.68 against 4.50, bar 4.95) and no slip was
counted. The pilot median met its target (12.1 ms against 18.7 ms of
release 1.1); release 1.2 held at 54.3 ms.

The held target (95 % within 50 ms of the clock's return, frame rule over
all frames) was missed on codes-0to3 (105.6 ms) and uniform-cw3 (150.0
ms). The runs file shows why: 20 of 24 code word 3 carriers held from frame
1, and the late 95 % points come from single later frames of 21 to 27
degrees RMS in steady state (for example seeds 822,004, 822,013 and
822,017) and from rule 4 re-initialisations after missed headers, which
restart the loop from the lock's omega. Performance, Table 17 already noted
the first effect for release 1.2. The first-acquisition figure of
codes-0to3 (33.5 ms) is within the bar, that of uniform-cw3 (91.3 ms) is
not.

### A.8 Not run

2.5 Msym/s; -3 dB at 5 Msym/s; uniform 5,120 and 6,485 and first-5120 and
first-6485 at 5 Msym/s; more than 48 draws in any row; protected false
locks other than side peaks; wrong MODCOD decisions; the whole model with
the search and header test; the measured handover distribution beyond the
24-draw harness run at 1.25 Msym/s of A.7; any AGC_TARGET but 4,096
in the loop runs.

