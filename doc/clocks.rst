Clock and reset plan
====================

The image runs on eight clock domains from three PLLs and two forwarded clocks. Each carrier's
receive link runs on its own front end's clock, which drifts against everything else. The
solver, the transmit links, the SDRAM and the register bus run on PLL outputs derived from one
25 MHz board oscillator, which a fan-out buffer delivers to the dedicated reference inputs of the
three PLLs.

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Domain
     - Frequency
     - Source
     - Logic
   * - rx_a, rx_b
     - 120 MHz
     - forwarded 240 MHz clock of the carrier, divided by CLKDIVF
     - receive link, write side of the receive FIFO
   * - solve_a, solve_b
     - 90 MHz
     - PLL_UL CLKOS2, one clock shared by two reset domains
     - covariance, engine, leaf, weight product of chain A or B, capture tap of the chain,
       transmit start sequencer of carrier A
   * - tx_a
     - 120 MHz
     - PLL_UL CLKOP at 240 MHz, divided by CLKDIVF
     - transmit link of carrier A, read side of its FIFO
   * - tx_b
     - 120 MHz
     - PLL_UR CLKOP at 240 MHz, divided by CLKDIVF
     - transmit link of carrier B, read side of its FIFO
   * - sdram
     - 100 MHz
     - PLL_LL CLKOP, with the SDRAM pin clock from CLKOS
     - SDRAM capture controller, read side of the capture crossings, write side of the
       read-back FIFO
   * - ctrl
     - 50 MHz
     - PLL_LL CLKOS2
     - register bus, host port, clock and link supervisor, receive restart sequencers, read side
       of the read-back FIFO

PLL settings
------------

Only CLKOP and CLKOS of the upper and lower PLL of a side reach that side's edge clocks. The
transmit edge clocks of carrier A therefore come from PLL_UL and those of carrier B from PLL_UR,
and the solver clock is taken from PLL_UL as well. PLL_UR's CLKOS2 gives a 90 MHz clock of its own
(net tx_b_seq_clk), which runs only the transmit start sequencer of carrier B. PLL_LL serves the
SDRAM and the register bus.
Every PLL feeds back from CLKOP, so the VCO runs at ``f_ref / CLKI_DIV x CLKFB_DIV x CLKOP_DIV``
and each output at the VCO frequency over its own divider.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Setting
     - PLL_UL
     - PLL_UR
     - PLL_LL
   * - Reference
     - ref_clk_ul, 25 MHz
     - ref_clk_ur, 25 MHz
     - ref_clk_ll, 25 MHz
   * - CLKI_DIV, phase detector
     - 5, 5 MHz
     - 5, 5 MHz
     - 1, 25 MHz
   * - CLKFB_DIV
     - 48
     - 48
     - 4
   * - VCO
     - 720 MHz
     - 720 MHz
     - 600 MHz
   * - CLKOP: DIV, CPHASE, FPHASE
     - 3, 2, 0: 240 MHz
     - 3, 2, 0: 240 MHz
     - 6, 5, 0: 100 MHz
   * - CLKOS: DIV, CPHASE, FPHASE
     - 3, 2, 6: 240 MHz at 90 degrees
     - 3, 2, 6: 240 MHz at 90 degrees
     - 6, 8, 0: 100 MHz at 180 degrees
   * - CLKOS2: DIV, CPHASE, FPHASE
     - 8, 7, 0: 90 MHz
     - 8, 7, 0: 90 MHz
     - 12, 11, 0: 50 MHz

An output's coarse phase CPHASE counts VCO cycles and reads DIV - 1 at zero phase, and its fine
phase FPHASE counts eighths of a VCO cycle. The 90-degree transmit clock lags CLKOP by 6/8 of a
720 MHz cycle, 1.04 ns, which is a quarter of the 240 MHz period and half a bit time. The SDRAM pin
clock lags by three 600 MHz cycles, 5.0 ns. Both phase detectors and both VCO frequencies lie
inside the ranges of the ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing
(phase detector 3.125 to 400 MHz, VCO 400 to 800 MHz, output 3.125 to 400 MHz).

The calculator ecppll is not used for PLL_UL and PLL_UR. Asked for 240 MHz on CLKOP, 240 MHz at
90 degrees on CLKOS and 90 MHz on CLKOS2, it settles on CLKI_DIV 5, CLKFB_DIV 48 and a 480 MHz VCO
for the primary output, and then gives 480 / 5 = 96 MHz for the solver clock, because 90 MHz is
not an integer fraction of 480 MHz. The 720 MHz VCO is the lowest that divides to both 240 and
90 MHz. For PLL_LL it picks the same dividers as above. The three PLLs are written with one phase
convention by hand so that they read alike.

