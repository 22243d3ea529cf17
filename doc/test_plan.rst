Verification plan
=================

The image is verified against the bit-exact model at three levels: the model itself against the
specification, each arithmetic and link unit against the model, and the whole image at its pins.
Every check below exits with an error when it fails or cannot run, and each was seen to fail once
on a bad input. The checks marked CI run in ``make ci``. The others are make targets run outside
CI, and the planned ones do not exist yet.

Model
-----

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Covers
     - Runs
   * - Model unit tests
     - arithmetic primitives on hand-worked values, CRC check values and bit flips, both frames
       and the capture record word by word, covariance exactness at saturation, engine against
       double precision, leaf reciprocal accuracy at every seed-table edge, the leaf's port
       exponent limit and its directed cases against a fresh model run, quantizer limits, an
       independent integer reading of every committed vector
     - CI
   * - Schedule checker
     - bank port conflicts, fetch and write-back latency, forwarding, read-after-write and
       write-after-read order, group-bus conflicts, the leaf deadline; planted hazards
     - CI
   * - Vector check
     - the committed vectors equal a fresh run of the model
     - CI
   * - Accuracy study
     - the accuracy bar over 10,000 generated solves, per decade of condition number (200 solves
       in CI)
     - CI, ``make accuracy``
   * - Settings-channel model check
     - ownership, data, order and progress of one settings channel under independent resets, at
       message and cycle level
     - ``make model``

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Covers
     - Runs
   * - Covariance bench
     - every committed case with random stalls, a back-to-back pair, bad-ended and short frames,
       flags, estimate read-back, counters; slot exhaustion, reset in mid-covariance and a frame
       in the first cycle after it
     - CI
   * - Engine benches
     - every level's write-back, the copy, exponents, flags and every pivot block; a 700-cycle
       leaf that stalls the levels; copy stalls; back-to-back problems; reset in mid-inversion and
       a load in the first cycle after it
     - CI
   * - Leaf and weight-product benches
     - every committed case, random blocks, the saturated corners, the leaf's corner cases
       (rounding saturation of row, column and Schur results, rank-one and imaginary pivots),
       P' exponents at both ends of the 10-bit port field and past each, a Schur result of
       exactly -2**k whose rounding a two's-complement bit length would move, every bit of the
       leaf port compared (index order, last, flag, exponent as a whole word), layer exponents
       past both limits, back-pressure, reset in mid-traffic and new work in the first cycle
       after it
     - CI
   * - Link benches
     - receive alignment with drifting clocks and pair skew, CRC and length verdicts, link resets
       in mid-frame; transmit start after lock, resets and reference loss in mid-frame through a
       bit-level receiver; FIFO paired reset under random resets of either side; PLL output
       frequencies and phases
     - CI
   * - Register-bus benches
     - reads, writes, refused writes, stale reads, every counter offset of both carriers, unused
       and read-only bits, each lock in STATUS, ERROR bits cleared one at a time, each domain
       reset alone with writes swept across its release, clock loss and restart, the
       settings-channel counterexamples of the model check
     - CI

