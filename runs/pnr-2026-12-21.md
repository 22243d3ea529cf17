# Whole image routed, 2026-12-21

The image of commit 461a133 was placed and routed to completion on LFE5U-85F, CABGA554,
speed 8, seed 3 (and later seed 7). The static placer ran without timing weighting (`--no-tmdriv`), with the two
chain halves of syn/floorplan.py, and router1 routed every arc in 94 minutes. Three clocks miss
their targets: solve_clk (72.9 MHz against 90), rx_a_word_clk (109.7 against 120) and
rx_b_word_clk (111.4 against 120). The others are met, nextpnr reported no hold violation, and
every clock crossing is within its bound with routed delays.

The netlist was made by `make synth`. A second synthesis at commit 3a03db3, whose RTL and
synthesis script are those of 461a133, gave a byte-identical netlist. The options are those of
`make pnr SEED=3 PNR_FLAGS=--timing-allow-fail` at 3a03db3. The run itself was started by a
scratch script with the same nextpnr options and a diagnostic pre-route script in place of
tools/pnr_demand.py, which reads the placement and changes nothing.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/uws_top.json \
  --lpf syn/uws_top.lpf --seed 3 --placer static --router router1 --no-tmdriv \
  --pre-place syn/floorplan.py --timing-allow-fail --report ... --detailed-timing-report --write ...
Info: Routing complete.
Info: Router1 time 5653.94s
	Elapsed (wall clock) time (h:mm:ss or m:ss): 1:40:48
	Maximum resident set size (kbytes): 2574256