Edge clocks and dividers
------------------------

The receive and transmit links use the left and right edge clocks and all four CLKDIVF, two per
side. Every edge clock passes through an ECLKSYNCB, so it can be stopped while its divider is
reset.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Bank
     - Edge clock
     - Source
     - Use
   * - 7 (left)
     - ECLK0
     - rx_a_clk on PCLKT7_0
     - IDDRX2F of rx_a_d, CLKDIVF to rx_a
   * - 6 (left)
     - ECLK1
     - PLL_UL CLKOP
     - ODDRX2F of tx_a_d, CLKDIVF to tx_a
   * - 6 (left)
     - ECLK0
     - PLL_UL CLKOS
     - ODDRX2F of tx_a_clk
   * - 2 (right)
     - ECLK0
     - rx_b_clk on PCLKT2_0
     - IDDRX2F of rx_b_d, CLKDIVF to rx_b
   * - 3 (right)
     - ECLK1
     - PLL_UR CLKOP
     - ODDRX2F of tx_b_d, CLKDIVF to tx_b
   * - 3 (right)
     - ECLK0
     - PLL_UR CLKOS
     - ODDRX2F of tx_b_clk

Outside a transmit-domain reset the clock pair's ODDRX2F is loaded with the pattern 1, 0, 1, 0,
so the phase of its gearbox against the transmit clock does not matter. The cells of this table
were placed and routed alone on the planned pins with nextpnr-ecp5, which promoted every edge
clock as listed and used all four CLKDIVF. ecppack packed the result.

Resets
------

There are eight reset domains. Each is asserted asynchronously and released through a
synchronizer on its own clock, so a domain whose clock has stopped stays in reset until the clock
returns. The solver clock carries two reset domains, one per chain, so that a reset of one chain
leaves the other running.

A loss of lock can be a glitch of a few nanoseconds, and the release through the synchronizer
then sets the length of the reset alone. That length is the number of flops less one, in cycles
of the domain's own clock. The settings and snapshot handshakes need every reset of a domain
other than ctrl to be seen on at least four ctrl_clk edges, and every control reset on at least
three edges of the destination clock (interface specification, section Settings). Every domain
other than ctrl therefore stays in reset for at least 100 ns, five ctrl_clk cycles, after its
cause ends.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 42

   * - Domain
     - Clock
     - Flops
     - Shortest reset
   * - rx_a, rx_b, tx_a, tx_b
     - 120 MHz
     - 13
     - 100 ns
   * - solve_a, solve_b
     - 90 MHz
     - 10
     - 100 ns
   * - sdram
     - 100 MHz
     - 11
     - 100 ns
   * - ctrl
     - 50 MHz
     - 3
     - 40 ns, at least three solve_clk and four sdram_clk edges


.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - Reset by
   * - rx_a, rx_b
     - board reset, RESET bit 0 or 1, the supervisor while the forwarded clock is lost and during
       a link restart
   * - solve_a, solve_b
     - board reset, PLL_UL loss of lock, RESET bit 2 or 3
   * - tx_a
     - board reset, PLL_UL loss of lock, RESET bit 4
   * - tx_b
     - board reset, PLL_UR loss of lock, RESET bit 5
   * - sdram
     - board reset, PLL_LL loss of lock, RESET bit 6
   * - ctrl
     - board reset, PLL_LL loss of lock

A PLL's loss of lock resets only the domains that it clocks. PLL_UR therefore resets only tx_b,
and PLL_LL only the SDRAM and control domains, whose loss drops capture records while both chains
keep their last settings. The RESET bits drive the asynchronous reset of their domain directly,
held for 17 ctrl_clk cycles. What each reset does at the ports is specified in the interface
specification, section Resets.

The edge clock sequencers have resets of their own, outside the eight domains, so that no reset
of a domain alone disturbs an edge clock:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Sequencer
     - Clock
     - Reset by
   * - receive restart, rx_a and rx_b
     - ctrl_clk
     - the control domain's reset
   * - transmit start, tx_a
     - solve_clk (PLL_UL CLKOS2)
     - board reset, PLL_UL loss of lock, through a three-flop synchronizer on solve_clk
   * - transmit start, tx_b
     - tx_b_seq_clk (PLL_UR CLKOS2)
     - board reset, PLL_UR loss of lock, through a three-flop synchronizer on tx_b_seq_clk

Each transmit sequencer runs on a clock of its link's own PLL that no edge clock stop touches, so
carrier B's start never depends on PLL_UL.

Clock crossings
---------------

