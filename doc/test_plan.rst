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
       double precision, leaf reciprocal accuracy at every seed-table edge, quantizer limits, an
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
     - every committed case, random blocks, the saturated corners, the leaf's directed cases
       (rounding saturation of row, column and Schur results, rank-one and imaginary pivots),
       layer exponents past both limits, back-pressure, reset in mid-traffic and new work in the
       first cycle after it
     - CI
   * - Link benches
     - receive alignment with drifting clocks and pair skew, CRC and length verdicts, link resets
       in mid-frame; transmit start after lock, resets and reference loss in mid-frame through a
       bit-level receiver; FIFO paired reset under random resets of either side; PLL output
       frequencies and phases
     - CI
   * - Register-bus benches
     - reads, writes, refused writes, stale reads, each domain reset alone with writes swept
       across its release, clock loss and restart, the settings-channel counterexamples of the
       model check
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
       pivot, counters and registers
     - CI
   * - Long top-level run
     - 66 evenly spaced groups per carrier at 12,000 a second: no drop, cycles per inversion,
       lane-busy fraction, latency against 300 us
     - ``make sim-long``
   * - Resets run
     - each domain reset alone in mid-traffic through the RESET register, the other carrier
       undisturbed, no stale or repeated frame
     - ``make sim-resets``
   * - Clocks run
     - a forwarded clock lost for 1 ms and for 1 us and a late front end, each resuming within 64
       groups with the other carrier undisturbed
     - ``make sim-clocks``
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

Planned
-------

* Loss of lock of each PLL at the top level, with the other carrier's weights unaffected.
* A register access in the first cycle after each domain's reset ends, at the top level (the unit
  benches cover it for their own ports).
* A solver-domain reset with a non-default regularization at the top level, the next weight
  frame's H4 and weights checked.
* The capture FIFOs once the SDRAM controller exists: a solve_a reset while the controller runs,
  clearing only the FIFO's read side synchronously, with carrier B's records undisturbed; host
  read-back refused during an armed capture.
* An RTL bench at the row panel's exponent extremes.
* Hold and the routed crossing bounds on four seeds, the I/O timing report, and the bitstream.
  Seed 3 of four commits and seed 7 of one have been routed, with no hold violation reported and
  every crossing within its bound (runs/pnr-2026-12-21.md). The missed solver clock keeps the
  release from writing a bitstream.
* A leaf case whose P' exponent reaches the 10-bit clamp of the leaf port. Seeded searches of
  30,000 to 100,000 blocks reached 332 at most, and the model does not clamp, so the unit bench,
  which compares 10 bits, would need a change for such a case.