```

## Utilization

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 60,086 | 83,640 | 71.8% |
| TRELLIS_FF | 59,423 | 83,640 | 71.0% |
| TRELLIS_RAMW | 480 | 10,455 | 4.6% |
| DP16KD | 192 | 208 | 92.3% |
| MULT18X18D | 112 | 156 | 71.8% |
| EHXPLLL, ECLKSYNCB, CLKDIVF | 3, 6, 4 | 4, 10, 4 | |
| TRELLIS_IO | 76 | 365 | 20.8% |

## Clocks

Achieved frequency after routing (tools/pnr_report.py on the run's report), with the placer's
estimate before routing:

| Clock | Target MHz | Placer estimate | Routed | Slack ns | Met |
|---|---|---|---|---|---|
| solve_clk | 90 | 61.4 | 72.9 | -2.60 | no |
| rx_a_word_clk | 120 | 102.5 | 109.7 | -0.78 | no |
| rx_b_word_clk | 120 | 101.6 | 111.4 | -0.64 | no |
| tx_a_word_clk | 120 | 117.9 | 148.5 | 1.60 | yes |
| tx_b_word_clk | 120 | 110.5 | 149.8 | 1.66 | yes |
| tx_b_seq_clk | 90 | 501.3 | 387.7 | 8.53 | yes |
| sdram_core_clk | 100 | 176.7 | 253.4 | 6.05 | yes |
| ctrl_clk | 50 | 83.2 | 99.5 | 9.95 | yes |

The reference clocks (25 MHz into the PLLs) and the 240 MHz forwarded receive clocks (into
ECLKSYNCB and the IDDRX2F gearboxes) have no register path in the fabric, so nextpnr reports no
frequency for them and tools/pnr_report.py lists them as not met. The edge-clock paths into the
gearboxes are not timed by nextpnr at all; their budget is in the pin plan, not in this run.

## Worst paths

| Clock | Delay ns | Logic ns (cells) | Routing ns | From | To |
|---|---|---|---|---|---|
| solve_clk | 13.72 | 1.44 (8) | 11.59 | u_chain_a.u_engine.g_copy[4].run_bank_q | u_chain_a.u_engine.stage_bank |
| rx_a_word_clk | 9.11 | 1.08 (6) | 7.53 | rx_a_d[1] IDDRX2F | u_rx_a.u_link.u_align1.count |
| rx_b_word_clk | 8.97 | 1.26 (7) | 7.32 | u_rx_b.u_link.index | u_rx_b.u_fifo.u_fifo.w_discard |
| ctrl_clk | 10.05 | 0.90 (5) | 8.76 | u_ctrl.u_regs.picked_b[0] | u_ctrl.u_regs.rsp_data |
| tx_a_word_clk | 6.74 | 0.36 (2) | 5.98 | u_ctrl.u_tx_a_counts.phase | u_ctrl.u_snap_tx_a.shadow |
| tx_b_word_clk | 6.68 | 0.90 (5) | 5.38 | u_tx_b.u_fifo.u_fifo.r_peer_epoch | u_tx_b.u_fifo.u_fifo.r_gray |

```
Info:   clk-to-q  0.40  0.40 Source u_chain_a.u_engine.g_copy[4].run_bank_q_TRELLIS_FF_Q.Q
Info:    routing  1.38  1.77 Net u_chain_a.u_engine.run_bank[4] (22,28) -> (17,24)
Info:    routing  2.72  4.67 Net u_chain_a.u_engine.g_lane[4].u_bank.write_addr_LUT4_Z_3_C[3] (17,24) -> (28,50)
Info:    routing  0.71  10.01 Net u_chain_a.eng_ld_ready (42,56) -> (42,57)
Info:    routing  2.10  13.43 Net u_chain_a.u_engine.stage_bank_TRELLIS_FF_Q_LSR (40,51) -> (25,36)
Info: 2.12 ns logic, 11.59 ns routing
Info:   clk-to-q  0.50  0.50 Source rx_a_d[1]$tr_io$IOL.RXDATA0
Info:    routing  4.15  4.65 Net u_rx_a.pair1_bits[0] (0,38) -> (52,51)
```

## Crossings

tools/crossings.py on the routed netlist and report (the commands of `make crossings-routed`)
found all 1,582 crossing paths in the 99 groups of syn/crossings.txt, none with logic where
none is allowed, and every routed delay within its bound.

```
group                  kind       from             to                bits logic  worst ns  bound ns  pass
rx_a.write_pointer     gray       rx_a_word_clk    solve_clk           10     0      1.18      8.33  yes
snap_sdram.data        handshake  sdram_core_clk   ctrl_clk            64     0      1.87     10.00  yes
PASS
```

## Cause

Routing delay is 80 to 90% of every failing path. The solver clock's worst path is the load
handshake between the covariance stage and the engine: each bank's load-ready is the inverse of
its lane's write-back, the engine's load stage combines the nine of them with the one-hot bank of
the staged element, and the result returns through the register slice in solver_chain to the
stage's load enable. That is eight LUT levels and two wires across the chain half (the lane at
column 17, the engine's load stage at 28 to 42). The receive links are placed near the centre of
the die, 50 columns from their pins, because the two chain regions take both halves; the
IDDRX2F outputs feed the pair alignment logic directly, so 4.15 ns of the rx_a path is the wire
from the pin. The rx_b path is seven LUT levels from the frame index through the idle, room and
open terms to the FIFO's discard enable.

The load handshake is not the only wall. The report's per-connection delays show block RAM reads
in the lanes that are nearly as slow: a lane's X and P' operand memory is a DP16KD without its
output register, whose clock-to-output is 4.26 ns, and its outputs reach the operand registers
up to 9.38 ns later, 13.64 ns in all, with no logic on the way. The report lists the delay of
only some of the connections, so further paths of this kind may be slower still.

```
(9.378, 'u_chain_b.u_engine.g_lane[1].u_lane.xp_mem.0.0', 'DOB17', 'u_chain_b.u_engine.g_lane[1].u_lane.one_TRELLIS_FF_Q_51', 'M')
```

## Routability

Before this run, no placement of the image had been routed. router2 diverged, and router1 on the
timing-driven placement slowed to more than 100 s per 1,000 arcs with tens of thousands of arcs
left. The router2 congestion maps (`--router2-heatmap`) of the timing-driven placement of seed 3
show why: at iteration 8 the length-2 wires were 77 to 79% used across the whole device, with
overuse spread over the middle of both chain regions rather than at a few hot spots.

| Wire type | Used at iteration 8 | In device | Share |
|---|---|---|---|
| V02 | 152,146 | 192,000 | 79% |
| H02 | 147,066 | 191,008 | 77% |
| V06 | 65,249 | 96,000 | 68% |
| H06 | 65,062 | 95,504 | 68% |
| V01 | 35,453 | 47,500 | 75% |
| H01 | 39,266 | 68,604 | 57% |

The demand is set by the number of connections (about 299,500 arcs), not by a few long nets.
Placing for wire length alone cut the placer's wire length from 749,264 to 683,208 (9%), and
router2's overuse at iteration 6 from 33,449 to 26,423 wires. That was enough for router1. The
18 lanes carry 60% of the placed wire length (412,911 of 683,208 in half-perimeter terms, 15,700
to 32,300 a lane, about 11,000 connections each).

Routing attempts of the same netlist, all router1 unless noted, state when this record was
written:

| Placement | Seed | Placer estimate, solve_clk | Result |
|---|---|---|---|
| timing-driven | 3 | 72.6 | 23,590 arcs left after 9,262 s, at 202 s per 1,000 arcs, stopped |
| timing-driven | 3 | 72.6 | router2: overuse 32,565 at iteration 7, rising |
| timing-driven | 3 | 72.6 | router2 with `--router2-alt-weights`: overuse 26,211 at iteration 26, flat |
| wire length | 3 | 61.4 | routed in 5,654 s (this record) |
| wire length | 2 | | 295,894 arcs left after 548 s, at 169 s per 1,000 arcs, stopped |
| wire length | 4 | 60.1 | 50,871 arcs left after 4,899 s, stopped |
| wire length | 5 | 62.7 | 49,814 arcs left after 4,939 s, stopped |
| wire length | 6 | 63.3 | 48,233 arcs left after 4,268 s, stopped |
| wire length | 7 | 61.4 | routed in 5,862 s: solve_clk 62.0, rx_a 102.6, rx_b 107.7 MHz, the others met; worst solve_clk path the load handshake again |

So the image routes on two seeds of five, in about an hour and a half. It needs less wire before
routing is dependable. A lane's own wiring, and the demand map that tools/pnr_demand.py writes
for each run, are where the next cut is looked for.

## After the flip-flop cut of the register bus and the weight product (6f7f145)

The register bus now reads its counters in place from a shadow that each counting domain loads
on request, and the weight product forms its gated terms in logic. The image packs to 60,617
logic cells and 56,716 flip-flops (2,707 fewer). The same options on seed 3 placed it with 13%
less wire (596,190 against 683,208 in half-perimeter terms) and router1 finished in 4,964 s.
The netlist of the run was synthesized before the commit, and `make synth` at 6f7f145 gives a
byte-identical one.

| Clock | Target MHz | 461a133 routed | 6f7f145 placer estimate | 6f7f145 routed | Met |
|---|---|---|---|---|---|
| solve_clk | 90 | 72.9 | 71.2 | 79.1 | no |
| rx_a_word_clk | 120 | 109.7 | | 100.1 | no |
| rx_b_word_clk | 120 | 111.4 | | 100.3 | no |
| tx_a_word_clk | 120 | 148.5 | | 135.0 | yes |
| tx_b_word_clk | 120 | 149.8 | | 158.7 | yes |
| tx_b_seq_clk | 90 | 387.7 | | 417.9 | yes |
| sdram_core_clk | 100 | 253.4 | | 289.3 | yes |
| ctrl_clk | 50 | 99.5 | | 105.6 | yes |

nextpnr reported no hold violation, and the crossing check found the 1,560 crossing paths of the
103 groups of the new list within their bounds. The worst paths are the same kinds as before:
the load handshake for solve_clk (12.64 ns, eight LUT levels, 10.52 ns of routing), a receive
gearbox output at column 126 feeding the pair alignment of rx_b at column 80 (4.36 ns of wire),
and for rx_a the CRC term of the receive link, ten LUT levels. Placement picture:
runs/pnr-2026-12-21-placement-seed3-6f7f145.png.

Seeds 1, 2 and 4 of 6f7f145 (`make pnr-seeds`, same options) did not route. Seeds 1 and 2
slowed to more than 200 s per 1,000 arcs early (201,501 and 102,894 arcs left after 1,421 and
1,580 s) and seed 4 to 674 s per 1,000 arcs with 43,734 left after 5,517 s. All three were
stopped.

```
Info: Router1 time 4964.06s
Warning: Max frequency for clock      '$glbnet$solve_clk': 79.11 MHz (FAIL at 90.00 MHz)
  route 4.36 rx_b_d[0]$tr_io$IOL -> u_rx_b.u_link.u_align0.offset... [126, 38]->[80, 3]