Every path that starts at a flip-flop, a LUT RAM's storage or a block RAM output on one clock and
ends at a flip-flop input, a RAM write port, an asynchronous reset or an edge clock control of
another clock is a crossing. Input pins and the PLL lock outputs are sources without a clock. The
crossings of the image are listed in ``syn/crossings.txt`` by source, destination, kind and bound,
and ``tools/crossings.py`` checks a netlist against that list. It finds the clock of every
sequential cell from the FREQUENCY constraints, following clock buffers, ECLKSYNCB and CLKDIVF
back to their source, traces every path through the logic between two cells, and fails on a
crossing that no entry matches, on an entry that matches no crossing, and on a crossing that breaks
the rules of its kind.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Kind
     - Structure
     - Bound on the routed delay
   * - Two-stage synchronizer (``sync``)
     - a net with no logic from the source flop to the first stage, whose output drives the
       second stage and nothing else
     - one period of the destination clock
   * - Gray-coded FIFO pointer (``gray``)
     - as a synchronizer, for every bit
     - one period of the faster clock
   * - Data held under a handshake (``handshake``)
     - the capturing flop is enabled by the synchronized request, logic allowed
     - one period of the faster clock
   * - FIFO memory read (``memory``)
     - write and read port on their own clocks, the read address taken from the read side's
       pointer
     - none, the pointer crossing orders it
   * - Reset synchronizer (``reset``)
     - the asynchronous reset of a flop chain whose first stage loads a constant, logic allowed
       ahead of it
     - none
   * - Edge clock control (``edge``)
     - ECLKSYNCB stop, CLKDIVF reset and gearbox reset from a sequencer
     - none, each step is held while the edge clock is stopped

The routed delay of a crossing is the arrival time that nextpnr-ecp5 reports for the capturing
pin in the detailed net timing of its JSON report (``--report`` with
``--detailed-timing-report``). It counts the launching flop's clock-to-output delay, the logic and
the routing, but no clock insertion delay. The report does not say which launching clock an
arrival belongs to, so where a pin has arrivals from more than one clock the largest is taken, or
the worst path of the clock pair if that is lower. When every bit of a Gray pointer arrives within
one period of the faster clock, a read sees at most one bit in transition, which is the pointer
skew rule of an asynchronous FIFO. The same bound keeps handshake data settled before the
synchronized request can load it. A source without a clock has no launching edge, so its
synchronizer has no bound.

