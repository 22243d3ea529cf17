# First whole-design synthesis and pack, 2026-12-20

The whole image (RTL of commit 0d45b76) was synthesized with synth_ecp5 -nowidelut and packed
with nextpnr-ecp5 for LFE5U-85F, CABGA554, speed 8. Packing succeeded and every FREQUENCY of the
LPF reached its net, but the logic needs half as much again as the device holds, so no placement
was tried.

```
make synth pack        # 8 min 10 s, of which synthesis about 7 min
```

| Resource | Used | Device | Share | Estimate of the requirements |
|---|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 126,731 | 83,640 | 152% | 43,900 LUTs |
| TRELLIS_FF | 73,769 | 83,640 | 88% | - |
| TRELLIS_RAMW (LUT RAM) | 2,662 | 10,455 | 25% | - |
| DP16KD | 102 | 208 | 49% | 112 |
| MULT18X18D | 112 | 156 | 72% | 112 |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 3, 4, 6 | 4, 4, 10 | | |

Units synthesized alone (yosys synth_ecp5 -nowidelut; logic cells from nextpnr where the unit was
placed out of context):

| Unit | LUT4 | CCU2C | LUT RAM | FF | DP16KD | MULT | Logic cells | Estimate |
|---|---|---|---|---|---|---|---|---|
| engine | 31,250 | 4,628 | 1,125 | 27,559 | 34 | 36 | 48,773 | 12,000 |
| engine lane | 3,438 | 540 | 121 | 2,415 | 3 | 4 | 4,944 | - |
| leaf | 3,538 | 445 | 84 | 2,488 | 1 | 4 | 5,086 | 2,500 |
| weight product | 3,242 | 678 | 56 | 2,806 | 5 | 8 | 5,256 | 1,600 |
| covariance stage | 1,645 | 234 | 58 | 2,071 | 8 | 8 | - | 1,500 |
| register bus | 1,581 | 382 | 0 | 3,215 | 0 | 0 | - | 1,500 |
| receive channel | 958 | 33 | 0 | 484 | 1 | 0 | - | 1,800 |
| transmit channel | 253 | 22 | 0 | 250 | 2 | 0 | - | 900 |

The engines take 77% of the logic. In a lane, removing one part at a time showed the normalizer
at about 670 LUTs, the 9-to-1 operand selector of 63 bits at about 580, the low-bit correction of
the 18x20 products at about 150 LUTs and 120 carry cells, the combine framing at about 200, and
121 LUT RAMs of operand and staging memory at about four cells each. The leaf and the weight
product each carry separate real and imaginary shift and normalize paths.

The fix under way keeps the function and the bit-exact results: staging, operand memories and
small tables move from LUT RAM into block RAM (about 100 DP16KD are free), each lane time-shares
one alignment and one normalize shifter, control common to the nine lanes is held once, and the
leaf and weight product share their real and imaginary paths. The budget is an engine at or below
22,000 logic cells and the leaf and weight product at or below 2,500 each, which puts the image
near 77% of the device. Until then the pack check carries the excess as a listed miss.

## After the cut (commit 0e42221)

The engine lanes now hold staging and operand memories in block RAM, pass their four combine
terms through one registered shifter each, and capture operands on strobes from the schedule
ROM over three group buses. The leaf and the weight product take their real and imaginary parts
through one path in turn. The same `make synth pack` on a clean clone:

| Resource | First pack | After the cut | Device | Share |
|---|---|---|---|---|
| TRELLIS_COMB | 126,731 | 82,974 | 83,640 | 99.2% |
| TRELLIS_FF | 73,769 | 62,694 | 83,640 | 75% |
| TRELLIS_RAMW | 2,662 | 1,174 | 10,455 | 11% |
| DP16KD | 102 | 186 | 208 | 89% |
| MULT18X18D | 112 | 112 | 156 | 72% |

| Unit, alone out of context (120 MHz aim, seed 1) | Logic cells before | After | DP16KD | Fmax |
|---|---|---|---|---|
| engine | 48,254 | 28,812 | 71 | 113.5 MHz (seed 2: 111.2) |
| engine lane | 4,866 | 2,898 | 5 | 142.0 MHz |
| leaf | 4,992 | 3,523 | 4 | 129.6 / 131.1 / 130.1 MHz |
| weight product | 5,143 | 4,090 | 7 | 120.3 MHz |

The image fits with 666 logic cells to spare, every FREQUENCY of the LPF reaches its net and every
link's edge clock is promoted to the bank and edge clock of the clock plan. The engine remains
31% above its 22,000-cell budget. Its lane still spends about 460 cells on the combine, 410 on
normalize and write-back and 260 on the multiply-accumulate; the measured alternatives that
would share a normalizer between lanes or write back a tick later cost 128 to 288 cycles an
inversion, above the 6,176-cycle schedule they had to beat.

## Second cut (commit 1043276)

Every solver unit and the register bus were reworked again for logic cells, each unit alone
against its own figure and benches, and the image was packed on a clean `make synth pack`.

| Resource | 0e42221 | 1043276 | Device | Share |
|---|---|---|---|---|
| TRELLIS_COMB | 82,974 | 60,081 | 83,640 | 71.8% |
| TRELLIS_FF | 62,694 | 70,661 | 83,640 | 84.5% |
| TRELLIS_RAMW | 1,174 | 480 | 10,455 | 4.6% |
| DP16KD | 186 | 192 | 208 | 92% |
| MULT18X18D | 112 | 112 | 156 | 72% |

| Unit alone, out of context (seed 1) | Logic cells at 0e42221 | At 1043276 | Fmax, aim |
|---|---|---|---|
| engine | 28,812 | 21,738 (25,128 FF) | 133.0 MHz, 120 |
| engine lane | 2,898 | 2,176 | 166 MHz, 120 |
| leaf | 3,523 | 2,460 | 130.7 MHz, 120 |
| weight product | 4,090 | 2,337 | 139.4 MHz, 120 |
| covariance stage | 2,531 | 1,356 | 167.7 MHz, 120 |
| register bus | 2,538 | 1,438 | 137.1 MHz, 70 |

The engine lanes take their op tables and X and P' from block RAM and clear accumulators and
shifter inputs through their registers; the engine keeps its P' buffer, copy and exponents in
block RAM and drives every lane and bank from its own copy of the freeze; the leaf keeps its
working matrix and panel operands in block RAM; the weight product, covariance stage and register
bus share their shifters and counters. Bit-exactness and the cycle counts are unchanged (engine,
leaf, weight product, covariance and register-bus benches, unit benches, and every top-level run
in runs/sim-2026-12-20.md).

Most of the logic saved was paid for in flip-flops, which rose by 8,000 while the logic fell by
23,000. That moved the limit: see the placement record of the same day (runs/pnr-2026-12-20.md).

## Flip-flops cut (commit 461a133)

The image of 1043276 would not place (runs/pnr-2026-12-20.md). The lanes' pipeline registers
were merged where the logic between them is short and the P' stages that every lane held were
held once in the engine. A lane alone went from 2,506 to 1,970 flip-flops at 2,183 logic cells and
155.6 MHz; the engine synthesizes to 19,504 flip-flops (24,280 before).

| Resource | 1043276 | 461a133 | Device | Share |
|---|---|---|---|---|
| TRELLIS_COMB | 60,081 | 60,086 | 83,640 | 71.8% |
| TRELLIS_FF | 70,661 | 59,423 | 83,640 | 71.0% |
| logic tiles the flip-flops need at least | 9,211 | 7,743 | 10,455 | 74% |
