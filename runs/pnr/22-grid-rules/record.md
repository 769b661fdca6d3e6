# Grid tests and window rules a cycle ahead

Run 21 met clk_dp on every seed, but by 0.08 ns on the committed seed 2.
Its worst clk_dp paths were carrier 3's window control (reject_any to the
fill counters, 12.42 ns with 10.58 ns of routing, and key_position to
cancel_mask, 11.21 ns over 16 logic levels) and the symbol path's grid
(offset to loop_update, 12.26 and 12.23 ns over 21 and 23 logic levels).
This run places and routes the RTL of c2282d0 with `make pnr` (flow key
655026265e699012, synthesis key b7a50aa916fe1039, nextpnr-ecp5 0.11.1,
`--placer static --router router1`, the committed LPF and floorplan, seeds
2, 1, 3 and 4 side by side). `placement.png` is seed 2, and `excerpts.txt`
holds the flow's figures quoted here, the list of `flow/fanout.py` after
synthesis and the arrivals at the changed registers.

## Cause and fix

In the grid, the frame index (offset + 1) >> 1 came from an adder on the
offset, and its tests (frame length, pilot position, gear band, header and
the mean's symbols) were compared in the grid step itself, two carry chains
in a row before the update term. The frame index is now a register loaded
with the offset, and its tests are registered one cycle ahead of the grid
step. Their inputs change only in a grid step, never in two cycles in a
row, and at an applied lock, which comes in the cycle before a grid step
and loads the tests of frame index 0 (Microarchitecture, Symbol path). The
structural depth into loop_update of one carrier falls to 4 levels (LUT4,
PFUMX and each CCU2C counted once, in the out-of-context netlist).

In the window control, the rule step decided the open, the cancels and the
counter steps from the scan's results and loaded about 70 record flops per
buffer through that decision. The rules are now decided in the prepare
step into a registered plan with a one-hot open, and the rule step loads
the records from it. The scan's key offsets and overlap tests are formed in
the cycle that reads the records, so the compare cycle only combines them.
Simulation assertions compare the frame index, the registered tests and the
plan with their direct forms (Test Plan, Registered tests). The symbol path
and carrier search unit runs and the 35 top-level runs passed bit-exact on
the RTL, `make test` passed all 51 stages on it after the run, and each
assertion failed on a planted fault (Out-of-context timing of
the units, Keep list, grid tests and window rules).

Synthesis counts 36,378 LUT4 and 60,149 flops against 36,074 and 59,901 in
run 21. The clk_dp nets above 300 sinks are the same four.

## Result

The table below gives each seed's maximum frequency in MHz.

| Seed | Flow | Router1 | clk_dp (80 MHz) | clk_sdram (100) | clk_link (75) | adc_clk (40) | spi_sclk (25) | Run 21 clk_dp |
|---|---|---|---|---|---|---|---|---|
| 2 | 5,702 s | 4,491 s | 93.86 | 93.14, missed | 150.47 | 203.13 | 66.65 | 80.54 |
| 1 | 6,027 s | 4,616 s | 96.49 | 123.82 | 163.21 | 154.92 | 64.51 | 89.18 |
| 3 | 5,904 s | 4,175 s | 93.78 | 128.01 | 158.73 | 188.50 | 68.71 | 81.57 |
| 4 | 6,166 s | 4,443 s | 92.53 | 113.80 | 140.90 | 161.08 | 60.73 | 81.74 |

clk_dp has 1.85 ns of slack on the committed seed (0.08 ns in run 21) and
at least 1.69 ns on every seed. No seed has a hold violation, and every
crossing is within its budget. Seeds 1, 3 and 4 pass. Seed 2 misses
clk_sdram, so the flow reported "seeds passing: 1 3 4 of 2 1 3 4" and the
release's condition on the committed seed is not met by this netlist.

The latest arrivals at the changed registers over the four seeds, setup
not included, are listed below against the worst path delays of run 21.

| Registers | Run 21 | This run |
|---|---|---|
| symbol path loop_update | 12.26 ns (seed 3) | 5.61 to 5.91 ns |
| other loop registers loaded by the grid | | 6.47 to 6.75 ns |
| registered tests of the frame index | | 5.15 to 6.22 ns |
| window control fill counters | 12.42 ns (seed 2) | 6.45 to 7.04 ns |
| window control cancel_mask | 11.21 ns (seed 1) | 6.74 to 7.19 ns |
| window control rule plan | | 10.36 to 10.57 ns |

The worst clk_dp paths are now:

    seed 2  10.65 ns (routing 9.18,  6 logic)  spi request_address -> regs read_data
    seed 1  10.36 ns (routing 7.12, 42 logic)  carrier 3 key_metric -> window control rules_plan
    seed 3  10.66 ns (routing 8.51, 10 logic)  header test found_window -> plan_port_window
    seed 4  10.81 ns (routing 8.65, 10 logic)  header test found_window -> plan_port_window

The rule plan's path is the 36-bit compare of the weakest metric with the
key, whose carry cells nextpnr counts as 36 of the 42 levels. The register
read from the SPI address and the header test's window plan were below
10.9 ns in run 21 and are now the latest on three seeds.

## Miss on seed 2

The missed path is inside the SDRAM replay, whose RTL this change does not
touch: the notice crossing's acknowledge_sync to the scheduler's
samples_left, 10.74 ns with 8.42 ns of routing (7.62 ns on the same seed in
run 21). Its first hop takes 3.26 ns, because the placer put
acknowledge_sync at X97/Y47 while its source acknowledge_meta and both of
its loads sit at X122/Y6, beside the SDRAM pins. On seed 3 the same chain
has acknowledge_meta alone at X96/Y24 and meets clk_sdram. The flops of the
synchronizer carry no placement constraint, so any change of the netlist
can move them, and no change of the files of this run can be argued to
keep them together. A fix belongs to the SDRAM replay or to the
constraints (a region for the synchronizer or a relative placement of its
three flops), and neither was made here.

## Not checked

The run shared the machine with other work (load average 17 to 29), and
router1 took 4,175 to 4,616 s against 2,273 to 2,722 s in run 21. No second
run was made after the miss. The logic levels of paths other than the
critical path of each clock were not reported by nextpnr; the depth into
loop_update is a structural count on the out-of-context netlist, and the
arrivals above come from `flow/arrivals.py` on each seed's report. The
bitstream of seed 2 was packed and not loaded on a board.