The table below gives the crossings of carrier A and those shared by both carriers. Carrier B
has the same crossings on its own clocks, and its transmit start sequencer runs on tx_b_seq_clk.
Bits count the capturing flops of a group, and a block RAM counts as one. With the capture path
in the image the check finds 3,712 crossing paths in all, against 1,582 before it. Most of the
new ones run from the capture descriptors in LUT RAM into the controller's logic.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 10 18

   * - From, to
     - What
     - Kind
     - Bits
     - Bound
   * - rx_a to solve
     - receive FIFO write pointer
     - gray
     - 10
     - 8.33 ns
   * - solve to rx_a
     - receive FIFO read pointer
     - gray
     - 10
     - 8.33 ns
   * - rx_a to solve, solve to rx_a
     - receive FIFO reset hold
     - sync
     - 1 each way
     - 11.11 ns into solve, 8.33 ns into rx_a
   * - rx_a to solve, solve to rx_a
     - receive FIFO reset epoch and echo
     - gray
     - 6 each way
     - 8.33 ns
   * - rx_a to solve
     - receive FIFO memory
     - memory
     - 1 RAM
     - none
   * - solve to tx_a
     - transmit FIFO write pointer, advanced per whole frame
     - gray
     - 11
     - 8.33 ns
   * - tx_a to solve
     - transmit FIFO read pointer
     - gray
     - 11
     - 8.33 ns
   * - solve to tx_a, tx_a to solve
     - transmit FIFO reset hold
     - sync
     - 1 each way
     - 8.33 ns into tx_a, 11.11 ns into solve
   * - solve to tx_a, tx_a to solve
     - transmit FIFO reset epoch and echo
     - gray
     - 6 each way
     - 8.33 ns
   * - solve to tx_a
     - transmit FIFO memory
     - memory
     - 2 RAMs
     - none
   * - ctrl to solve
     - settings request, control liveness
     - sync
     - 2
     - 11.11 ns
   * - ctrl to solve
     - settings of chain A (regularization, enable)
     - handshake
     - 33
     - 11.11 ns
   * - solve to ctrl
     - settings acknowledge, settings delivered, domain in reset
     - sync
     - 3
     - 20.0 ns
   * - ctrl to sdram
     - capture settings request, control liveness
     - sync
     - 2
     - 10.0 ns
   * - ctrl to sdram
     - capture settings
     - handshake
     - 41
     - 10.0 ns
   * - sdram to ctrl
     - settings acknowledge, settings delivered, domain in reset
     - sync
     - 3
     - 20.0 ns
   * - ctrl to rx_a, solve, tx_a
     - counter snapshot request, control liveness
     - sync
     - 2 each
     - one destination period
   * - rx_a, solve, tx_a to ctrl
     - counter snapshot acknowledge
     - sync
     - 1 each
     - 20.0 ns
   * - rx_a, tx_a to ctrl
     - domain in reset
     - sync
     - 1 each
     - 20.0 ns
   * - solve, sdram to ctrl
     - settings-in-use snapshot request
     - sync
     - 1 each
     - 20.0 ns
   * - ctrl to solve, sdram
     - settings-in-use snapshot acknowledge
     - sync
     - 1 each
     - one destination period
   * - rx_a, solve, tx_a, sdram to ctrl
     - snapshots of counters and settings in use (solve: counters of the chain 228, settings in
       use 33; sdram: settings in use 41, CAPTURE_STATUS 32)
     - handshake
     - 96, 228 and 33, 32, 73
     - 8.33, 11.11, 8.33, 10.0 ns
   * - solve to sdram
     - capture slot write pointers and dropped-record count
     - gray
     - 8
     - 10.0 ns
   * - sdram to solve
     - capture slot read pointers and closed-record count
     - gray
     - 8
     - 10.0 ns
   * - sdram to solve
     - capture enable
     - sync
     - 1
     - 11.11 ns
   * - solve to sdram, sdram to solve
     - capture crossing reset hold
     - sync
     - 1 each way
     - 10.0 ns into sdram, 11.11 ns into solve
   * - solve to sdram, sdram to solve
     - capture crossing reset epoch and echo
     - gray
     - 6 each way
     - 10.0 ns
   * - solve to sdram
     - covariance and weight slots
     - memory
     - 3 RAMs
     - none
   * - solve to sdram
     - block shifts and slot descriptors, LUT RAM read by the controller
     - memory
     - 310
     - none
   * - sdram to ctrl
     - read-back FIFO write pointer
     - gray
     - 5
     - 10.0 ns
   * - ctrl to sdram
     - read-back FIFO read pointer
     - gray
     - 5
     - 10.0 ns
   * - sdram to ctrl, ctrl to sdram
     - read-back FIFO reset hold
     - sync
     - 1 each way
     - 20.0 ns into ctrl, 10.0 ns into sdram
   * - sdram to ctrl, ctrl to sdram
     - read-back FIFO reset epoch and echo
     - gray
     - 6 each way
     - 10.0 ns
   * - sdram to ctrl
     - read-back FIFO memory
     - memory
     - 40
     - none
   * - pins to sdram
     - sdram_dq into its input flip-flops
     - sync
     - 32
     - none
   * - rx_a to ctrl
     - clock activity toggle, link aligned
     - sync
     - 2
     - 20.0 ns
   * - pins to ctrl
     - spi_sck, spi_cs_n, spi_mosi
     - sync
     - 3
     - none
   * - PLL locks to ctrl, to the transmit start sequencers
     - lock
     - sync
     - 3, 1
     - none
   * - board reset, locks, ctrl, start sequencer to every domain
     - resets of rx_a, solve_a, tx_a, sdram, ctrl and the transmit start sequencer
     - reset
     - 13, 10, 13, 11, 3, 3
     - none
   * - ctrl to rx_a edge clock, solve to tx_a edge clock
     - ECLKSYNCB stop, CLKDIVF and gearbox reset
     - edge
     - 4, 5
     - none

The two synchronizers of a solver or SDRAM domain's reset state, one in its settings channel and
one in its snapshot, are identical and are merged by synthesis, so they share one entry.

The capture crossing of a chain is a pair of two-slot FIFOs in block RAM, with the slot
descriptors and block shifts in LUT RAM beside them. The controller reads a slot and its
descriptor only while the slot is committed, that is, between the write pointer's arrival and its
own read pointer's advance, so the LUT RAM outputs feed its logic like a FIFO memory read. The
pointers and the two counts leave their domain Gray-coded from flip-flops and pass three stages,
whose last is cleared while the crossing is not released. Both ends are reset in pairs by the
chain's solve domain and the sdram domain, as a FIFO is. The capture enable passes the same
stages as a level. The read-back FIFO is an asynchronous FIFO of the link kind between sdram and
ctrl.

