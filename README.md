# Uplink weight solver

FPGA image of a massive-MIMO baseband unit's uplink weight solver, with the plan of its pins,
banks and clocks, for a Lattice ECP5 LFE5U-85F, speed grade 8, CABGA554. For every resource
group each of two carriers sends 16 pilot vectors and an 8-layer channel estimate over 32
antennas on an LVDS link. The image accumulates the covariance, adds the programmed
regularization, inverts the 32x32 complex matrix by block Gauss-Jordan elimination, multiplies
the inverse by the channel estimate and returns the 32x8 weights on a transmit link: 12,000
solves a second per carrier, one engine per carrier. A host programs it over SPI; an SDR SDRAM
holds capture records.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, rates, number format and its bit-exact arithmetic, sizes and margins, accuracy |
| doc/interface.rst | ports, frame formats, CRC, SPI protocol, register map, capture record, resets, meeting rules |
| doc/clocks.rst | PLL settings, edge clocks and dividers, reset domains, clock crossings, clock loss and restart |
| doc/pins.rst | ball, bank and I/O standard of every port, SDRAM geometry and timing budgets |
| doc/design_review.rst | review table: every finding, its failing case, fix and covering test or run |
| doc/test_plan.rst | every check, what it covers and where it runs, and the checks still planned |
| runs/ | run records of the accuracy study, simulation and implementation runs |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the image (file list in rtl/files.f) |
| model/uws/ | bit-exact Python model, double-precision reference, channel generator, accuracy study, engine schedule generator and checker, frame and vector writers |
| model/murphi/ | Murphi models of the settings channel |
| tb/ | top-level testbench (tb/top), independent unit benches (tb/unit), development benches, simulation models of the ECP5 primitives (tb/prims) |
| tests/ | model unit tests (tests/model), generated test vectors (tests/cases), planted-fault table, list of known misses |
| syn/ | pin table, generated LPF, synthesis script, floorplan |
| tools/ | pin check and LPF generator, utilization and timing report checks, planted-fault runner, placement picture |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It takes
about 15 minutes on 15 cores and runs, in order: the pin check against the Trellis database, the
model unit tests, the tests of the crossing check, the schedule check, a check that the committed test vectors match a fresh run,
a 200-solve accuracy run, Verilator lint of the whole RTL and an Icarus build, the four unit
benches, the Icarus benches of the links, covariance stage and register bus, the short top-level
simulation, whole-design synthesis with synth_ecp5, nextpnr packing for the device with the
utilization, clock-constraint and edge-clock checks, the clock-crossing check of the synthesized
netlist against syn/crossings.txt, and the planted-fault run.

Tools: yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog 12 or newer and
Python 3.11 with numpy and pytest. Outside CI:

| Command | What it does |
|---|---|
| `make accuracy` | the 10,000-solve accuracy study |
| `make sim-long`, `make sim-resets`, `make sim-clocks` | full-rate run of 66 groups per carrier, each domain reset alone, clock loss and return |
| `make four-state`, `make coverage` | Icarus run with unknowns checked after reset, line coverage of the short run |
| `make pnr SEED=n` | place and route on one seed (static placer minimizing wire length, router1; `ROUTER=router2` for router2 on `THREADS` threads, `PLACER_TIMING=` for timing-driven placement), report of every clock against its target and of hold, placement picture, wire demand of the placement by unit, signal and tile (tools/pnr_demand.py); `PNR_FLAGS` passes further nextpnr options, `FLOORPLAN=` drops the floorplan |
| `make crossings-routed SEED=n` | the crossing check with the routed delays of that seed's run |
| `make vectors` | regenerate tests/cases from the model |
| `make model` | model-check the settings channel with rumur (Debian package rumur) |

Stages are redone when the content of their inputs changes, not their dates; build/ holds every
result and can be a link to a cache folder.

## Status

Figures below come from commit 461a133 unless a row names another commit or run.

