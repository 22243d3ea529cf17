Design review
=============

The plan was reviewed against the requirements before design work began. Each fault below was
shown with a concrete failing case, worked through the plan's rates, buffer depths, clock
crossings, resources or pins, and the plan was corrected for every one of them. Rows 1 to 13 come
from the first review and rows 14 to 17 from a review of the corrected plan. Row 18 was found by
the accuracy study of the bit-exact model, and rows 19 to 24 by a review of the number format
that row 18 introduced, worked from the requirements, the plan and the changed format alone. Rows
25 to 27 were found by model checking the settings channel of the register bus as built. Rows 35
to 38 come from a review of the registered engine and leaf pipeline for 90 MHz, made before its
RTL from the requirements, the plan, the changed Engine, Leaf inverter, Latency and Resources
sections, the schedule model with its report and the notes on the change. Row 44 was found by
the top-level lock-loss run, and rows 45 to 47 at the pins of the top level. Rows 39 to 43 come
from a review of the SDRAM capture controller and capture path, made before its RTL from the
requirements, the plan, the changed Capture, Read-back, Registers and Resets sections of the
interface specification, the controller's internal design, its Murphi model with the run record,
the pin and bank plan and the clock and reset plan. A cover marked planned is not yet in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 4 14 24 8 26 24

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Staging two groups deep drops one frame in three
     - With pilots and estimate sharing one slot from the frame's first word to the end of the
       weight product (166.8 us against two periods of 166.7 us), every third evenly spaced frame
       found both slots busy, so a carrier solved 8,000 groups a second.
     - serious
     - Pilots and estimates staged separately, pilot slots freed at the end of the covariance, an
       estimate ring four groups deep.
     - Long top-level run, 66 evenly spaced groups per carrier with none dropped, and the smoke
       set's back-to-back pair, whose second group waits behind the first (latency 228.6 us):
       run record "Top-level simulation runs".
   * - 2
     - The round schedule read blocks before they were written
     - At level 3 the first Schur round fetched A(3,5) while the row panel was computing it, and
       level 4's row panel fetched A(4,3) while level 3's column panel was writing it. The inverse
       was wrong, or about 40 cycles were lost at each of 15 boundaries.
     - serious
     - Results forwarded from the writing lane's staging buffer, the column panel of row k+1
       placed after that row's Schur operations, the offline schedule checked for order and
       latency as well as port conflicts.
     - Schedule checker of the model, seen to fail on planted hazards (read before write, bank
       port conflict, column panel written before a Schur read) in the model unit tests. Engine
       benches comparing every level's write-back and every pivot block with the model. Both run
       in CI.
   * - 3
     - Every panel lane fetched P' through one bank port
     - Seven row-panel operations each read the 16 elements of P' from one bank, 112 reads in a
       64-cycle round, 175% of the port.
     - serious
     - The leaf loads P' into a pivot register in every lane.
     - Port count of the schedule checker in the model unit tests. Lane-busy fraction of 0.728 in
       the long top-level run.
   * - 4
     - An 18-bit P' misses the accuracy bar near condition number 10,000
     - Groups with strong interferers and a regularized condition number of 3,000 to 10,000 lost
       more than 0.3 dB in 5 to 10% of solves. The whole set passed only 99.2%. Wider mantissas,
       per-row exponents and one step of iterative refinement did not repair it.
     - serious
     - P' carried as 35 bits under one exponent and applied in two passes, the bar required over
       the whole set and within the decade from 1,000 to 10,000.
     - Accuracy study of the model with per-decade pass rates. The format of this row still
       missed the bar in the top decade, which row 18 records and fixes.
   * - 5
     - The inversion cycle budget was understated
     - Nine rounds, the forwarding bubble and the drain make a level about 700 cycles, not 512,
       and the useful work of 32,256 CMAC makes the lanes half busy at 7,168 cycles, not 7,280.
     - serious
     - 700 cycles per level and 6,000 per inversion budgeted, 20% margin on the group period.
     - Long top-level run: 5,905 cycles per inversion and a lane-busy fraction of 0.761, within
       the 6,000-cycle target; the schedule is generated for the leaf's 370-cycle bound.
   * - 6
     - The clock-return monitor sat inside the reset that it had to end
     - Carrier B's forwarded clock stopped for 10 ms. Its activity toggle was in the rx_b domain,
       held in reset, so the return was never seen and carrier B never resumed. A late front end
       failed the same way.
     - serious
     - A free-running divider outside every reset shows activity, the edge clock and divider keep
       running, and one restart follows 100 us of steady clock or a run of failed alignments.
     - Clocks run: carrier A's clock off for 1 ms and for 1 us and carrier B's front end late;
       A resumed with a group that started 150.4 us after its clock returned, B undisturbed.
   * - 7
     - Resetting one side of an asynchronous FIFO corrupted it
     - An rx_a reset alone cleared the write pointer of an empty FIFO at 13, so the read side
       counted 19 stale words. A tx_a reset alone rewound the read pointer and resent a whole old
       frame with a valid CRC.
     - serious
     - A paired reset for every FIFO, ports closed until both sides are released, whole frames
       only in the transmit FIFO, one solver reset domain per chain.
     - Resets run: each domain reset alone in mid-traffic, no stale or repeated frame, the other
       carrier undisturbed. FIFO stress bench: about 690 random resets of either side. An access in
       the first cycle after a reset: unit benches of the covariance stage, engine, leaf, weight
       product and register bus.
   * - 8
     - A PLL's loss of lock reset both chains
     - PLL_UR clocks only tx_b, yet its loss of lock reset solve_clk, rx_a and tx_a, and PLL_LL's
       reset both chains.
     - serious
     - Each PLL's lock resets only the domains that it clocks.
     - Loss of lock of each PLL with the other carrier's weights unaffected: planned.
   * - 9
     - Register traffic to a dead domain blocked the bus or was applied late or twice
     - A write to rx_a during a clock outage was never acknowledged. It blocked carrier B's
       register traffic or was applied 100 us after the clock returned. After an rx_a reset alone a
       completed toggle handshake read as a new request and was applied twice.
     - serious
     - One channel per domain, reset state and clock activity synchronized into ctrl_clk, writes
       refused at once with an error bit, stale reads flagged, a handshake's source reset with
       its destination.
     - Register-bus bench: writes and reads to a domain in reset or without its clock refused at
       once with carrier B's traffic unaffected, writes swept across each reset release. Run in
       CI.
   * - 10
     - Zero regularization gave a singular pivot
     - 16 pilots on 32 antennas give rank 16, so with the regularization at zero the fifth pivot
       block was singular.
     - minor
     - The regularization resets to a non-zero value, and a zero or negative pivot is clamped and
       flagged.
     - Smoke set: zero regularization on a rank-16 covariance, the weight frame's clamp flag
       matched bit for bit in the short run in CI.
   * - 11
     - The inverse copy-out needed at least 512 cycles
     - 1,024 elements through the two write ports of the inverse copy.
     - minor
     - The last level writes its results into the copy as well.
     - Long top-level run: latency at most 228.6 us against 300 us.
   * - 12
     - The PLL calculator picks another VCO
     - Asked for 240 MHz and 90 MHz, ecppll chose a 480 MHz VCO and gave 96 MHz.
     - minor
     - The dividers are set by hand.
     - PLL bench: the six outputs measure 240, 240, 90, 100, 100 and 50 MHz, and the PLL model
       stops outside the device's PFD and VCO ranges. The whole-design pack in CI derives 240 MHz
       on every edge clock from the hand-set dividers.
   * - 13
     - Each side has exactly two CLKDIVF
     - Receive and transmit need one each, and each divider takes one edge clock.
     - minor
     - The receive link uses edge clock 0 of its bank and the transmit data edge clock 1.
     - Whole-design pack in CI, whose check requires every link's edge clock on its planned bank
       and edge clock, with all four CLKDIVF used.
   * - 14
     - A FIFO reset was asserted asynchronously in a running domain
     - A reset of one side reached the registers of the running side asynchronously. Its release
       bore no relation to that side's clock, so some pointer bits could leave reset a cycle
       before the others.
     - serious
     - Asynchronous reset only on the side whose domain is in reset. The running side clears
       synchronously after a synchronized request, and both ports stay closed until both sides
       are released.
     - FIFO stress bench (about 690 random resets of either side, no stale, partial or repeated
       frame) and the resets run, as row 7.
   * - 15
     - After a solver-domain reset the chain silently used the default regularization
     - A soft reset of solve_a restored the reset value of the regularization, and the host's
       setting was not sent again, so every later group of carrier A was solved with the wrong
       value and no flag.
     - serious
     - All settings are sent again when a destination leaves reset, no group starts until they
       have arrived, and H4 of the weight frame carries the regularization used.
     - Register-bus bench and the settings-channel bench: settings resent after each
       destination reset, no group started before delivery; Murphi model of the settings
       channel. The top-level resets run checks the STATUS delivery bits, with the default
       regularization only.
   * - 16
     - A control-domain reset alone could send a false configuration write
     - With only the control side of a toggle handshake reset, the request and acknowledge
       differed after the reset, and the destination took it as a new write of a cleared copy.
     - serious
     - Both ends of a handshake are cleared when either domain is reset, and the destination's
       settings are not changed by a control-domain reset.
     - Settings-channel bench: control resets at 80 offsets around a write, the chain never
       taking a value the host did not write; Murphi model of the settings channel (rows 25 to
       27 record what it found).
   * - 17
     - The transmit serializer and its divider had no synchronized start
     - The transmit CLKDIVF and ODDRX2F started from lock in an unknown phase of the edge clock,
       so the gearbox could emit its bits in the wrong order.
     - serious
     - The transmit data edge clock goes through an ECLKSYNCB, which is stopped while the
       divider and gearboxes are reset and released, then restarted.
     - Transmit bench: start after lock with the real PLL model, a tx reset, a solver reset and a
       loss of the reference in mid-frame, 18 frames received intact through a bit-level
       receiver.
   * - 18
     - The planned 18-bit engine store misses the accuracy bar
     - In the bit-exact model, two seeds of 10,000 generated solves passed 92.6% and 91.9% in the
       decade of condition number 1,000 to 10,000, with a 99th percentile loss of 1.12 and
       1.24 dB and a worst loss of 2.9 and 3.8 dB. Cancellation in the Schur update against the
       18-bit rounding of D and of the row-panel result causes the loss.
     - serious
     - A 24-bit store with multiplier operands rounded to 18 bits on fetch, row-panel results
       kept to 20 bits and used at that width in the Schur product, and a 20-bit inverse copy.
     - Run records "Accuracy study of the fixed-point solver" (the failing case) and "Accuracy
       study of the 24-bit engine store" (99.97% and 100.00% in that decade), from the model's
       accuracy study, which exits with an error when the bar is missed.
   * - 19
     - The 40-bit inverse copy could not absorb the last level's write-back
     - Level 7 writes all 1,024 elements in about 700 cycles, and its Schur rounds deliver 144
       elements per 64 cycles. A copy taking one element a cycle stretches the level by at least
       324 cycles, to about 6,330 cycles an inversion.
     - minor
     - The copy is split in two halves, written two elements a cycle, and the schedule paces
       the last level's write-back to that rate.
     - Schedule report and the long top-level run: level 7 takes 800 cycles and an inversion
       5,905, within the 6,000-cycle target.
   * - 20
     - A weight-product term could exceed its stated width
     - A copy mantissa of -2**19 on both parts times an estimate of -2**15 on both parts gives
       T = 2**37 j, which does not fit the 38 bits first stated. Eight such terms wrap the 48-bit
       sum and flip the weight's sign. The Schur term S reaches 2**39 j in the same way, and only
       its negation fits 40 bits.
     - minor
     - The term width is 39 bits, so combine leaves room for it. The lane forms -S directly
       rather than negating S.
     - Weight-product vectors and bench: the saturated copy-times-estimate corner bit exact.
   * - 21
     - The LUT estimate was not recomputed for the wider store
     - The 48-bit crossbar, the operand narrowing and the shift-and-add beside 44 multipliers a
       chain add about 3,800 LUTs a chain, about 51,500 LUTs for the image against the estimate
       of 43,900.
     - minor
     - The utilization of the first whole-device run is recorded against the estimate, and the
       excess stands as a known issue rather than a cut in function.
     - Run record "First whole-design synthesis and pack": 126,731 logic cells against 83,640,
       82,974 after the first area cut, 60,086 after the second. Run record "Whole image routed":
       routed on one seed at that fill. The excess over the estimate is listed as a known issue.
   * - 22
     - The lane's exponent path width was not stated
     - The row-panel term exponent ep + eY + 17 spans -616 to 661 and its top reaches 700, which
       wraps a 10-bit path.
     - minor
     - Lane exponent arithmetic is at least 11 bits signed.
     - Model unit tests at a store exponent of exactly -128 and at underflow. An RTL bench at
       the row panel's exponent extremes: planned.
   * - 23
     - Two statements of the overflow flag disagreed
     - With f = -153 and nb = 1 the layer exponent is -167 and is limited to -127. The quantizer
       text flagged every limited layer exponent, the flag text only one limited at the top.
     - minor
     - The specification states one rule, and the model and RTL follow it.
     - Model unit tests of the layer exponent limited at both ends, and the weight-product
       vectors' low and high exponent cases.
   * - 24
     - Conversion of a diagonal block was ambiguous at rounding ties
     - With n = 13 and an imaginary part of 3 * 2**12, the lower element is -1 if the exact
       conjugate is rounded and -2 if the rounded element is conjugated. About 0.6% of groups
       meet such a tie.
     - minor
     - The specification says which element is rounded and which mirrored, as the model does.
     - Covariance bench bit exact against the model (25 problems): run, no mismatch.
   * - 25
     - A control reset lost a write in flight
     - A REG_A write is accepted at ctrl_clk edge 7 and its request toggles at edge 9. PLL_LL
       loses lock 14 to 39 ns later, while the request is still in the destination's
       synchronizer. The control reset cleared the request data to 0x0001_0000, the destination
       still took the request and applied that value, and the reload then returned it as REG_A,
       so the host's write was lost without an error.
     - serious
     - The request data has no reset and keeps the launched value through a control reset.
     - Cycle model runs rtl (pass), rtl-reset-data and rtl-reset-value (the earlier form fails as
       listed). Directed bench, control reset at 80 offsets after the request: 21 chains wrong
       on the earlier RTL, none on the fix.
   * - 26
     - A short destination reset let a write be swallowed
     - A PLL_UL lock glitch held solve_a in reset for about 25 ns, seen on one ctrl_clk edge. A
       write accepted at the edge after the release, before the refusal had seen the reset, was
       dropped when the reset reached the channel, and a resend launched in its place changed
       the request data one destination edge before it was taken. With one late-resolving
       synchronizer flop the new request was missed, so STATUS showed the settings delivered and
       REG_A read the new value while the chain kept the old one. The snapshot also took a shadow
       still settling.
     - serious
     - Every domain other than ctrl stays in reset for at least 100 ns after its cause ends,
       through longer release synchronizers (10 flops on solve_clk, 11 on sdram_clk, 13 on the
       link clocks).
     - Cycle model runs rtl (pass), rtl-short-dst-rst, rtl-swallowed and rtl-dst-rst-3 (shorter
       resets fail as listed). Directed bench, 3,332 lock glitches of 1 to 25 ns with a write on
       each of seven edges: 110 request data and 234 shadows taken unsettled on the earlier RTL,
       none on the fix. The missed request itself needs a late-resolving flop, which only the
       model shows.
   * - 27
     - The reload after a control reset could bring back an older value
     - With row 25 fixed, a snapshot request launched before a control reset was still pending
       after it. The first snapshot after the release carried the setting from before the last
       write's delivery, and the copy was reloaded from it once, so REG_A read the old value
       while the chain used the new one, and the next destination reset would have sent the old
       value back to the chain.
     - serious
     - The reload takes the second snapshot completed after the release.
     - Cycle model runs rtl (pass) and rtl-first-snapshot (fails as listed). Directed bench,
       control reset at 120 offsets after a delivery: 47 chains wrong on the earlier snapshot
       logic, none on the fix.
   * - 28
     - Gated signals ahead of the first synchronizer stage
     - The crossing check traced every path between two clocks of the synthesized netlist. The
       FIFO pointers entered their first synchronizer stage through a LUT that cleared them
       while a side held, the settings channels synchronized an inverted control reset, and the
       receive link's aligned flag was the AND of two flops of the receive domain. Each can
       present a glitch or a mix of old and new bits to the first stage.
     - minor
     - The first two pointer stages run free and only the third clears; the control reset
       crosses as it is and is inverted after the synchronizer; aligned leaves its domain from a
       register.
     - make crossings (in CI): 1,582 crossing paths pass on the netlist of 5640514 and the
       earlier netlist fails on these three groups. FIFO stress bench (5,024 and 5,619 frames
       under 686 random resets in each mode), top-level resets and clocks runs.
   * - 29
     - Edge-clock controls decoded from a binary state
     - The edge restart sequencer drove ECLKSYNCB stop and the CLKDIVF and gearbox reset from a
       decode of its two-bit state. Going from RELEASED (11) to IDLE (00) can pass through RESET
       (10), which pulses the divider reset as the edge clock restarts, and STOPPED (01) to RESET
       (10) can pass through IDLE, which lets the edge clock run for a moment while stopped.
     - serious
     - Both controls leave the sequencer from registers.
     - Found by reading the netlist's crossings; zero-delay simulation cannot show the glitch.
       Link benches and the top-level clocks run pass with the registered controls.
   * - 30
     - The image could not be placed with its flip-flops at 84.5% of the device
     - After the area cut moved logic into registers, the flip-flops needed at least 9,211 of
       10,455 logic tiles, because nextpnr-ecp5 puts the eight flip-flops of a tile on one clock
       and one LSR net. Both placers stalled in legalisation on every seed and floorplan tried.
     - serious
     - The lanes' pipeline registers were merged where the logic between them is short and the
       P' stages held once per engine: 59,423 flip-flops, at least 7,743 tiles.
     - runs/pnr-2026-12-20.md: seeds 2, 3 and 4 place in 12 to 15 minutes.
   * - 31
     - The placed image needed more wire than the device has near its chains
     - With the placement weighted for timing, router2 diverged and router1 slowed to over 100 s
       per 1,000 arcs on every seed. router2's congestion maps show the length-2 wires 77 to 79%
       used across the device, about 299,500 arcs in all, most of them inside the lanes.
     - serious
     - The static placer places for wire length alone (``--no-tmdriv``), 9% less wire. The
       timing cost of that placement is taken up in the logic of the failing paths.
     - runs/pnr-2026-12-21.md: seed 3 routes in 94 minutes, seeds 4 to 7 did not finish. Three
       clocks miss (solve_clk 72.9 MHz, the receive clocks 109.7 and 111.4 MHz); open, known
       issues 1 and 2 of the README.
   * - 32
     - The receive links and the engine's load handshake missed their clocks after routing
     - The gearbox outputs fed the pair alignment directly, 50 columns from the pins, the framing
       had seven LUT levels into the FIFO's discard enable and the CRC ten, and the load
       handshake between the covariance stage and the engine had eight LUT levels across the
       chain half. Routing was 80 to 90% of each path.
     - serious
     - The gearbox outputs are registered in flip-flops boxed beside the pins, and the alignment,
       framing and CRC are pipelined to four LUT levels, 75 ns more receive latency. The engine
       takes loads through a two-word stage with a registered ready, and each bank promises its
       port a cycle ahead.
     - Link benches and the top-level runs unchanged in every count (runs/sim-2026-12-21.md).
       Routed at 661a024: rx_a 183.0 and rx_b 171.9 MHz against 120. Routed at 189073a: the load
       handshake is no longer the solver clock's worst path (runs/pnr-2026-12-21.md). The load
       stage passes the engine bench's assertions on its promise and decode.
   * - 33
     - Lane block RAM reads leave too little of the solver clock for routing
     - The lanes' operand and op-table memories are DP16KD without their output register, whose
       clock-to-output is 4.26 ns, and their outputs fan out to operand registers up to 9.4 ns
       away in the routed image of 461a133, 13.64 ns against the period of 11.11 ns.
     - serious
     - Every block RAM read of the solver units goes through the DP16KD output register, with
       the addresses taken earlier where the schedule needs the data on time (rows 35 to 38).
     - Engine out of context 150.1 and 153.9 MHz, lane 172.7 and 176.2 MHz; no block RAM read
       of the solver units on the worst routed paths of 24df7f5 (runs/pnr-2026-12-21-b.md).
   * - 34
     - Multipliers without registers can be placed far from their registers
     - The weight product's multipliers have neither input nor output register. With the placer
       weighting wire length alone, one was placed 50 rows from the registers around it, and the
       path through it took 13.50 ns (3.07 ns in the MULT18X18D) in the routed image of 189073a.
     - serious
     - Every multiplier holds its operands and product in its own registers, and the floorplan
       fixes every chain multiplier to a site beside its unit.
     - All 112 MULT18X18D of the netlist of 24df7f5 have their input and output registers; the
       path measured 7.75 to 8.12 ns with the floorplan on the previous netlist
       (runs/pnr-2026-12-21-b.md).
   * - 35
     - The schedule checker does not check the P' buffer latency against the lanes
     - The checker puts P' entry q on the pivot bus at 16p + 3 + q from the bank read latency and
       uses the P' buffer latency only to date the buffer reads. With that latency raised from 3
       to 4 and entry q still addressed in phase q, as the engine addresses it, P' reaches every
       lane a cycle later and its writes meet 27 X captures at the shared X and P' port, the first
       in lane 0 at cycle 439 (X of schur(1,1) at level 0). The checker passes that case with no
       violation.
     - moderate
     - The checker puts P' entry q on the pivot bus at 16p + q plus the P' buffer latency and dates
       the buffer reads at 16p + q, where the engine addresses them.
     - Model test with a buffer latency one cycle longer; the engine testbench counts the buffer
       latency at every broadcast entry.
   * - 36
     - The fallback for a leaf slower than 379 cycles corrupts the broadcast
     - With P' taken from its ninth element, entry q can be addressed at A - 12 + q, where A is
       the cycle of the leaf's last write. The leaf still writes elements 9 to 15 at A - 12,
       A - 10 and so on up to A, and the buffer read is disabled in every cycle the leaf writes,
       so the reads of entries 2, 4, 6, 8, 10 and 12 are dropped. Every lane then receives the
       high words of elements 1, 3, 5, 7, 9 and 11 in their place. The checker's rule per element
       cannot see a dropped read.
     - moderate
     - The buffer read is disabled only when the leaf writes the word it addresses, and the checker
       faults a broadcast that addresses a word as it is written. The early start itself is not
       built, since the leaf delivers P' in 354 cycles.
     - Model test of a broadcast two ticks early; engine testbench at leaf latencies 379, 380 and
       700, where the block RAM model stops on any read meeting a write of the same word.
   * - 37
     - The X, P' and S reads are dated a cycle early
     - Op cycle 0 of an operation starting at tick t is cycle 16t, because its start flag is read
       in phase 0 of tick t - 2 and the lead count ends 32 cycles later. The read addresses are
       loaded from the op cycle's control at the end of op cycle c, so each block takes its
       address in op cycle c + 1, which is what delivers the operand to the multipliers on time.
       The specification and the model give 0 (and 1 for the present RTL, whose reads come at
       c + 2). The D reads are dated right. The generated schedule also passes with 1, with two
       cycles of margin on the S and D captures instead of one.
     - minor
     - The figure is 1 in the specification and the model; the tick sequence is unchanged.
     - The engine testbench counts the cycles from every start to each X, P', S and D address;
       model test of reads three cycles early.
   * - 38
     - Figures of the specification disagree with the schedule model
     - The Rates section still generates the schedule for a 370-cycle leaf that meets 360, while
       the Leaf inverter section and the model use 379. The Resources table gives the P' buffer as
       32 x 36 bits and the Engine section as 16 words of 72 bits. The checker accepts X and P'
       captures up to 12 cycles later, where the specification says 8 (the first failure at 13 is
       diag(0,0) at level 0 reading P'[16] as it is written), and D addresses from 4e - 10 to at
       least 4e + 23, where it says 4e to 4e + 9.
     - minor
     - The Rates section gives 379, the Resources table the P' buffer as 16 x 72 bits, and the
       margins are those the checker measures with the read offsets applied (S and D +2, X and P'
       +13, operands -2 to +10, D 4e - 10 to 4e + 23).
     - Schedule report in CI and the checker's sweeps of each latency.
   * - 39
     - The capture tap's groups in flight are not cleared by an sdram reset
     - The controller design pairs the tap's bit per group in flight with its chain between two
       resets of the solve domain and does not say what an sdram reset does to it. Chain A's
       group g has its covariance part written into record r when the sdram domain is reset,
       and its weight frame follows about 200 us later. The tap still holds g as taken and
       commits the weight part, the controller's list for chain A is empty, and the part waits
       for a covariance part that never comes. Chain A's weight slots then stay full, every later
       weight part of A is lost, no record of A is closed, and after a disarm read-back never
       starts. The message model with the bits kept over that reset ends in this deadlock
       (415,580 states), and with the part being written kept as well, in a free of a slot that
       the chain does not hold (149,885 states). The unchanged model passes the same
       configuration. Emptying the bits instead pairs the next weight frame with a later group.
     - moderate
     - Once the tap's end of the crossing sees the sdram reset, the tap drops the part it is
       writing, marks every group in flight as not taken while keeping their count, forgets a lost
       weight part and clears its credit and drop count.
     - Capture bench case sdram_reset (later records complete from record 0) and the top-level
       capture run's sdram reset in mid-record. The Murphi variant is not run as an expected
       failure.
   * - 40
     - A chain held at its transmit FIFO keeps read-back refused
     - PLL_UR loses lock while the capture is armed for both carriers. tx_b stays in reset, the
       transmit FIFO of chain B reports full, and chain B's weight product waits with a group
       whose record opened about 120 us earlier. The host disarms, waits 300 us and writes
       READ_INDEX. Words are fetched only while no record is open, so READ_DATA returns zero with
       ERROR bit 1 for as long as PLL_UR is unlocked, for carrier A's complete records as well.
       The Capture section promises that open records close within 300 us. The message model
       cannot show this, because its chains always deliver their weight frames.
     - moderate
     - 30,000 sdram_clk cycles (300 us) after a disarm, records still open become discards counted
       as incomplete, and read-back waits only for entries that can still write.
     - Capture bench case stall: the record reads back incomplete, status 1 completed and 1
       incomplete.
   * - 41
     - The dropped-record count crosses without the protection of the slot pointers
     - The tap's Gray count of dropped records crosses through two flops, as the crossing's hold
       does, and a solve reset clears it asynchronously. CAPTURE_STATUS counts drops since arming
       in the sdram domain, so that side must add the steps of the tap's count, which restarts at
       every solve reset. At a count of 2 (Gray 11), if the cleared bits are caught one sdram
       edge before the hold flag, the step to 0 is added as 2 more drops (modulo 4), and a torn
       value of 3 as one more, before the hold stops the count. Showing the count as it is would
       instead lose both drops at the reset. The slot pointers avoid this with three stages
       against the two of the hold, and the closed-record count returned to the tap needs the
       same.
     - minor
     - The dropped and closed-record counts cross as the slot pointers do, in three stages with the
       last cleared while the crossing is not released, and drop steps are added only while it is
       released.
     - Capture bench case drops: one drop counted once, and a solve reset adds exactly the 8 open
       records. The race at the edge itself is not exercised.
   * - 42
     - Two figures of the capture controller are wrong
     - A refresh that falls due in the cycle of an ACTIVE cannot be issued within the stated 6
       cycles. tRAS of 42 ns allows PRECHARGE ALL 5 cycles after the ACTIVE and tRP puts AUTO
       REFRESH at cycle 7, so the interval reaches 757 cycles (7.57 us). This is still inside
       7.81 us, but a testbench assertion of 6 cycles fails. The controller design counts 192
       block RAMs before capture and 198 after, while the Resources section gives 194 and 200 of
       208, which leaves 8 free.
     - minor
     - The controller section gives 7 cycles and 757, and 200 of 208 block RAMs.
     - The capture bench checks every refresh interval at the pins against 757 cycles (753
       measured) besides the SDRAM model's own check; the top-level capture run measured 748 to
       753.
   * - 43
     - Read-back outcomes are not stated for an index out of range or an sdram reset
     - READ_INDEX keeps all 32 bits written. A write of 20,000 gives 789 x 20,000 = 15,780,000,
       which a 23-bit address takes as word 40 of record 9,368, and 10,631 points into the 749
       unused words. An sdram reset while the host reads record 5 at word 4, with words 4 to 15
       in the read-back FIFO, resends the same index and generation and restarts the fetch at word
       0 after the initialization. Whether the next read returns word 4, word 0 or nothing is not
       stated, and neither is the reset of the read-back FIFO.
     - minor
     - An index above 10,630 fetches nothing, the read-back FIFO is reset in pairs with the sdram
       domain, and after an sdram reset words come only after a new READ_INDEX write.
     - Capture bench case index. A READ_INDEX above 14 bits is not refused with ERROR bit 0 yet
       (README known issues).
   * - 44
     - A receive FIFO swallows the first whole frame after a long loss of its solver clock
     - PLL_UL loses lock while carrier A's frame is on the line, and stays unlocked past the
       frame's last word. The solver side of the receive FIFO is held, so the write side clears
       and marks the open frame for discard, but the link drops every word that is not taken,
       and the frame's last word goes by while the FIFO is still clearing. The discard then stays
       set and takes the next complete frame, which began 10 to 14 us after solve_a left reset,
       with no count and no flag. The top-level lock-loss run showed it in each of 3 PLL_UL
       events.
     - serious
     - A FIFO whose writer drops refused words (the receive FIFO) follows the words it is offered
       while it clears: a last word ends the discard and any other word starts one. The transmit
       FIFO, whose writer holds its words, is unchanged.
     - Top-level lock-loss run (run.py --locks), which fails with the old FIFO; link benches.
   * - 45
     - A forwarded clock that is dead when the control domain leaves reset is counted as a loss
     - Carrier A's forwarded clock stops for good with the top bit of its activity counter,
       which has no reset, at 1, and counter 8 reads 1. PLL_LL then loses lock and the control
       domain is reset. The activity synchronizer and the register of its last level leave
       reset at 0, so two cycles later the supervisor takes the synchronizer's fill for a
       toggle, clears its gap count, passes from watching to running and three cycles later
       counts a loss. Counter 8 read 1 after about half of such resets, against the rule that
       it starts from zero.
     - serious
     - The activity synchronizer and the register of its last level keep sampling through the
       control reset (ctrl_sync without reset), so the first compare after the reset is made
       between two samples of the toggle.
     - Lock-loss run (run.py --locks): a stop with the activity bit at 1 and one at 0, each
       followed by two control resets, counter 8 and STATUS bit 8 read 4 us after each. The
       level-1 case fails on the old monitor.
   * - 46
     - An SPI clock held high through a control reset is taken as a rising edge
     - The host holds spi_cs_n low and spi_sck high while PLL_LL loses lock. The pin
       synchronizer and the last level of spi_sck leave reset low, so the first sample of the
       high pin is taken as a rising edge, and the transaction clocked after the reset is
       decoded one bit late (a READ_INDEX write of 2652 lands as 0, an ID read returns 0).
       Gating the compare until the synchronizer has filled instead loses a rising edge that
       comes in the first cycles after the release, which the first-cycle access rule needs.
     - serious
     - The pin synchronizer and the last level of spi_sck keep sampling through the control
       reset, so a rising edge is seen only between two samples of the pin.
     - Lock-loss run: a READ_INDEX write and an ID read held through a control reset with
       spi_sck high, and the existing first-cycle ID read after a control reset. Both held
       transactions fail on the old port.
   * - 47
     - The capture controller writes four words in five cycles
     - A slot read is issued only while the queue's count and the words in flight are below
       four, and a word holds its credit for five cycles, from its slot read through the block
       RAM, its output register and stage 3 into the queue, and from the WRITE that takes it
       back to the count. Inside every run of a part the WRITEs come four in a row and then a
       NOP: a covariance part of 531 words took 667 cycles, a record 994 cycles without
       refresh against the 824 of the specification, and capture and refresh would take 26.0%
       of the bus at 24,000 records a second against 22%.
     - serious
     - A queue of five words, a head register that the scheduler reads without a multiplexer
       and four places behind it, with five credits. The scheduler's path loses the queue's
       4:1 read multiplexer rather than gaining the pop of the same cycle.
     - Short run (CI) and capture run: every part's WRITEs one a cycle while the row is open,
       each record within 824 cycles (798 measured); long run: bus share at most 22%. The old
       controller fails the first two.
