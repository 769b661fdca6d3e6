# Full campaign after the payload-line tests and with pilots

`make model-perf` at commit d4c0fe3 (model clean), on a machine shared with
synthesis and testbench runs: the acquisition campaign on 8 workers in
2,252 s, then the symbol-loop campaign on 6 workers in 117 s. This is the
full run that run 08 left open, with the eighth-energy floor, the line test
and the pilot blocks in the generator. The acquisition summary is
`09-full-summary.txt`, written by `model/perf/campaign.py`.

## Figures

| Target | Run 05 (4f2156a) | Run 09 (d4c0fe3) |
|---|---|---|
| Correct MODCOD at -10 dB | 10,075 of 10,080 (99.95 %) | 10,075 of 10,080 (99.95 %, >= 99.90 %) |
| False locks in noise-only windows | 0 of 30,368 | 0 of 30,368 (upper bound 9.9e-5) |
| Cold-start first frames correct | 2,797 of 2,800 | 2,797 of 2,800 (99.89 %) |
| Reacquisition, worst carrier | 17.1 ms | 17.1 ms, none over 50 ms of 1,600 |
| False candidates per ms at 5 Msym/s | 0.30 | 0.275 |
| Payload locks at +20 dB | not run | 0 of 5,221 windows (upper bound 5.7e-4) |

Every target of the campaign is met. The -10 dB failures are the same kinds
as in run 05: one header with no window, two rejected and two extra locks on
side peaks.

Symbol loop (`perf.symbol_loop`, locks at the true header positions, one
carrier per stream):

| Es/N0 | Frames | First frame, RMS | Steady state, RMS |
|---|---|---|---|
| -10 dB | pilots | 42.5 deg | 6.5 deg |
| -10 dB | plain | 43.7 deg | 7.0 deg |
| +15 dB | pilots | 2.3 deg | 0.8 deg |
| +15 dB | plain | 9.3 deg | 1.4 deg |

Pull-in at -10 dB: 115 of 120 headers within 20 degrees by the header's end
(median symbol 192), residual frequency 802 omega units RMS. 9 slips in
4.73 million tracking symbols, all in one frame after a poor acquisition.

## Not run

The symbol loop was not run at +20 dB, the specification's highest operating
point; its gains scale with Es/N0 (Symbol output, Phase-tracking loop). The
campaign feeds the loop from the true header positions, not from the search.
