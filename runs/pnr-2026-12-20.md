# First place and route of the whole image, 2026-12-20

The image of commit 0e42221 was synthesized (`make synth`) and placed on LFE5U-85F, CABGA554,
speed 8, seed 1, with nextpnr-ecp5's static placer, with and without the floorplan script that
keeps chain A in the left half of the die and chain B in the right. Placement finished in about
20 minutes each. Routing did not converge: the design fills 99.2% of the logic cells, and every
router attempt was stopped with arcs still unrouted or overused. No clock is met or missed after
routing, because no routing finished. The runs used `--timing-allow-fail` so that a timing miss
would not stop them; the release runs will not.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/uws_top.json \
  --lpf syn/uws_top.lpf --placer static --seed 1 --pre-place syn/floorplan.py \
  --timing-allow-fail --report ... --write ...          # router1, then again with --router router2 --threads 4
nextpnr-ecp5 ... (same, without --pre-place)             # router1
nextpnr-ecp5 ... --pre-place syn/floorplan.py --no-route --write build/pnr-place/placed.json
python3 tools/placement_png.py build/pnr-place/placed.json runs/pnr-2026-12-20-placement.png
```

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 82,974 | 83,640 | 99.2% |
| TRELLIS_FF | 62,694 | 83,640 | 75% |
| TRELLIS_RAMW | 1,174 | 10,455 | 11% |
| DP16KD | 186 | 208 | 89% |
| MULT18X18D | 112 | 156 | 72% |
| EHXPLLL, ECLKSYNCB, CLKDIVF | 3, 6, 4 | 4, 10, 4 | |

The placer's timing estimate before routing, against each clock's target:

| Clock | Target MHz | With floorplan | Without floorplan |
|---|---|---|---|
| solve_clk | 90 | 72.1 | 64.5 |
| rx_a_word_clk | 120 | 112.4 | 108.3 |
| rx_b_word_clk | 120 | 118.3 | 76.5 |
| tx_a_word_clk | 120 | 161.4 | 130.1 |
| tx_b_word_clk | 120 | 120.4 | 154.3 |
| tx_b_seq_clk | 90 | 572.4 | 422.5 |
| sdram_core_clk | 100 | 157.7 | 232.8 |
| ctrl_clk | 50 | 86.7 | 104.7 |

Routing, all on the same placement for a given floorplan choice:

| Router | Floorplan | Stopped after | State when stopped |
|---|---|---|---|
| router1 | yes | 13 min | 297,244 of 371,063 arcs left, 84 s per 1,000 arcs and rising |
| router1 | no | 15 min | 264,200 arcs left, 101 s per 1,000 arcs and rising |
| router2, 4 threads | yes | 23 iterations, 37 min | overuse fell from 145,686 to 33,702 wires by iteration 7, then rose to 93,788 |

```
Info:     iter=7 wires=1711727 overused=33170 overuse=33702 archfail=NA
Info:     iter=23 wires=1859785 overused=90808 overuse=93788 archfail=NA
```

## Cause

The device is full. With 666 logic cells free, the placer has no room to spread the engines'
lanes and banks, and the routes between a lane and the banks it reads cross the whole half of the
die. The floorplan shortens wire (HPWL 664,293 against 743,497 after the first legalisation, and
a better solver-clock estimate), but it fills both halves so completely that the receive links and
the register bus are placed in the narrow column between the two regions instead of beside their
banks, as the picture shows (chain A red, chain B green, receive links blue and orange at the
centre, register bus yellow at the bottom).

## Fix

The logic must come down to a level a router can finish, about 80% of the device: the engines
from 28,812 to their budget of 22,000 logic cells each, in the lanes' combine (about 460 cells
a lane) and normalize and write-back paths (about 410). Then regions are added for the links at
their banks, and router2 is tried first. The timing estimates above already point at the solver
clock as the hardest, as the requirements expect.

## One solver chain alone (working tree between d25f922 and 05492df)

To find the solver clock's paths without the congestion of a full device, one `solver_chain`
(covariance stage, engine, leaf, weight product) was synthesized and placed and routed out of
context at 90 MHz, seeds 1 and 2, static placer, router1.

| Run | Logic cells | Placer estimate | Routed | Worst path |
|---|---|---|---|---|
| chain of f15791b, seed 1 | 39,022 | 73.9 MHz | 89.2 MHz | covariance load word, engine bank ready, covariance pipeline enable (11.21 ns, 27 steps) |
| same, seed 2 | 39,022 | 68.3 MHz | 81.6 MHz | the same loop |
| chain with the register slice, seed 1 | 35,823 | 79.6 MHz | 91.1 MHz | slice output, bank_of, bank write enable, store write port (10.98 ns) |
| same, seed 2 | 35,823 | 79.3 MHz | 88.7 MHz | the same path (11.27 ns) |

```
Info:   clk-to-q  0.40  0.40 Source u_cov.ld_block_TRELLIS_FF_Q_3.Q
Info:    routing  1.08  1.47 Net ld_block[3] (71,42) -> (69,54)
...
Info:    routing  1.33  10.22 Net u_cov.advance (84,47) -> (91,36)
Info: 3.17 ns logic, 8.04 ns routing
```

The first loop was cut by a register slice between the covariance stage and the engine (commit
d25f922), the second by a load stage inside the engine that decodes a word's bank and local
index into registers (commit f290c7c). The chain has not been routed again since, so the next
worst path of the solver clock is not known.

## Second attempt on the whole image (commits 1043276 and 5640514)

After the second area cut the image packs to 60,081 logic cells (71.8%) but 70,661 flip-flops
(84.5%); see runs/synth-2026-12-20.md. Neither placer of nextpnr-ecp5 0.11.1 finished placing it.

| Netlist | Placer | Floorplan | Stopped after | State when stopped |
|---|---|---|---|---|
| 1043276 | static, seeds 1 and 2 | chain halves | 50 min | "Strict legalising 81101 cells", no output for 45 min |
| 1043276 | static, seed 1 | chain halves, links beside their banks, register bus at the bottom | 25 min | "Strict legalising 415 cells" (block RAM and multiplier step), no output for 20 min |
| 5640514 | static, seed 1 | chain halves | 57 min | "Strict legalising 81128 cells" |
| 5640514 | static, seed 1 | none | 35 min | "Strict legalising 81128 cells" |
| 5640514 | HeAP, seed 1 | chain halves | 53 min | first iteration of the main analytical placer not finished |
| 5640514 | HeAP, seed 1 | none | 25 min | the same |
| 5640514 | HeAP, beta 0.95, seed 1 | none | 42 min | the same |

## Cause

nextpnr-ecp5 places the eight flip-flops of a logic tile only if they share one clock and one LSR
net, and the two of a slice only if they share one clock enable. Grouping the image's flip-flops
by clock and LSR, and within a group by clock enable into slices, gives at least 9,211 tiles
of the device's 10,455 (88%), with 2,985 flip-flop sites lost to partly filled tiles. The image
of 0e42221, with 62,694 flip-flops (75%) and 99.2% of the logic, placed in 20 minutes, so the
legalisers are limited by the flip-flops, not the logic. The second area cut moved logic into
registers (flip-flops up by 8,000 while logic fell by 23,000), mostly as pipeline registers of
the engine lanes' datapath (a lane and its bank hold about 2,700 flip-flops).

```
FFs 70671 control sets 1605 LSR nets 645 CE nets 897
clk/lsr groups 657 min slices 35680 min tiles 9211 of 10455
```

## Fix

The flip-flops must come down to about 62,000, near the figure at which the image last placed,
without giving back the logic: the lanes' wide pipeline registers merged where the logic between
them is short (a lane alone runs at 166 MHz against a 120 MHz aim), the P' stages that every
lane held held once in the engine (commit de52785, about 1,700), and the register bus's cleared
copies replaced.

## Third attempt, after the flip-flop cut (commit 461a133)

With 59,423 flip-flops (71.0%, at least 7,743 tiles) and 60,086 logic cells (71.8%) the static
placer placed the image with the chain-half floorplan on seeds 2, 3 and 4 in 12 to 15 minutes.
Seed 1 stayed in "Strict legalising 75659 cells" for 25 minutes and was stopped.

```
make pnr SEED=n PNR_FLAGS=--timing-allow-fail      # static placer, router2 on four threads
nextpnr-ecp5 ... --seed n --placer static --router router1 --pre-place syn/floorplan.py \
  --timing-allow-fail --report ... --detailed-timing-report --write ...
