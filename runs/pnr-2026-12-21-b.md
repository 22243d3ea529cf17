# Solver clock: registered hard blocks and a hard-block floorplan, 2026-12-21

nextpnr-ecp5 0.11 on LFE5U-85F, CABGA554, speed 8, static placer for wire length (`--no-tmdriv`),
router1, one core per seed. The runs of 189073a had missed 90 MHz on solve_clk at 74.1 and
75.7 MHz, with the worst paths in hard blocks used without their registers, and had routed in 44
and 62 minutes on two seeds of two, after several stalled seeds of earlier commits.

## Cause and fix

Two causes were worked on together, because nextpnr reports only the worst path of a clock and
one fix at a time does not converge.

* Every block RAM read of the engine, leaf, weight product and covariance stage used the DP16KD
  without its output register (4.26 ns clock to output), and no multiplier had its input or output
  registers, since synth_ecp5 infers neither. They are now instantiated through rtl/prims (ram_sdp,
  mult18). The netlist of 24df7f5 has all 112 MULT18X18D with REG_INPUTA/B and REG_OUTPUT on
  CLK0, and the only DP16KD reads left without output register are the link FIFOs (checked by a
  scan of the synthesized netlist).
* The static placer snaps the block RAMs and multipliers to their rows only after its analytic
  step, which added 270,084 to the placed wire on seed 3 and spread a lane's 7 block RAMs and 4
  multipliers over up to 40 columns and three rows. syn/floorplan.py now fixes every chain block
  RAM and multiplier to a site before placement (the lanes in a 3 x 3 grid per chain at the centre
  of the die, the other units' blocks at the outer strips, the link FIFOs boxed to the bottom rows
  of their own half, the capture crossings on the last free sites).

## Out of context, 120 MHz aim

`make ooc UNIT=<module> OOC_SEEDS="1 2"` (tools/ooc.sh), static placer, ports unplaced.

| Unit | Before (0cce5f1), seeds 1 / 2 | After, seeds 1 / 2 | Worst path after |
|---|---|---|---|
| engine | 127.2 / 138.7 | 150.1 / 153.9 | lane block magnitude to leading-one count, 6.66 ns |
| engine_lane | 155.6 / 149.5 | 172.7 / 176.2 | barrel shifter, 5.79 ns |
| leaf | 130.7 / 130.5 | 143.7 / 141.7 | combine shift, 6.96 ns |
| wprod | 134.8 / 129.2 | 130.6 / 133.3 | frame CRC, 7.4 to 7.7 ns (unchanged) |
| cov_stage | 138.7 / 166.4 | 155.8 / 164.9 | 6.42 ns |
| solver_chain | 122.9 (seed 1) | 121.0 / 94.4 | seed 2: weight product frame_mode loop, 10.59 ns |

The whole chain out of context has no floorplan and unplaced ports, so seed 2's figure is the
placer's spread of one chain over the die rather than a path of the unit. Every unit alone is at
least 130 MHz.

## Whole image

| Run | Netlist | Floorplan | Seeds routed | Router1 time | solve_clk MHz | Other clocks |
|---|---|---|---|---|---|---|
| last runs of 189073a | 189073a | chain halves | 3, 7 of 3, 7 | 2,639 s, 3,710 s | 74.1, 75.7 | met |
| working tree before the capture | registered blocks, no capture | chain halves | 3, 7 of 3, 7 | 6,564 s, 5,549 s | 81.2, 78.0 | met |
| floorplan study | 189073a (0cce5f1) | hard blocks fixed (committed form) | 3, 7, 1, 2, 4 of 5 | 785 to 1,704 s | 88.7, 85.4, 86.7, 81.7, 79.7 | rx_a 116.9 on seed 4, others met |
| closing runs, no allow-fail option | 24df7f5 (all of the above, capture controller) | committed | 1 and 3 of 1 to 4 (2 and 4 stalled) | 3,748 s, 4,656 s | 83.4, 80.0 | sdram_core_clk 63.0 missed; rx_a 181.4, rx_b 143.8, tx_a 136.6, tx_b 135.3, tx_b_seq 331.9, ctrl 102.0 met |

In the runs before the capture and in every routed seed of the floorplan study the worst solve_clk path was the
read of a receive FIFO block RAM (no output register) into the covariance stage's frame checks,
five to six LUT levels, 11.3 to 12.8 ns:

```
before the capture, seed 3: 12.32 ns, 15 steps, u_rx_b.u_fifo.u_fifo.memory.0.0 -> u_chain_b.u_cov.header_bad
  clk-to-q 4.26 DOB3, routing 2.37 to rxf_data LUT, 5 more LUT levels with 0.3 to 1.3 ns of wire each
```

