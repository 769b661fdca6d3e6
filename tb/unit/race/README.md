# Release Race Unit Testbench

## 1. Design

The testbench joins one `acq_carrier_search` and the header test's
`acq_hdr_decision`, which are the two ends of the race between a decision
and its buffer's release. The decision unit's results go to the carrier
search, and the carrier search's release copy goes back to the decision
unit, as in the core. The testbench itself places each decision request, so
it sets the code word, the outcome and the cycle of every commit.

The channel stream is that of `tests/cases/search_merge`. Window 0 of buffer 0
locks on the model's code word 1 (5,120 symbols) and predicts window 1 in the
same buffer, and window 1 is the one raced. It takes code word 16 (9,396
symbols), so a prediction made with the span of the buffer's previous window
lands 8,552 samples early. Later windows are rejected 2,000 cycles after they
complete, so they neither predict nor come late.

A first pass withholds the decision of window 1, which finds the cycle R of
its release (`release_valid`) and the decision unit's latency from request
to commit. Each later pass runs the case again from reset, and the request
is placed so that the decision is due in cycle R + offset. The specification
(Buffer release and prediction) gives the outcome, listed in Table 1.

Table 1 lists the outcome required at each offset.

| Offset     | Outcome                                                                     |
|------------|-----------------------------------------------------------------------------|
| -3 to -1   | `result_valid` at R + offset, verdict in time at R + 3, LATE unchanged, one decision word, the next protected window completes at tag_last + 2 x 9,396 x D |
| 0, +1      | no `result_valid`, verdict late at R + 3, LATE and the late verdicts one higher, no decision word, no protected window |

A pass also fails when the release is not in cycle R, when the decision does
not end in cycle R + offset or when windows 0 and 1 differ from the model's
events. The late verdicts are counted at the carrier search's verdict port,
which is what feeds LATE_DECISIONS in the core.

The restart passes then run the case with the decision ending in cycle R - 1
and all four prediction slots of the window control written full in cycle R.
ENABLE is held low for one cycle, so that the restart is in cycle R + k. The
window control is in `STEP_RELEASE_WAIT` in cycle R, `STEP_RELEASE_READ` in
R + 1 and `STEP_RELEASE_APPLY`, which makes the prediction, in R + 2, and the
verdict strobe follows in R + 3. The specification makes no prediction for a
restart in cycles R to R + 2, so DROPS counts nothing there. A restart in
R + 3 comes after the prediction step, which counts the full queue as a drop,
as the model does.

Table 2 lists the outcome required for each restart.

| Restart    | Outcome                                                                     |
|------------|-----------------------------------------------------------------------------|
| R to R + 2 | verdict in time at R + 3, one decision word, LATE unchanged, DROPS unchanged, the slots full in the restart cycle and empty from the next, no protected window |
| R + 3      | as above, with DROPS one higher                                             |

A restart pass stops feeding samples 2,000 cycles after R.

## 2. Running

```
tb/unit/race/run.sh                 # search_merge
tb/unit/race/run.sh DIR             # another case with the same window layout
```

Build products and logs go to `$BUILD/race/tb/`, those of the `drops` fault to
`$BUILD/race/tb/fault_drops/`. The run takes under two minutes.

Table 3 lists the planted faults. Each run must fail. The first two leave
out the restart passes (`+restarts=` empty). The third is planted by
`run.sh` in a copy of the window control, which is built as a second
testbench, and runs the restart passes alone (`+offsets=` empty).

| Fault              | Plusarg          | Check that catches it                         |
|--------------------|------------------|-----------------------------------------------|
| decision unit blind to releases | `+inject=blind` | word sent while late, at offset 0   |
| every result code word 1 | `+inject=span` | next predicted window, at offset -3     |
| DROPS counts a full queue at a restart in the apply step (`drops`) | none, a copy of `acq_window_control.sv` without `&& !restart` in the count | DROPS 9 to 10 at the restart in R + 2 |

`+offsets=LIST` runs other offsets and `+restarts=LIST` other restart cycles
from R (0 to 3), each comma separated.