```

## After the receive link pipeline (661a024)

The receive links now register the gearbox outputs in flip-flops that syn/floorplan.py boxes
beside the pins, and the pair alignment, framing and CRC have at most four LUT levels between
registers. `make pnr-seeds SEEDS='3 7' PNR_FLAGS=--timing-allow-fail` at 661a024 placed seed 3
with 594,798 of wire over 329,131 connections and router1 finished it in 2,444 s. Both receive
clocks are now met with margin, and every clock but solve_clk is met.

| Clock | Target MHz | 6f7f145 routed | 661a024 routed | Met |
|---|---|---|---|---|
| solve_clk | 90 | 79.1 | 65.9 | no |
| rx_a_word_clk | 120 | 100.1 | 183.0 | yes |
| rx_b_word_clk | 120 | 100.3 | 171.9 | yes |
| tx_a_word_clk | 120 | 135.0 | 154.9 | yes |
| tx_b_word_clk | 120 | 158.7 | 150.2 | yes |
| tx_b_seq_clk | 90 | 417.9 | 459.3 | yes |
| sdram_core_clk | 100 | 289.3 | 307.4 | yes |
| ctrl_clk | 50 | 105.6 | 101.5 | yes |

No hold violation was reported, and the 1,560 crossing paths are within their bounds. The solver
clock's worst path is still the load handshake, which 661a024 does not change, here 15.18 ns
with 13.35 ns of routing from a lane at column 112 to the engine's load stage at 85 and back to
the covariance slice at 100. The load stage of 189073a removes that path. Placement picture:
runs/pnr-2026-12-21-placement-seed3-661a024.png.

```
Info: Router1 time 2444.04s
Warning: Max frequency for clock      '$glbnet$solve_clk': 65.86 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock  '$glbnet$rx_b_word_clk': 171.94 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock  '$glbnet$rx_a_word_clk': 183.05 MHz (PASS at 120.00 MHz)
```

## After the engine load stage (189073a)

The engine now takes loads through a two-word stage with a registered ready. `make pnr-seeds
SEEDS='3 7' PNR_FLAGS=--timing-allow-fail` at 189073a routed seed 3 in 2,639 s (600,753 of wire
over 330,110 connections). solve_clk rose from 65.9 to 74.1 MHz and the load handshake is no
longer its worst path. Every other clock is met: rx_a 187.3, rx_b 152.0, tx_a 155.0, tx_b 150.0,
tx_b_seq 422.7, sdram 294.6 and ctrl 107.0 MHz. No hold violation was reported and the 1,560
crossing paths are within their bounds. Placement picture:
runs/pnr-2026-12-21-placement-seed3-189073a.png.

The new worst path runs through a weight-product multiplier that the placer put 50 rows away
from the registers around it. The multiplier has no input or output register, so both wires and
its 3.07 ns fall in one cycle.

```
Info: Router1 time 2638.92s
  clk-to-q  0.40 u_chain_a.u_wprod.odd_qq_TRELLIS_FF_Q_8.Q
  route     5.32 -> u_chain_a.u_wprod.pp_ir[0]_TRELLIS_FF_Q_DI_MULT18X18D_P9.B8 [52, 83]->[18, 34]
  logic     3.07 MULT18X18D B8 -> P9
  route     4.72 -> u_chain_a.u_wprod.pp_ir[0]_TRELLIS_FF_Q_1.M [18, 34]->[23, 78]
  total    13.50 ns, 3.07 logic, 10.04 routing
