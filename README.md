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
| model/murphi/ | Murphi models of the settings channel and the capture path |
| tb/ | top-level testbench (tb/top), independent unit benches (tb/unit), development benches, the SDRAM model (tb/sdram), simulation models of the ECP5 primitives (tb/prims) |
| tests/ | model unit tests (tests/model), generated test vectors (tests/cases), planted-fault table, list of known misses |
| syn/ | pin table, generated LPF, synthesis script, floorplan |
| tools/ | pin check and LPF generator, utilization and timing report checks, planted-fault runner, placement picture |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It takes
about 15 minutes on 15 cores and runs, in order: the pin check against the Trellis database, the
model unit tests, the tests of the crossing check, the schedule check, a check that the committed
test vectors match a fresh run, a 200-solve accuracy run, Verilator lint of the whole RTL and an
Icarus build, the four unit benches, the benches of the primitive models, links, covariance
stage, register bus, capture path and SDRAM model, the short top-level simulation (with a capture
of both carriers read back over SPI), whole-design synthesis with synth_ecp5, nextpnr packing for
the device with the utilization, clock-constraint and edge-clock checks, the clock-crossing check
of the synthesized netlist against syn/crossings.txt, and the planted-fault run.

Tools: yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog 12 or newer and
Python 3.11 with numpy and pytest. Outside CI:

| Command | What it does |
|---|---|
| `make accuracy` | the 10,000-solve accuracy study |
| `make sim-long`, `make sim-resets`, `make sim-clocks`, `make sim-locks`, `make sim-capture` | full-rate run of 66 groups per carrier with every capture record read back, each domain reset alone, clock loss and return on each carrier, loss of lock of each PLL, the capture ring's wrap, count stop and resets in mid-record |
| `make four-state`, `make coverage` | Icarus run with unknowns checked after reset, line coverage of the short run |
| `make pnr SEED=n` | place and route on one seed (static placer minimizing wire length, router1; `ROUTER=router2` for router2 on `THREADS` threads, `PLACER_TIMING=` for timing-driven placement), report of every clock against its target and of hold, placement picture, wire demand of the placement by unit, signal and tile, with a RUDY summary and the block RAM and multiplier sites by unit (tools/pnr_demand.py); `PNR_FLAGS` passes further nextpnr options, `FLOORPLAN=` drops the floorplan |
| `make crossings-routed SEED=n` | the crossing check with the routed delays of that seed's run |
| `make vectors` | regenerate tests/cases from the model |
| `make model` | model-check the settings channel and the capture path with rumur (Debian package rumur) |
| `make ooc UNIT=name OOC_SEEDS="1 2"` | one unit out of context at 120 MHz (engine, engine_lane, leaf, wprod, cov_stage, solver_chain) |
| `make smoke` | the short top-level run on the synthesized netlist |

Stages are redone when the content of their inputs changes, not their dates; build/ holds every
result and can be a link to a cache folder.

## Status

Figures below come from commit 6252feb (the RTL and testbench of this state; later commits change
documents and the model's BLAS setting only) and its run records (runs/sim-2026-12-22.md,
runs/pnr-2026-12-22.md) unless a row names another commit or run.

