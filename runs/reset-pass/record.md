# clk_dp reset in a header-test pass

`make -k -j3 JOBS=3 test` at fd1fa26 on the 15-core machine shared with
other work (load average 10 to 20), with the run `reset-pass` (case
`top_link_load`, `+reset_domain=dp +reset_in_pass +seed=38`) and the stage
`tb-ring-fault`. The whole run took 1,154 s and closed with 50 passed, 0
failed.

## Result

    clk_dp reset through PLL A in a header-test pass
    header test reset with running 1 at symbol 452, 4 windows queued, 3 behind the pass, rings 0xff open
    12 decision words of the first run were queued or not yet made at the reset
    first symbol packet after the clk_dp reset at count 12000
    1177 passed, 0 failed

The trigger fired at symbol 448 of the first pass with two windows or more
queued behind it, and the header test's reset came about four cycles later. The
run took 31 s. The planted-fault stage:

    tb ring-fault build: 159 s
    tb ring-fault: caught, 1 checks failed (34 s)
    FAIL carrier 0 decision word 0
        got      d0010200000000002ee0ffa9b0f43600006f6fdf550043473b0006ee2400001f
        expected d0010200000000002ee0ffa9b0f4360000512d4aa30043473b0006ee240000a3

Only m_best (bytes 15 to 20) and the CRC differ.

## Cause and fix

The first version of the run used the case `top_coincide`, as reset-dp
does. Its reset landed at symbol 453 of a pass with 3 windows queued and 2
behind the pass, all eight rings open, and the run passed with 783 checks.
It passed just as well on the lane with the ring fault. After the restart
the first window of `top_coincide` is carrier 0's decoy at count 12,327,
which the model rejects, and the ring's leftover did not lift it to a lock,
so nothing of it reached the link. In `top_link_load` the first window
after the restart is carrier 0's header, which locks on code word 1 in bin
2, and code words 0 to 15 are tested by the first pass on the lanes that
the reset left holding part of a pass.

| Case | Checks, design | Checks failed, ring fault |
|---|---|---|
| top_coincide | 783 passed | 0, the fault passed |
| top_link_load | 1,177 passed | 1, carrier 0's first word |

## Bad inputs

| Bad input | Outcome |
|---|---|
| lane without the first-dump select and with the ring never cleared | 608 checks failed in reset-pass, 218 in a plain coincide run |
| trigger moved to a cycle with no pass running (copy of the testbench) | "clk_dp reset in a pass: reset seen 1, running 0, symbol 0, rings 0x00", 4 checks failed |
| `+reset_in_pass` on `top_smoke`, whose windows never queue two behind a pass | "header test at symbol 448 of its pass" failed, then the reset after the vector found the header test idle |

## Not run

The netlist smoke build was not run. The testbench was linted by Verilator
with `NETLIST_SIM` defined and no error, and `tb/netlist/wrapper.py` finds
the same 25 references in it as before. Coverage and the release checks
were not run.