sdram_dq is not a clock crossing but a synchronous input, timed by the SDRAM pin budget (pin
and bank plan, section SDRAM). The checker sees the pads as sources without a clock, so the input
flip-flops are listed as synchronizers. Each drives one register in the fabric and nothing else,
which is the structure of that kind.

The list names registers by their RTL names. The LUT mapping of yosys drops the name of a
flip-flop output that feeds only logic, and the flip-flop is then named after a neighbouring
cell. The synthesis script therefore marks every flip-flop output as kept between the two halves
of synth_ecp5 (``setattr -set keep 1`` on the Q nets of TRELLIS_FF after ``-run begin:map_luts``),
which costs 6 LUT4 in the whole image.

A paired FIFO reset works as follows. The side whose own domain is in reset is reset
asynchronously. The other side receives the request through a synchronizer and clears
synchronously. Both ports report full and empty until both sides have been released, and a
partial frame or record is discarded. The write side registers the request once more after its
synchronizer and takes its full flag from the registered fill level, so it reports full two
words early. The receive link writes only with four words free and the transmit side starts a
frame only with room for all of it, so neither reaches that margin.

Both ends of a settings handshake are cleared when either end's domain is reset. The end in reset
clears asynchronously and the running end synchronously, once it has seen the reset through a
synchronizer, so request and acknowledge come back equal and no setting is taken twice. A
snapshot taken twice does no harm, so the snapshot handshake is only restarted by a reset.

The counters are read in place. The control domain asks each counting domain for a snapshot and,
once it has arrived, asks again, and the counting domain loads its shadow register only on a
request. A shadow therefore holds still from its acknowledge until the next request, and the
register bus reads it without a copy on the control side. The request is withdrawn while the
counting domain is in reset, and the shadow has no reset, so a read of a domain in reset returns
its last snapshot.

The control domain's liveness passes two flops on the destination clock and the request three,
so a destination sees a control reset before the request level that the reset clears, and never
takes that level as a request. A request launched just before a control reset is still taken, for
up to two destination edges after the reset begins, so the request data has no reset and stays
as launched.

Forwarded-clock loss and restart
--------------------------------

Each receive clock, the forwarded clock after its CLKDIVF, drives a free-running 5-bit counter
that no reset reaches, and the counter's top bit, which toggles every 133 ns, is synchronized
into ctrl_clk. The supervisor of each carrier works in ctrl_clk cycles of 20 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Condition
     - Time
     - Action
   * - No toggle seen
     - 2 us
     - clock lost: the receive domain is held in reset and the loss is counted
   * - Steady toggling after a loss
     - 100 us
     - restart
   * - Link not aligned while the clock runs
     - 200 us
     - restart, not counted as a loss
   * - Restart request
     - 180 ns
     - the restart sequencer stops the edge clock, resets the CLKDIVF and restarts the edge clock
   * - After the restart request
     - 2 us
     - the receive domain is released, and the receiver aligns on idle words

Holding the receive domain in reset closes the receive FIFO and discards the carrier's partial
frame. Groups already complete are still solved and sent. The edge clock and its divider keep
running throughout, except for the 15 ctrl_clk cycles (300 ns) of the restart sequence, which is
too short to be taken for a loss. The restart after failed alignment covers dropouts shorter than
2 us, and a front end that powers up after the image is handled as a clock that returns. A loss
seen while the receive domain is already held is not counted again.

After a reset of the control domain the supervisor first watches each clock for 2 us. A clock
that toggles is adopted as running, without a hold or a restart, and one that does not is
treated as lost, without being counted. The synchronizer of the counter bit and the register of
its last level keep sampling through the control reset, so the first compare after the reset is
made between two levels of the bit and never against a reset value.

The first good frame follows the clock's return after 100 us of steady clock, 2 us of settling,
at most one group period of 83 us and one frame of 26 us, some 211 us in all, and its weight frame
about 184 us later. Both lie far inside the specification's limit of 64 groups (5.3 ms), and the
other carrier is never involved.

Transmit start
--------------

Each transmit link starts the same way after the board reset and after every lock of its PLL.
The sequencer sees the rising edge of the lock through a three-flop synchronizer. It stops both
edge clocks of the link at their ECLKSYNCB for five cycles, holds the CLKDIVF and both ODDRX2F in
reset for five more, releases them and waits five more, and then restarts the edge clocks, so
the divided clock and the gearboxes start in a known phase of the edge clock. The link sends idle
words from then on until a whole frame is in its FIFO.

A reset of tx_a or tx_b alone does not run the sequence, because the edge clock, the divider and
the gearboxes keep running and keep their phase through it.
