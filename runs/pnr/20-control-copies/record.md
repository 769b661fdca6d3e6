# Kept copies of the large clk_dp control nets

Run 19 routed every seed, but each seed's worst clk_dp path ran from one
flop to far loads over more than 9.6 ns of routing, and the netlist had 41
clk_dp nets of more than 300 sink pins. This run gives those nets kept
copies in the RTL of 191c46c and places and routes the new netlist with
`make pnr PNR_SEEDS="2 1"` (flow key 8869354e65ba1601, synthesis key
0749ea39f211f5bc, nextpnr-ecp5 0.11.1, `--placer static --router router1`,
the committed LPF and floorplan). Seeds 3 and 4 were not run.
`placement.png` is seed 2, and `excerpts.txt` holds the flow's figures
quoted here and the lists of `flow/fanout.py` before and after.

## Cause

`flow/fanout.py` on the netlist of run 19 (synthesis key d03a3cec40cb40c4)
lists 41 clk_dp nets above 300 sink pins. Apart from rst_dp, every one is a
single register, or a LUT fed by one, whose loads are spread over a unit or
over the die: the register file's carrier select (request_address bits 4
and 6, 740 and 609 LUT pins), the header test's ingest carrier
(ingest_window bits 3 and 4, 562 and 373), each lane's dump (403 CE pins),
the lanes' accumulator enables and resets formed from the dump and stage 9
valid (384 pins each), each lane's total_valid (344 CE pins) and the
collector's lane index (304). Two of run 19's worst paths start at such
registers: the register read from request_address (seed 2, 11.77 ns) and
the clock monitor's hold, which reaches the SDRAM presenter's copy register
through its stop logic (seed 1, 12.19 ns, with 107 presenter pins above
10.5 ns).

## Fix

Each of these registers has kept copies that split its loads, loaded from
the same next value as the register, so each copy equals its source in
every cycle in which it is read and no output changes (Test Plan, Copies of
control nets). The SPI block gives the next request address and the clock
monitor the next hold for that purpose. The copies are listed in the
Makefile's keep list, because synthesis would merge them. Synthesis then
counts 35,133 LUT4 and 59,277 flops against 34,996 and 59,173.

The table below gives each group of nets above 300 sinks before, and the
largest net that replaces it after.

| Nets before | Driver | Sink pins before | After |
|---|---|---|---|
| rst_dp | reset synchronizer | 1,162 (LSR 1,042) | 1,164, unchanged |
| request_address[4], [6] | SPI request register | 740, 609 (LUT) | 46 and 9, and four copies of the carrier select with 93 to 194 |
| header_test.ingest_window[3], [4] | ingest register | 562, 373 (LUT) | four ingest carrier copies with 85 to 192 |
| dump of each lane, 8 | lane register | 406 to 407 (CE 403) | 22, and four copies per lane with 97 |
| accumulator CE and LSR of each lane, 16 | LUT of rst_lane, stage 9 valid and dump | 384 | eight per lane with 96 |
| header_test.commit | LUT | 399 (CE 381) | 395, unchanged |
| total_valid of each lane, 8 | lane register | 345 (CE 344) | 173 and 172, one per half of the ring |
| header_test launch LUT net | LUT | 307 (CE 306) | 307, unchanged |
| register file host_go LUT net | LUT | 305 (LSR 279) | 306, unchanged |
| header_test.collect_lane[1] | collector register | 304 (LUT) | 89, and the metric lane copy with 217 |

Four nets stay above 300. rst_dp is the domain's own synchronizer in the
I/O ring. A registered copy would reset the register file, the link, the
ADC input, the clock monitor and the SDRAM replay one cycle later than
today, against the SPI block and the pins, which changes behaviour at the
ports, so it was not made. The other three are driven by LUTs, so there is
no register to copy, and a copy would need their next value one cycle
ahead.

The paths of run 19's seeds 3 and 4 were not changed. The release copy of
carrier 3's window control reaches its own returned_valid through the
decision's release check (21 to 34 sinks per bit), and reject_any reaches
the fill counters through the rules logic (6 sinks), so neither is a large
net and a copy does not shorten them.

## Result

| Seed | Flow | Router1 | Final wirelength | clk_dp (80 MHz) | clk_sdram (100) | clk_link (75) | adc_clk (40) | spi_sclk (25) | Run 19 clk_dp |
|---|---|---|---|---|---|---|---|---|---|
| 2 | 4,279 s | 3,590 s | 606,754 | 81.71 | 132.03 | 153.05 | 158.55 | 76.82 | 85.00 |
| 1 | 4,051 s | 3,349 s | 616,537 | 89.55 | 126.42 | 162.47 | 194.86 | 70.37 | 82.01 |

Both seeds routed with no hold violation and every crossing within its
budget (largest clk_dp to clk_sdram, 6.70 ns of 10.00 ns, on seed 2), and
the flow reported "seeds passing: 2 1 of 2 1" and packed the bitstream of
seed 2. No presenter pin and at most 9 register file pins are above 10.5 ns
on either seed. The worst clk_dp paths are now the two paths that were
left:

    seed 2  12.24 ns (routing 10.40)  carrier 3 reject_any -> carrier 3 fill counter enables
    seed 1  11.17 ns (routing  9.51)  carrier 3 release_copy_valid -> carrier 3 returned_valid

On seed 2, 233 pins of carrier 3's window control are above 10.5 ns and 43
above 11.5 ns, almost all of them the fill counters' enables and data, and
carrier 1's returned_valid arrives at 12.09 ns. So the register read and
the clock fault no longer set clk_dp, and carrier 3's window control and the
release check of the decision return now do, with 0.26 ns of slack at worst
against 0.31 ns in run 19.

## Not checked

Seeds 3 and 4 were not placed and routed, because this trial had three
cores, so the four-seed report that a release needs was not made for this
netlist. The run shared the machine with other work (load average 16 to
21), and router1 took 3,349 and 3,590 s against 2,113 and 2,053 s in run
19. The final wirelength is about 3 % above run 19's 587,733 on seed 2.
Whether the copies or the load made routing slower was not separated, and
no router debug counts were made. The bitstream was not loaded on a board.