24df7f5 puts that word through a register slice in the FIFO wrapper. The floorplan study's seed 4
missed rx_a_word_clk (116.9 MHz) on the link's relock pulse, which reached a register-bus counter
about 60 columns away through the counter's carry logic; 24df7f5 registers every counted event
before its counter.

Utilization of 24df7f5 after packing: 67,285 TRELLIS_COMB (80%), 57,689 TRELLIS_FF (69%), 621
TRELLIS_RAMW, 200 of 208 DP16KD, 112 of 156 MULT18X18D, 56 of the SIOLOGIC for the SDRAM
registers. The capture path alone is 3,785 LUT4, 283 CCU2C, 125 DPR16X4 and 2,774 flip-flops in
yosys's count.

## Closing runs of 24df7f5

`make -k -j4 pnr-seeds SEEDS='1 2 3 4' PNR_FLAGS=` from a copy of the commit, so nextpnr stops
with an error on a missed clock and writes the routed netlist but no report; the figures below
are from its log. The first attempt of the floorplan could not place the capture crossings' six
block RAMs (no free site above row 76 in either half), and a first placement that left them free
did not converge (block RAM overlap stuck at 16.7% after 4,486 iterations); the committed script
fixes them on the last free sites of row 82.

| Seed | Placed wire (HPWL) | Router1 | solve_clk | sdram_core_clk | Others |
|---|---|---|---|---|---|
| 1 | 578,902 | routed in 3,748 s | 83.37 MHz, missed | 63.04 MHz, missed | met |
| 2 | 564,992 | stalled: 116,205 arcs left after 3,825 s, 420 s per 1,000 arcs | - | - | - |
| 3 | 570,413 | routed in 4,656 s | 80.00 MHz, missed (chain B, the same run-enable path) | 64.09 MHz, missed (the same list path) | met: rx_a 171.6, rx_b 148.7, tx_a 147.3, tx_b 136.6, tx_b_seq 386.0, ctrl 100.6 |
| 4 | 581,871 | stalled from the start: 318,388 arcs left after 3,809 s | - | - | - |

Placement picture of seed 1: runs/pnr-2026-12-21-placement-seed1-24df7f5.png (chain A green,
chain B red, capture path yellow, register bus blue). The capture controller added 5,400 logic cells and took the fill from 74% to 80%; the same
floorplan had routed five seeds of five in 13 to 28 minutes on the netlist without it.

```
seed 1, solve_clk 11.99 ns, 1.65 ns logic, 10.34 ns routing:
  u_chain_a.u_wprod.count (cp_rd_addr) -> u_wprod.d_valid -> u_engine.pivot_ready (3 LUTs)
  -> u_engine.run_next -> 4.43 ns of wire from (29,80) to (30,26) -> u_engine.g_copy[3].run_lane_q
seed 1, sdram_core_clk 15.86 ns, 2.73 ns logic, 13.13 ns routing:
  u_capture.u_ctrl.count_limit -> carry chain in the chain's enable compare -> u_ctrl.gen_active
  -> head select (51,88) -> (79,91) -> list_tag -> (54,91) -> (70,91) -> u_ctrl.list_base clock enable
```

The solver path is the engine's run enable, which waits for the weight product to release the
inverse copy: six LUT levels across the weight product and the engine, then the fan-out to the
run copies of the banks and lanes. The run copies were registered for the fan-out, but their
input is still formed in the same cycle from the weight product's read counter. The SDRAM path
is the controller's open-record list, whose cells the placer spread over 30 columns of the
bottom rows, far from the SDRAM pins on top; out of context the controller reached only 100 MHz.


## Not run or open

* solve_clk misses 90 MHz on both routed seeds of 24df7f5 (83.37 and 80.00 MHz), and
  sdram_core_clk misses 100 MHz (63.04 and 64.09 MHz). The fixes in view are a registered release from the weight product
  into the engine's run enable, and a box for the capture controller beside the SDRAM pins with
  its open-record update pipelined. Neither was run.
* Routability: with the capture controller, router1 stalled on seeds 2 and 4 and took 62 minutes
  on seed 1 and 78 minutes on seed 3. Not tried: a box for the register bus and the capture controller, router2.
* No report.json, hold figure or routed crossing check exists for the closing runs, because
  nextpnr stops on a missed clock; the routed netlist of seed 1 is kept in the build folder.
* The edge-clock gearbox paths are not timed and no bitstream is written while clocks miss.