| Item | Status | Figure and run |
|---|---|---|
| Accuracy bar, 99% within 0.3 dB, whole set and condition 1,000 to 10,000 | met | 99.99% and 99.97% (seed 1), 100.00% and 100.00% (seed 2) over 10,000 solves each; runs/accuracy-2026-12-20-f2.md (the arithmetic has not changed since) |
| Bit-exact weights, RTL against the model | met | 14 of 14 short-run frames, 132 of 132 long-run frames |
| Bit-exact weights, synthesized netlist against the model | met on the short run | 14 of 14 frames on the netlist (`make smoke`, 306 passed, 0 failed) |
| 12,000 groups a second per carrier, no drop | met in simulation | 12,041 and 12,037 frames a second over 66 groups |
| Latency at most 300 us | met in simulation | 220.91 us at most, 181.66 us on average |
| Inversion within 7,168 cycles (lanes half busy) | met | 5,905 cycles, lane-busy fraction 0.761 |
| Inversion target of 6,000 cycles | met | 5,904 cycles in the schedule, 5,905 by the engine's counter; the leaf delivers P' in 354 of its 379 cycles |
| Clock loss and return within 64 groups, other carrier undisturbed | met in simulation | A resumed with a group begun 150.4 us after its clock returned (1.80 groups), B 153.0 us (1.84); 700 passed, 0 failed |
| Loss of lock of each PLL, PLL_LL and PLL_UR leaving both chains running | met in simulation | 929 passed, 0 failed (`make sim-locks`); PLL_LL lost no weight frame, PLL_UR only carrier B's transmit frames (B resumed with a group begun 8.1 us after the return, A untouched); PLL_UL clocks both chains and resets solve_a and solve_b, so both carriers lose their groups in flight (A resumed 11.4 to 14.5 us and B 21.5 to 25.1 us after the return); every PLL relocks 1.30 us after its reference returns |
| Control reset with a dead forwarded clock: counter 8 from zero | met in simulation | counter 8 reads 0 and STATUS bit 8 is clear after four control resets, the clock stopped with its activity bit at 1 and at 0 (lock-loss run) |
| Each domain reset alone, first access after each reset | met in simulation | 784 passed, 0 failed; a transaction held through a control reset with spi_sck high is decoded from the next rising edge (lock-loss run) |
| Capture of both carriers at 12,000 groups a second, read back over SPI | met in simulation | 132 records equal to the model's, none dropped, 609.8 Mb/s of writes, refresh intervals 746 to 756 cycles |
| Capture WRITEs one a cycle, a record within 824 cycles | met in simulation | 796 to 802 cycles a record at the pins, no gap in an open row (short run in CI, capture run) |
| Capture bus share within the controller's derived 22% | met in simulation | 18.64% in the long run |
| Capture ring wrap, count stop, resets in mid-record | met in simulation | 12,451 passed, 0 failed (`make sim-capture`, ring of 7 records) |
| Capture and settings protocols | met in the model | runs/murphi-2026-12-21.md, runs/murphi-2026-12-20.md |
| Every clock crossing listed and synchronized | met in the netlist | 3,904 crossing paths against syn/crossings.txt (`make crossings`, in CI) |
| Line coverage of 90% | met on the short run | 94.8% (1,306 of 1,378 lines) |
| No unknown control output after reset (Icarus) | met | 2 passed, 0 failed |
| Fits the device | met after packing | 67,354 logic cells (81%), 57,748 flip-flops (69%), 200 of 208 block RAMs, 112 of 156 multipliers |
| Every unit at 120 MHz out of context | met for each unit on 24df7f5 | engine 150.1/153.9, lane 172.7/176.2, leaf 143.7/141.7, covariance 155.8/164.9, weight product 130.6/133.3 MHz (seeds 1/2); the whole chain 121.0/94.4; runs/pnr-2026-12-21-b.md (the solver units have not changed since) |
| Every clock met in place and route, four seeds | open | seeds 1 to 8 without allow-fail: seeds 5, 6 and 7 routed with solve_clk at 84.9, 88.8 and 86.6 MHz and sdram_core_clk at 73.4, 71.1 and 66.6 MHz (all missed), every other clock met; the committed seed 1 and seeds 2, 3, 4 and 8 stalled; known issues 1 and 2 |
| Hold met after routing | met on seed 7 | no hold violation (seed 7 rerun with the report allowed) |
| Every clock crossing within its bound after routing | open | seed 7: every crossing found is within its bound, but the SDRAM read-data registers packed into the I/O cells are not found by the check, which fails; known issue 5 |
| Bitstream | open | seed 7's configuration packs with ecppack (2.39 MB, not committed); no image meets every clock; known issue 5 |

## Known issues

1. solve_clk and sdram_core_clk miss their targets on every routed seed of 6252feb: 84.9, 88.8
   and 86.6 MHz against 90, and 73.4, 71.1 and 66.6 MHz against 100, on seeds 5, 6 and 7. Every
   block RAM read of the solver units has its output register and every multiplier its
   registers, and each unit alone reaches 130 MHz or more out of context, so the solver's worst
   paths are wire between units: the engine's run enable formed from the weight product's
   copy-read counter (seed 5, 11.8 ns, 10.1 of it wire), the fan-out of solve_b's reset to the
   weight store (seed 6, 11.3 ns) and chain B's latency measure (seed 7, 11.6 ns). The SDRAM
   side's worst path on every seed is the capture controller's open-record list update, spread
   over the bottom rows and the centre (13.6 to 15.0 ns, 11 to 12.5 of it wire). A registered
   release into the run enable, a pipelined latency compare, a replicated reset, and a box for
   the controller with its list update pipelined are the fixes in view; none was run.