```

Seed 7 of 189073a routed in 3,710 s: solve_clk 75.7 MHz, every other clock met (rx_a 191.2,
rx_b 204.8, tx_a 143.8, tx_b 164.3, tx_b_seq 445.4, sdram 303.0, ctrl 99.6 MHz), no hold
violation, crossings within their bounds. Its solver-clock worst path is a block RAM read, as
expected behind the handshake: the leaf's store, a DP16KD without output register, to the
leaf's operand register, 13.20 ns with 0.54 ns of LUT logic and 8.56 ns of routing.

Placement pictures of the two seed-7 runs: runs/pnr-2026-12-21-placement-seed7-461a133.png and
runs/pnr-2026-12-21-placement-seed7-189073a.png.

```
total 13.20 logic 0.54 routing 8.56 u_chain_b.u_leaf.store.0.0 -> u_chain_b.u_leaf.m0_a_TRELLIS_FF_Q_6
```

## Unchecked

- `make pnr SEED=3 PNR_FLAGS=--timing-allow-fail` at 3a03db3 repeated the run of 461a133 from a
  clean clone: the router's last progress line and every frequency and worst path are the same.
  That make run then stopped in tools/pnr_report.py, which counted the reference and forwarded
  clocks as missing from the report; the tool now lists a clock that clocks no register of the
  fabric as not timed (79c8ad7).
- No bitstream was written (the image misses its clocks), and no timing of the edge-clock
  gearbox paths exists.

Placement picture, chain A green on the left, chain B red on the right, register bus yellow and
receive links blue and orange near the centre: runs/pnr-2026-12-21-placement-seed3.png.
