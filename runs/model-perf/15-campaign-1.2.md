# Acquisition campaign at release 1.2

Command, from `model/` of a clean clone of b075a4c, beside the release run
of that commit:

    python3 -m perf.campaign --jobs 3 --out <build>/acq

The run took 1,412 s wall (23.5 minutes) on 3 workers.
`15-campaign-1.2-summary.txt` is its summary with the verdict lines.

## Why it ran again

No arithmetic on the acquisition path changed since run 12:
`git diff 69b00d5 b075a4c -- model/acq/channelizer.py model/acq/search.py
model/acq/header.py model/acq/sof.py model/acq/params.py model/acq/tables.py
model/acq/system.py` shows only a new function in `system.py` for a carrier
enabled over a span of counts, which the campaign does not call, and the
header test's RTL changed only by kept copies of its control registers
(review R37). The signal generator changed: the
payload of pi/2-BPSK entries is now rotated from the frame's symbol 0, as
the frame layout requires, instead of from the stream's first symbol. That
changes the payload of every pi/2-BPSK frame after a frame of odd length,
and so the campaign's stimulus, and the run was repeated on it.

## Result

Every target is met, with figures within chance of run 12:

| Target | Run 12 | This run |
|---|---|---|
| Correct MODCOD at -10 dB | 10,074 of 10,080 (99.94 %, >= 99.88 %) | 10,073 of 10,080 (99.93 %, >= 99.87 %), 7 extra locks |
| False locks on noise | 0 in 32,744 windows | 0 in 32,744 windows |
| Payload locks at +20 dB | 0 in 5,155 windows | 0 in 5,177 windows |
| Reacquisition | 0 of 1,600 over 50 ms, slowest 17.1 ms | 0 of 1,600, slowest 17.1 ms |
| Cold start | 2,796 of 2,800 | 2,796 of 2,800 |

## Not checked

The extra locks were not classified this time; run 12 found its six to be
SOF side-lobe windows. The run shared the machine with the release run.
