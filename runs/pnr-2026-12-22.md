# Implementation of 6252feb: capture queue and control-reset sampling, 2026-12-22

nextpnr-ecp5 0.11 on LFE5U-85F, CABGA554, speed 8, the committed flow (`make -k -j4 pnr-seeds
SEEDS="1 2 3 4" PNR_FLAGS=`, static placer for wire length, router1, hard-block floorplan), no
allow-fail option, from a copy of the tree of 6252feb. Seeds 5 to 8 were added when seeds 1, 3
and 4 had stalled. The machine is a new one of the same kind, so every stage ran from an empty
build folder.

## What changed in the netlist

The capture controller's prefetch queue grew from four places to a head register and four places
with five credits, and the scheduler reads the head register without the queue's 4:1 read
multiplexer. The clock supervisor's activity synchronizer and the SPI pin synchronizer lost their
reset, with the registers of their last level. Nothing else in the RTL changed.

| Pack (`make pack`) | 24df7f5 | 6252feb |
|---|---|---|
| TRELLIS_COMB | 67,285 (80%) | 67,354 (81%) |
| TRELLIS_FF | 57,689 (69%) | 57,748 (69%) |
| DP16KD | 200 of 208 | 200 of 208 |
| MULT18X18D | 112 of 156 | 112 of 156 |

## Results

| Seed | Routed | Router1 time | solve_clk (90) | sdram_core_clk (100) | rx_a, rx_b, tx_a, tx_b (120) | tx_b_seq (90), ctrl (50) |
|---|---|---|---|---|---|---|
| 1 | stalled, 286,781 arcs left at 4,980 s, stopped | | | | | |
| 2 | stalled, 18,304 arcs left at 10,982 s | | | | | |
| 3 | stalled, 160,315 arcs left at 4,588 s, stopped | | | | | |
| 4 | stalled, 148,909 arcs left at 4,205 s, stopped | | | | | |
| 5 | yes | 4,465 s | 84.89 | 73.37 | 145.79, 132.26, 147.28, 146.74 | 312.89, 92.56 |
| 6 | yes | 4,834 s | 88.83 | 71.09 | 160.51, 128.95, 143.49, 138.99 | 367.38, 97.36 |
| 7 | yes | 3,800 s | 86.59 | 66.58 | 146.18, 127.65, 141.52, 144.65 | 394.32, 103.55 |
| 8 | stalled, 83,856 arcs left at 4,818 s | | | | | |

Before (24df7f5, runs/pnr-2026-12-21-b.md): seeds 1 and 3 of 1 to 4 routed, solve_clk 83.37 and
80.00 MHz, sdram_core_clk 63.04 and 64.09 MHz, every other clock met.

solve_clk and sdram_core_clk miss on every routed seed, and nextpnr stops with an error, so these
runs wrote no report (seed 7's checks below come from a rerun with the report allowed). The
committed seed and seeds 3 and 4 stalled, so the sign-off rule (every clock, hold too, on the
committed seed and one of three others) is not met.

## Worst paths

sdram_core_clk, every routed seed: the capture controller's open-record list, from the record
count limit through the armed and service decode to the clock enables of list_base, 13.6 to
15.0 ns with 11.1 to 12.5 ns of wire. The queue change took the queue head out of the scheduler's
paths, and the limit is now this list update alone.

```
seed 7: 15.02 ns, u_capture.u_ctrl.count_limit -> ... -> u_capture.u_ctrl.list_base[1] CE
  2.49 ns logic, 12.53 ns routing; hops (76,57) -> (56,87) -> (75,90) -> (59,92) -> (79,81)
```

solve_clk differs by seed, each path mostly wire:

| Seed | Path | Delay |
|---|---|---|
| 5 | weight product copy-read counter to the engine's run enable (g_copy[3].run_bank_q) | 11.78 ns, 10.12 of wire |
| 6 | solve_b reset to a weight-store block RAM address | 11.26 ns, 10.15 of wire |
| 7 | chain B latency measure: stamp memory read, 30-bit subtract, compare, latency_max enable | 11.55 ns, 8.57 of wire |

The run enable was the worst path of 24df7f5 as well. The latency measure and the reset fan-out
are register-to-register paths of the status and reset logic that a pipeline stage or a
replicated reset would take off the clock; neither was tried in this change.

## Routability

Three of eight seeds routed, against two of four for 24df7f5, and the router took 63 to 81
minutes where it finished. The fill is 81% of the logic cells. The stalled seeds stop moving in
router1 with tens of thousands to nearly 300,000 arcs left. The placement picture of seed 7 is
runs/pnr-2026-12-22-placement-seed7-6252feb.png (chain A red, chain B green, capture yellow along
the bottom rows and up into the centre, register bus blue at the centre).

## Sign-off checks on seed 7

nextpnr stops on a missed clock without writing its report, so seed 7 was run again with
`--timing-allow-fail` alone added (`make pnr crossings-routed SEED=7 PNR_FLAGS=--timing-allow-fail`).
The router took the same steps to the same result (493,574 iterations, every clock equal to the
closing run), which gave the report that the checks read.

```
| sdram_core_clk | 100.0 | 66.6 | -5.02 | no |
| solve_clk | 90.0 | 86.6 | -0.44 | no |
hold violations: 0
netlist build/pnr/seed7/routed.json: 126174 cells, 9 clocks, 3872 crossing paths
  sdram.read_data: syn/crossings.txt:128: entry sdram.read_data (* -> u_capture.u_io.input_q*) matches no crossing
```

* Hold: no violation on any clock.
* Routed crossings: every listed crossing that the routed netlist shows is synchronized and
  within its bound, but the check fails, because the 32 SDRAM read-data registers sit in the I/O
  cells (SIOLOGIC) after packing and the crossing check does not find them there (3,872 crossing
  paths against 3,904 in the synthesized netlist).
* ecppack packed the configuration of this run into a bitstream of 2.39 MB (not committed). It
  is the bitstream of an image that misses two clocks.

## Not run or not met

* The SDRAM and link I/O budgets are not checked against routed delays.
* Seeds 1, 3 and 4 were stopped after 70 to 83 minutes of router1 with no progress in their last
  batches; seeds 2 and 8 were still running when this record was written (seed 2 with 4,765 arcs
  left after 13,792 s).