| Item | Status | Figure and run |
|---|---|---|
| Accuracy bar, 99% within 0.3 dB, whole set and condition 1,000 to 10,000 | met | 99.99% and 99.97% (seed 1), 100.00% and 100.00% (seed 2) over 10,000 solves each; runs/accuracy-2026-12-20-f2.md |
| Bit-exact weights, RTL against the model | met | 14 of 14 smoke frames, 132 of 132 long-run frames, at 461a133 and again at 6f7f145, 661a024 and 189073a; runs/sim-2026-12-20.md, runs/sim-2026-12-21.md |
| Bit-exact weights, synthesized netlist against the model | met on the short run | 14 of 14 smoke frames on the netlist of 5640514 (`make smoke`) |
| 12,000 groups a second per carrier, no drop | met in simulation | 12,041 and 12,037 frames a second over 66 groups (also at 189073a); runs/sim-2026-12-20.md |
| Latency at most 300 us | met in simulation | 220.9 us at most (220.88 us at 189073a); runs/sim-2026-12-20.md, runs/sim-2026-12-21.md |
| Inversion within 7,168 cycles (lanes half busy) | met | 5,905 cycles, lane-busy fraction 0.761 |
| Inversion target of 6,000 cycles | met | 5,904 cycles in the schedule, 5,905 by the engine's counter |
| Clock loss and return within 64 groups, other carrier undisturbed | met in simulation | carrier A resumed 150.4 us after its clock returned |
| Each domain reset alone, other carrier undisturbed | met in simulation | 741 passed, 0 failed in the resets run (also at 189073a); runs/sim-2026-12-20.md |
| Settings channel ordering and replay under resets | met in the model | runs/murphi-2026-12-20.md |
| Every clock crossing listed and synchronized | met in the netlist | 1,582 crossing paths of the netlist of 5640514 against syn/crossings.txt (`make crossings`, in CI) |
| Line coverage of 90% | met on the short run | 94.0%; runs/sim-2026-12-20.md |
| No unknown control output after reset (Icarus) | met | runs/sim-2026-12-20.md |
| Fits the device | met after packing | 60,617 logic cells (72.5%), 56,716 flip-flops (67.8%), 192 of 208 block RAMs, 112 of 156 multipliers at the commit that cut the register bus's and the weight product's flip-flops; runs/pnr-2026-12-21.md |
| Routed image | met on seed 3 of 461a133, 6f7f145, 661a024 and 189073a, and seed 7 of 461a133 and 189073a | static placer for wire length, router1: 94, 83, 41 and 44 minutes of routing on seed 3, no hold violation reported; of the other seeds tried, 461a133 seeds 4 to 6 and 6f7f145 seeds 1, 2 and 4 were stopped with 23,000 to 201,000 arcs left; runs/pnr-2026-12-21.md |
| Every clock met in place and route, four seeds | open | seed 3 of 189073a: every clock met but solve_clk, at 74.1 MHz against 90 (rx_a 187.3, rx_b 152.0, tx 155.0 and 150.0, sdram 294.6, ctrl 107.0 MHz); seed 7 the same with solve_clk at 75.7 MHz; best solve_clk so far 79.1 MHz (6f7f145); runs/pnr-2026-12-21.md, known issue 1 |
| Every clock crossing within its bound after routing | met on the routed seeds | 1,582 paths in 99 groups (461a133), 1,560 in 103 groups (6f7f145, 661a024, 189073a), seed 3; runs/pnr-2026-12-21.md |
| SDRAM capture controller | open | not built; known issue 3 |
| Bitstream | open | not packed; known issue 4 |

## Known issues

1. solve_clk misses its 90 MHz target in every routed run: 72.9 MHz at 461a133, 79.1 at 6f7f145,
   65.9 at 661a024 and 74.1 at 189073a (seed 3). Routing is 74 to 90% of each failing path. Up
   to 661a024 the worst path was the load handshake between the covariance stage and the
   engine, which 189073a replaced with a load stage of at most three LUT levels. At 189073a the
   worst path runs through a weight-product multiplier without input or output register, placed
   50 rows from the registers around it (13.50 ns), and on seed 7 a read of the leaf's block
   RAM (13.20 ns). The lanes' block RAM reads are nearly as slow (13.64 ns at 461a133 from a DP16KD without its output register, whose clock-to-output is
   4.26 ns, to the operand registers). Only these paths are known, because nextpnr reports the
   worst path of each clock and the delays of only some connections. The receive clocks, 100 to
   111 MHz before 661a024, now pass at 152 to 187 MHz.
2. Routing is not dependable. The image of 461a133 routes on two seeds of five, those of
   6f7f145, 661a024 and 189073a on seed 3 (seeds 1, 2 and 4 of 6f7f145 stalled). The length-2 wires are 77
   to 79% used across the device in router2's congestion maps of 461a133, and only the placement
   for wire length alone (`--no-tmdriv`) left router1 a problem it finished. That placement
   gives up timing weight: its estimate for solve_clk was 61.4 MHz against 72.6 for the
   timing-driven one at 461a133. The 18 lanes carry 60% of the placed wire length.
   runs/pnr-2026-12-21.md holds the attempts.
3. The SDRAM capture controller is not built. The SDRAM pins are held at their inactive levels
   (clock low, CKE low, deselected, masked, data bus released), the covariance stage has no
   capture side channel, and READ_DATA returns 0 with ERROR bit1 set.
4. The edge-clock paths into the IDDRX2F and ODDRX2F gearboxes are not timed by nextpnr, the
   I/O timing budget is not checked against routed delays, and no bitstream is written while
   clocks are missed.
5. Loss of lock of each PLL is not yet exercised at the top level; the transmit bench covers the
   loss of the reference in mid-frame, and the register-bus benches cover the resets that a lock
   loss causes.
6. The receive and transmit gearbox bit order (IDDRX2F output Q0 and ODDRX2F input D0 first) is
   taken from the simulation models and not yet seen on a device.
7. The Murphi models cover one settings channel with one register and two host writes; the
   shared CONTROL register, the ERROR bits and the sdram channel on its own are not modelled.
8. The logic is 38% above the requirements' estimate (60,617 logic cells against 43,900 LUTs) and
   the block RAMs 71% above it (192 against 112), mostly in the engines, whose 24-bit store and
   48-bit combine are wider than the estimate assumed (see the specification, Resources).
9. The leaf port's 10-bit P' exponent clamp is not reached by any test: seeded searches of up to
   100,000 blocks reached 332 at most, the model does not clamp, and the unit bench compares only
   10 bits, so a case past 511 would show a mismatch between the model and the bench. A planted
   fault that computes the bit length of a negative leaf input from its two's complement is not
   caught; it changes only how an exact negative power of two is stored, with the same value,
   and is believed to have no visible effect, which has not been proved.
10. The netlist smoke run uses behavioural models of DP16KD and MULT18X18D written for it
   (tb/netlist), because yosys declares both as black boxes; they follow yosys's own mapping of
   the initial contents and port widths and are not checked against the device.