```

The placer's estimate before routing, against each clock's target:

| Clock | Target MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| solve_clk | 90 | 79.4 | 72.6 | 76.7 |
| rx_a_word_clk | 120 | 107.8 | 105.8 | 95.5 |
| rx_b_word_clk | 120 | 98.1 | 106.6 | 110.9 |
| tx_a_word_clk | 120 | 141.7 | 135.8 | 146.9 |
| tx_b_word_clk | 120 | 152.2 | 117.9 | 161.7 |
| tx_b_seq_clk | 90 | 520.3 | 572.4 | 551.0 |
| sdram_core_clk | 100 | 236.2 | 281.6 | 196.0 |
| ctrl_clk | 50 | 81.2 | 106.5 | 88.8 |

router2 did not converge on seed 2: the overused wires fell to 32,069 by iteration 7 and then
rose, the pattern of the first attempt at 99% of the logic, so router2 was stopped on all seeds
and router1 started on seeds 2, 3 and 4.

```
Info:     iter=6 wires=1483762 overused=33327 overuse=34156 archfail=NA
Info:     iter=7 wires=1497480 overused=32069 overuse=32792 archfail=NA
Info:     iter=8 wires=1505319 overused=32261 overuse=33015 archfail=NA
Info:     iter=9 wires=1514815 overused=33364 overuse=34164 archfail=NA
Info:     iter=10 wires=1523665 overused=34497 overuse=35303 archfail=NA
Info:     iter=11 wires=1535477 overused=36399 overuse=37211 archfail=NA
Info:     iter=12 wires=1548025 overused=40065 overuse=41052 archfail=NA
Info:     iter=13 wires=1555446 overused=42588 overuse=43663 archfail=NA
```

router1 did not finish on any seed. Each run started fast and slowed as it ripped up more routes,
and all three were stopped at the end of the working session:

| Seed | Arcs | Left when stopped | Router time | Last 1,000 iterations |
|---|---|---|---|---|
| 2 | 299,469 | 145,880 | 46 min | 161 s |
| 3 | 299,489 | 100,209 | 34 min | 71 s |
| 4 | 299,446 | 176,358 | 35 min | 62 s |

```
Info:     524000 |   155585     366219 |  687   313 |    100209|      71.12    2062.74|
```

So no clock has a routed frequency yet, and hold, the worst routed paths and the routed crossing
bounds are not known. The placer's estimates above are the only timing figures of the whole
image.

The placement picture of seed 2 (runs/pnr-2026-12-20-placement-461a133.png; chain A green on
the left, chain B red on the right, register bus yellow, receive links orange and blue, transmit
links purple and cyan) shows the links and the register bus pushed into the middle of the die
between the two chain regions, far from the receive and transmit pins at the left and right
edges. That is where the receive clocks' estimates of 95 to 111 MHz come from.

## Next

The logic and flip-flops now leave a quarter of the device free, so the congestion is local. The
next runs put the links beside their banks and the register bus in a box of its own (the boxes
stalled the placer when the flip-flops filled 88% of the tiles, and have not been tried at 74%),
write router2's congestion maps (`--router2-heatmap`) to find the hot spots, and route on more
seeds. The solver clock's estimate of 72 to 79 MHz against 90 then needs timing work of its own.