Image
-----

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Covers
     - Runs
   * - Lint
     - Verilator with every warning, Icarus elaboration of the whole image
     - CI
   * - Short top-level run
     - the smoke set at the pins of both carriers with drifting clocks: every weight word, a
       back-to-back pair, a CRC error in mid-group on one carrier, saturating samples, a clamped
       pivot, counters; before traffic every register of the map, with unused and read-only
       bits, unmapped addresses, ERROR bits 1 and 2 raised through the read-back port and
       cleared one at a time, and host_irq; a capture with a record count of two, CAPTURE_STATUS,
       the two records opened at the pins and the first 24 words of each read back (both
       parts' headers with the final C0, and the first covariance words); each part's WRITEs at
       the pins, one a cycle while its row is open and each record within 824 cycles without
       refresh
     - CI
   * - Long top-level run
     - 66 evenly spaced groups per carrier at 12,000 a second: no drop, cycles per inversion,
       lane-busy fraction, latency against 300 us; both carriers captured from the first group
       to the last, CAPTURE_STATUS with no drop, every record read back and compared word for
       word in the order the pins show them opened, write rate within 2% of 606.7 Mb/s, bus busy
       at most 22%, every refresh interval at most 757 cycles
     - ``make sim-long``
   * - Capture run
     - carrier A alone armed after power-up (``0x0000_0003``), its records only, with the
       WRITE spacing and record cycles of the short run; a ring of 7 records and 36 groups per
       carrier: more than two turns of the ring, then the
       whole ring read back oldest first against the last openings at the pins; read-back
       refused while armed with the pointer kept (ERROR bit 2) and refused while records are
       open after a disarm (ERROR bit 1); a record count of 4 with a solve_a reset timed at the
       pins into carrier A's weight words, the cut record and the other open ones of carrier A
       incomplete, carrier B's complete, no record opened past the count; an sdram reset timed
       into a record's covariance words, a CAPTURE_CTRL write in the first control cycle after
       it, and the capture restarted at record 0
     - ``python3 tb/top/run.py --capture``
   * - Resets run
     - each of the seven RESET bits in mid-traffic, sdram included, the other carrier
       undisturbed, no group lost that begins after the release, no stale or repeated frame;
       the first access to the domain's own register (the earliest the host port allows, about
       1 us after the release); after each solve reset the next weight frame, H4 included,
       with the regularization that only the settings resend delivers; the capture setting
       resent after the sdram reset
     - ``make sim-resets``
   * - Clocks run
     - a forwarded clock lost for 1 ms on each carrier and for 1 us on carrier A, and a late
       front end, each resuming within 64 groups with the other carrier undisturbed; a receive
       counter read in the first control cycle after the receive domain's release
     - ``make sim-clocks``
   * - Lock-loss run
     - each PLL's reference stopped for 60 us in mid-traffic: the lost domains held (STATUS,
       RESET, a refused write, a stale read, a still transmit clock pair, a silent host port
       without the control domain), their release time, the copies reloaded after a control
       reset, the carriers that the PLL does not clock undisturbed, no group lost that begins
       after the release; an access in the first control cycle after solve_a, solve_b, tx_a,
       tx_b and ctrl leave reset; carrier A's forwarded clock stopped for good with its
       activity bit at 1 and then at 0, each followed by two control resets through PLL_LL,
       after which counter 8 reads 0 and STATUS bit 8 is clear, carrier B undisturbed; a
       READ_INDEX write and an ID read whose spi_cs_n is low and spi_sck high through a control
       reset, decoded from the next rising edge
     - ``python3 tb/top/run.py --locks``
   * - Four-state run
     - no unknown output after reset, in Icarus
     - ``make four-state``
   * - Coverage
     - RTL line coverage of the short run, reported per file; the 90% bar is read from the report
       and not enforced by the target
     - ``make coverage``
   * - Synthesis and pack
     - the whole image maps to the device, fits it, every clock constraint reaches its net and
       every link's edge clock lands where the clock plan puts it
     - CI
   * - Clock crossings
     - every crossing of the synthesized netlist against the committed list: no crossing
       unlisted and no entry unmatched, no logic before a synchronizer's first stage and no
       other load on it; with a routed design and its detailed timing report, every Gray pointer
       and handshake within one period of the faster clock and every synchronizer input within
       one destination period; the tool's tests on small netlists, most of them failing inputs
     - CI (netlist), ``make crossings-routed`` (routed)
   * - Netlist smoke run
     - the short top-level run on the synthesized netlist with yosys's cell models and
       behavioural block RAM and multiplier models, which checks the block RAM contents that the
       synthesis front end reads
     - ``make smoke``
   * - Planted faults
     - faults drawn from a fixed list of operators into copies of the pin table, LPF, RTL and
       model must each be caught
     - CI
   * - Place and route
     - every constrained clock against its target, the worst paths, utilization and a picture of
       the placement, for one seed; ``make pnr-seeds`` places four
     - ``make pnr SEED=n``

Every top-level run has the SDRAM model on the SDRAM pins, behind the board delays of the SDRAM
timing budget in the pin and bank plan: the late corner (clock pin 5.0 ns) in the long, resets,
clocks and lock-loss runs, the early corner (3.0 ns) in the short and capture runs. Any violation
that the model reports fails the run, and the model is told of each reset of the sdram domain.
Bus figures are taken from the commands at the part.

A register access in the first control cycle after a reset can be made at the pins only when
the reset outlasts the 16 spi_sck cycles (1.3 us) that a request takes to arrive. A RESET bit
holds its domain for about 0.5 us, so the resets run makes the earliest access the host port
allows instead. The sdram domain leaves reset about 60 ns after the control domain when PLL_LL
locks again, so the lock-loss run reaches it with its second access. The register-bus bench
sweeps writes across the release of solve_a, solve_b and sdram, checks that one of each lands in
the first cycle, and starts a transaction in the first cycle after a control reset. The capture
run holds the sdram domain's reset synchronizer set for 6 us after its RESET pulse, so that a
held CAPTURE_CTRL write lands in the first cycle after the release.

The long run reads its 132 records back with PLL_UL, PLL_UR and both front ends stopped, after
every traffic check, because the read-back alone takes 490 ms of simulated time.

Planned
-------

* An RTL bench at the row panel's exponent extremes.
* Hold and the routed crossing bounds on four seeds, the I/O timing report against the routed
  delays, and the bitstream. nextpnr stops on a missed clock without writing its report, so the
  closing runs of 24df7f5, where solve_clk and sdram_core_clk miss, have neither a hold figure
  nor a routed crossing check (runs/pnr-2026-12-21-b.md).
