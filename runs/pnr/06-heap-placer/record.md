# Heap placer on the full image at 84.5 % COMB: placed, but unroutable in time

nextpnr-ecp5 0.11.1 `--placer heap --router router1 --seed 1` by hand on the
netlist of run 05 (commit 7b1372e, synthesis key 4486241b4925e94a), with the
committed LPF, on a quiet machine. Run 05 had stopped the heap placer in its
first iteration on a loaded machine; this run let it finish, to learn whether
the placer alone was the obstacle.

## Figures

| Step | Time | Result |
|---|---|---|
| Analytical placement, 17 iterations | 2,270 s | legal wirelength 976,303 at iteration 12, then flat |
| Simulated-annealing refinement | 1,252 s | wirelength 849,885 |
| Estimate after placement | | clk_dp 39.52 MHz, clk_link 47.33 MHz, clk_sdram 67.15 MHz |
| router1 | 2,032 s, then stopped | 188,632 of 338,312 arcs still to route |

    Info: HeAP Placer Time: 2270.06s
    Info: Max frequency for clock '$glbnet$clk_dp': 39.52 MHz (FAIL at 80.00 MHz)
    Info:     313000 |    63105     249126 |  303   695 |    188632|       9.99    2032.35|

The first iteration alone took 848 s, and later ones 33 to 116 s. The slack
histogram after placement had about 8,000 endpoints below zero, spread over
every unit rather than one long path: the cells of each unit were pulled
apart to find room.

## Cause and next step

The heap placer can place a device this full, but not closely enough for
80 MHz, and the router then spends its time on congestion. Neither placer is
the fix. The image is being made smaller, with most of its distributed RAM
moved to block RAM (run 07).

Not run: seeds 2 to 4 (seed 2 was stopped in its fifth iteration to free
the machine), hold and crossing figures, since no seed routed.