2. Routing at 81% of the logic cells is slow and not dependable. Of seeds 1 to 8 of 6252feb,
   seeds 5, 6 and 7 routed in 63 to 81 minutes of router1, and seeds 1 (the committed seed), 2,
   3, 4 and 8 stalled with 18,000 to 287,000 arcs left after 70 minutes to three hours. 24df7f5
   routed on two seeds of four. The floorplan that fixes every chain block RAM and multiplier
   routed on five seeds of five on an earlier netlist without the capture controller (74% fill).
3. A PLL_UL loss of lock resets both chains, since PLL_UL makes solve_clk for both, so one
   reference fault loses both carriers' groups in flight (each resumes within 26 us of the
   reference's return). The clock and reset plan accepts this, because that reference belongs to
   neither carrier, and it is listed here against the requirement that a fault on one carrier
   never stall the other.
4. The capture path is about 3,800 LUT4, 283 carry cells and 2,800 flip-flops (counted on
   24df7f5, before the five-word queue), about twice the requirements' estimate of 1,800 LUTs.
   Out of context its SDRAM side reached 100.0 and 101.4 MHz on 24df7f5 against 133 MHz (a third
   above 100); it was not run out of context again. rtl/capture/capture_pair.sv repeats the
   paired reset of rtl/link/async_fifo.sv rather than sharing it. The dropped-record race at the
   crossing's edge (review row 41) is not exercised, a READ_INDEX of more than 14 bits is
   refused but a read of its bits 31:14 is not checked, the first periodic refresh after the
   power-up sequence (at most 765 cycles) is not checked at the pins, a gap at a row change is
   bounded only through the record's total, and the single-carrier capture case runs outside CI.
5. The edge-clock paths into the IDDRX2F and ODDRX2F gearboxes are not timed by nextpnr, the
   I/O timing budgets (links and SDRAM) are not checked against routed delays, and no bitstream
   is written by the closing flow while clocks are missed. The routed crossing check
   (`make crossings-routed`) fails on seed 7 of 6252feb because it does not find the SDRAM
   read-data registers once they are packed into the I/O cells (SIOLOGIC); every other listed
   crossing is within its bound.
6. The receive and transmit gearbox bit order (IDDRX2F output Q0 and ODDRX2F input D0 first) and
   the 36-bit DP16KD pin order used by rtl/prims are taken from the simulation models and yosys's
   mapping, and not seen on a device.
7. The Murphi models cover one settings channel with one register and two host writes, and the
   capture path's messages with one group per chain and one slot per crossing; the shared
   CONTROL register, the ERROR bits, the capture controller's cycle-level pipeline and clock
   ratios are not modelled.
8. The logic is 53% above the requirements' estimate (67,354 logic cells against 43,900 LUTs) and
   the block RAMs 79% above it (200 against 112), mostly in the engines, whose 24-bit store and
   48-bit combine are wider than the estimate assumed (see the specification, Resources), and in
   the capture path.
9. The leaf port limits P's 10-bit exponent to -512 to 511 with the mantissas unchanged and no
   flag raised, so a clamped P' is off by a power of two. The model limits it the same way and the
   unit bench reaches both limits through the port; pivot blocks from the engine reached at most
   332 in searches of 65,854 blocks, and no bound is proved.
10. A RESET bit holds its domain about 0.5 us, shorter than an SPI request, so the top-level
   resets run reaches the first cycle after an sdram reset only with the reset stretched by the
   bench; the register-bus bench covers it at the port.
11. The SPI pins cross into ctrl_clk through one two-flop synchronizer with no bound on the skew
   between their three input paths; the 10 ns set-up of spi_mosi in the interface specification
   covers it only by assumption. A forwarded clock that stops during a control reset is not
   tested.
12. The committed test vectors are regenerated with OpenBLAS pinned to its Sandybridge kernel
   (model/uws/__init__.py); the FMA kernels round a few channel products differently, so a run
   with OPENBLAS_CORETYPE set to another kernel, or on a host where that kernel is missing, can
   fail vectors-check without any model change.
