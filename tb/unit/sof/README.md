# Carrier Search Unit Testbench

## 1. Design

The testbench drives one `acq_carrier_search` with the channel stream of a
search case and compares the unit's behaviour with the model's vectors. Every
window-complete event is checked field by field against `events.txt`, every
release against `releases.txt` (tag of the releasing sample and buffer, and
the late flag at the release's verdict), and the five counters against `counters.txt` at the end. Each complete
window is then read back through the lane read port and compared, sample by
sample, with the channel stream, the odd samples directly from their bank.

The decision return is driven from `results.txt` in completion order, a fixed
or random delay after each event. A withheld result (`-`) is never sent, so
that the window is released late.

Samples are sent at the rate's minimum spacing (8, 16 or 32 cycles), with or
without random extra gaps, and the results must not depend on the gaps.

A case with a `fault.txt` ends in a clock fault. Its channel stream holds
only the samples tagged below the fault count, and `fault_drain` is pulsed
one to four cycles after the wait that follows the last strobe, while that
sample is still in the pipeline. When the rules are applied, the filling
buffers, the complete buffers and the number of pending predictions must
match the model's. Results of the windows marked held are kept back until
their delay after the pulse (two cycles per ADC sample period). After the
pulse no window may complete, and only the complete windows are released,
each once, with a verdict that is not late, never before its result, and within
600 cycles of the pulse or 16 cycles of a later result. `buffers_free` must
stay low until the last of these releases and be high 8 cycles after it,
with no prediction and no buffer left. The counters must match the model's
at the fault. `epoch_restart` then starts a new epoch, and the whole case
runs again and ends in the fault again, with the counters going on.

Table 1 lists `fault.txt`, one item per line in this order.

| Line                              | Meaning                                           |
|-----------------------------------|---------------------------------------------------|
| `count F`                         | fault count (12 digits)                           |
| `pending N`                       | pending predictions discarded at the fault        |
| `discard B`                       | buffer B was filling and is dropped               |
| `freed B TAG 0`                   | complete window, result before the fault          |
| `held B TAG DELAY`                | complete window, result DELAY ADC sample periods after the fault |

TAG is the window's tag_last. Held windows are listed in the order of their
results.

## 2. Running

One command builds the testbench with Verilator and runs every
`tests/cases/search_*` case in the six ways of Table 2, then the planted
faults of Table 3. Build products and logs go to `$BUILD/sof/tb/`, with
`BUILD` taken from the environment and `build` by default.

```
tb/unit/sof/run.sh                 # every search case
tb/unit/sof/run.sh DIR ...         # the named case folders
```

Table 2 lists the runs made for each case.

| Result delay      | Sample spacing     | Reset in mid-traffic                              |
|-------------------|--------------------|---------------------------------------------------|
| 2,000 cycles      | minimum and gaps   | none                                              |
| random, 1 to 72,000 cycles | minimum and gaps | none                                    |
| 2,000 cycles      | minimum            | none                                              |
| 2,000 cycles      | minimum and gaps   | `rst`, then the whole case again                  |
| 2,000 cycles      | minimum and gaps   | `epoch_restart`, then the whole case again        |
| 2,000 cycles      | minimum            | `enable` low, then the whole case again           |

In the reset runs the case is stopped half way and the reset applied. After a
restart or a disable, every complete window that was not yet released must be
released once its result arrives, with a verdict that is not late, and no
filling window may complete. The reset is then applied again and the first sample of
the replay comes in the first cycle after it. The replay must match the
vectors again, its counters counted from the start of the replay.

Table 3 lists the planted faults. Each run must fail.

| Fault                                   | Check that catches it                 |
|-----------------------------------------|---------------------------------------|
| metric of the first event one higher    | event comparison                      |
| held lines dropped from `fault_fill`    | complete buffers at the fault drain   |
| samples seven cycles apart              | sample spacing assertion              |
| ring copies never start                 | window complete before its copy       |
| the window rules stop taking samples    | record queue overflow                 |
| no verdict follows a release            | verdict three cycles after a release  |
| every verdict late                      | verdict comparison                    |

## 3. Options

The testbench takes these plusargs.

| Plusarg          | Meaning                                                       |
|------------------|---------------------------------------------------------------|
| `+case=DIR`      | case folder                                                   |
| `+delay=N`       | result N cycles after its event, 0 for random                 |
| `+gaps=0\|1`     | minimum spacing only, or random extra gaps                    |
| `+seed=N`        | random seed                                                   |
| `+replay=MODE`   | `reset`, `restart` or `enable` in mid-traffic                 |
| `+replay_at=N`   | sample at which the reset is applied, half the case by default |
| `+inject=NAME`   | planted fault: `spacing`, `copy`, `stall`, `verdict` or `late` |

## 4. Assumptions

The window's first count is derived from its last, so the tags of the channel
stream must advance by the decimation. The testbench stops with an error on a
case that does not.
