Uplink weight solver specification
==================================

The image computes, for every resource group of each of two carriers, the regularized minimum
mean square error combining weights of a 32-antenna uplink. A group is made of 16 pilot vectors
:math:`y_p` and an 8-layer channel estimate :math:`h_l`, each over the 32 antennas. The image forms

.. math::

   R = \sum_{p=0}^{15} y_p y_p^H + \rho I, \qquad W = R^{-1} H, \qquad H = [h_0 \ldots h_7],

where :math:`\rho` is the carrier's regularization register, and returns the 32x8 weights
:math:`W` to the combiner. Every arithmetic step below is defined bit exactly. The bit-exact model
implements these definitions, and the RTL must reproduce the model's weights word for word.

Each carrier has its own chain of units from its receive link to its transmit link, all of it on
the 90 MHz solver clock except the two links. The chains share only the solver clock, the SDRAM
capture controller and the register bus, and none of these can hold a chain back. The ports,
frames and registers are specified in the interface specification, and the clocks, resets and
crossings in the clock and reset plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 12 32

   * - Unit
     - Count
     - Clock
     - Multipliers
     - Main memory
   * - Receive link, framing, CRC
     - 2
     - rx_a, rx_b
     - 0
     - receive FIFO into the solver clock
   * - Covariance accumulator, estimate staging
     - 2
     - solve_a, solve_b
     - 8
     - two pilot slots, estimate ring of four groups
   * - Block Gauss-Jordan engine, nine lanes
     - 2
     - solve_a, solve_b
     - 36
     - matrix store of nine banks holding two problems, inverse copy
   * - Leaf inverter
     - 2
     - solve_a, solve_b
     - 4
     - reciprocal seed table
   * - Weight product, quantizer
     - 2
     - solve_a, solve_b
     - 8
     - weight buffer
   * - Transmit link
     - 2
     - tx_a, tx_b
     - 0
     - transmit FIFO from the solver clock
   * - SDRAM capture controller
     - 1
     - sdram
     - 0
     - capture FIFO per carrier, read FIFO
   * - Register bus, clock and link supervisor
     - 1
     - ctrl
     - 0
     - register file

A group passes through the chain in this order:

1. The receive link aligns each data pair on idle words, collects a frame, checks its length and
   CRC and passes its words through the receive FIFO into the solver clock.
2. The covariance unit writes the pilots into a free pilot slot and the estimates into a free
   estimate slot as they arrive. When the frame has ended good it accumulates the covariance,
   adds the regularization, normalizes every 4x4 block and loads the result into the engine.
3. The engine inverts the matrix in place by block Gauss-Jordan elimination, calling the leaf
   inverter for the inverse of each pivot block. The last level also writes the inverse copy.
4. The weight product multiplies the inverse by the estimate, quantizes the weights and writes a
   whole weight frame into the transmit FIFO.
5. The transmit link sends the frame once it is complete in the FIFO.

The engine loads the next problem while it runs the current one. A loaded block element passes
a two-word load stage, whose ready flag is a register, and is written into its bank through the
bank's port when the bank's lane is not writing back. A bank promises its port a cycle ahead: a
write-back begins and ends only after phase 1 of a tick, so outside that cycle the next cycle's
write-back is known. A write-back held by a freeze keeps its bank closed to loads until the
engine runs again. The slot of the running problem is closed to loads, and a new problem starts
only when both registers of the load stage are empty.

Rates
-----

A carrier delivers 12,000 groups per second, so a group arrives every 83.3 us, which is 7,500
solver cycles. The covariance, the inversion and the weight product each work on a different
group at the same time: while the covariance of group n+1 is accumulated, group n is inverted and
the weights of group n-1 are formed. Every stage must therefore finish a group in fewer than 7,500
cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 24

   * - Stage
     - Work per group
     - Rate
     - Cycles at 90 MHz
   * - Covariance
     - 528 upper entries x 16 pilots = 8,448 CMAC
     - 2 CMAC per cycle
     - 4,224 (56% of the period)
   * - Inversion
     - 8 levels of 77 lane operations of 64 cycles
     - 9 lanes
     - 6,000 target (80%), 7,168 limit
   * - Weight product
     - 32x32 by 32x8 = 8,192 CMAC, then quantization
     - 2 CMAC per cycle
     - 4,096 + 128 = 4,224 (56%)

A level of the inversion performs 63 block operations (7 row panel, 49 Schur, 7 column panel),
each a 4x4 by 4x4 complex product of 64 CMAC, so the useful work of an inversion is 8 x 63 x 64 =
32,256 CMAC. The nine lanes are half busy with that work at 32,256 / (9 x 0.5) = 7,168 cycles,
which is the limit. The panel operations run as two passes (see Engine), so a level takes 77 lane
operations, nine rounds of 64 cycles or 576 cycles. A forwarding bubble and the pipeline drain
bring the level budget to 700 cycles. Eight levels and the first pivot inverse of about 400 cycles
give the 6,000-cycle target, which leaves 20% of the group period as margin.

The engine also runs the pivot store A(k,k) = P' as a two-pass lane operation against an
identity operand, so a level holds 79 lane operations and the lane-busy counter of an engine,
which counts lane cycles of every pass, reads 8 x 79 x 64 = 40,448 per inversion. The half-busy
bar is judged on the useful work, so a run passes when every inversion takes at most 7,168
cycles. The schedule is generated for a leaf that delivers P' within 379 cycles of the last
pivot element (see Leaf inverter). It takes 672 cycles for levels 0 to 6 and
800 for level 7, whose write-back the inverse copy paces, so an inversion takes 5,904 cycles,
inside the 6,000-cycle target (schedule report of the model, and the engine's cycle counter,
which reads 5,905 in the top-level runs). A slower leaf stalls the engine but never changes
its results: with a 400-cycle leaf an inversion takes 6,072 cycles.

Latency
-------

The specification's latency limit is 300 us from a group's last input word, its CRC word, to the
last word of its weight frame on the line. The covariance starts at the frame's CRC verdict and
not at its last pilot, because a frame can still be discarded at its CRC word. Each step below
starts when the one before it has ended. The inversion is that of the generated engine schedule,
and the weight product figure is the unit's measured count from accepting a group to its CRC
word.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Time
   * - CRC verdict on the idle word after the CRC word, receive FIFO crossing
     -
     - 0.2 us
   * - Covariance: 4,224 cycles of accumulation, then the pipeline and the loading of the last
       block into the engine
     - 4,260
     - 47.3 us
   * - Inversion by the generated schedule, in ticks of 16 cycles
     - 5,904
     - 65.6 us
   * - Weight product, quantizer and weight frame written into the transmit FIFO
     - 4,522
     - 50.2 us
   * - Weight frame of 263 words on the line at 480 Mb/s, after at most one idle word
     -
     - 17.6 us
   * - Total, engine free
     -
     - 180.9 us
   * - Total, group waiting one whole inversion behind its predecessor
     -
     - 246.5 us

The margin is 53.5 us. The long top-level run measures 181.0 us for a group on the grid and
220.9 us at most. A group waits when its frame follows the one before it by less than a
covariance and an inversion. It then waits first for the covariance unit and then for the
engine, which takes a new problem only after the weight product has accepted the previous
inverse. Worked through with the figures above, a back-to-back pair followed by frames on the
group grid delays the group after the pair most, by about 54 us in all, and later groups by less.
The queue is bounded by the estimate ring, because a group keeps its estimate slot until its
weight product has copied the estimate, so a frame that arrives behind four such groups is
dropped (see Staging).

Staging
-------

Pilots and estimates are staged separately. Both kinds of slot are taken in arrival order when a
frame's first word (H0) arrives. A frame that finds the next pilot slot or the next estimate slot
still taken is dropped whole and counted, because a link cannot be held off. A discarded frame
returns its slots at once.

A pilot slot is held from H0 to the last accumulation of its covariance, 25.8 us of frame up to
the CRC verdict and 47.0 us of covariance, 72.8 us in all. This is less than one group period, so
two slots cover an evenly spaced stream and one frame arriving early. The slot is held longer
only while the previous group waits for the engine, because the covariance then stops after its
first block until the engine takes the previous problem.

An estimate slot is held from H0 to the end of the weight product, which reads it. The latency
limit bounds that end at 300 - 17.6 = 282.4 us after the CRC word, so a slot is held at most
25.8 + 282.4 = 308 us, 3.7 group periods, and the ring holds four groups. At the budgeted worst
case of 246.5 us a slot is held 25.8 + 246.5 - 17.6 = 254.7 us, 3.1 periods.

Resources
---------

The multipliers follow from the rates. A complex multiply-accumulate per cycle takes four
MULT18X18D, so the covariance and the weight product take 8 each and the nine lanes 36, and the
leaf inverter has 4. The 24-bit store needs no more, because every operand that reaches a
multiplier is at most 18 bits wide. The 18x20 Schur product and the 20x16 weight product put the
upper 18 bits of the 20-bit operand on the multiplier and add the product of its two low bits by
shift and add. A chain therefore uses 56 MULT18X18D and the image 112 of 156. Every multiplier
holds its operands and its product in its own input and output registers, so the flip-flops that
held them in the logic are no longer needed, apart from a copy of each lane's X operand for the
low-part adders.

Every block RAM of the solver units and every multiplier is instantiated through two wrappers,
because yosys infers neither the DP16KD output register nor the MULT18X18D registers. A block RAM
read takes two cycles from address to data, through the output register, and a multiply takes
two cycles, with operands and product registered in the block. Each memory keeps the block count
that inference gave it, except the inverse copy (see below).

A DP16KD block RAM holds 18 Kbit and is at most 36 bits wide at 512 words, so a store word of
48 mantissa and 8 exponent bits takes two of them side by side. The block RAMs of a chain:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Memory
     - Size
     - DP16KD
   * - Receive FIFO
     - 512 x 34 bits
     - 1
   * - Pilot slots
     - 2 slots x 512 words x 32 bits, held three times for three reads a cycle
     - 6
   * - Estimate ring
     - 4 slots x 256 words x 32 bits
     - 2
   * - Covariance block buffer
     - 2 blocks in conversion, 36-bit sums (the 37th bit is rebuilt on reading)
     - 1
   * - Matrix store
     - 9 banks x 512 x 56 bits, two problems of 1,024 elements, each word with its block
       exponent
     - 18
   * - Lane memories
     - 9 lanes x (X and P' 1, S operands 2, D operands and the lane's op table 2)
     - 45
   * - Tick sequence
     - one 107-bit word per tick of 16 cycles, the lanes' capture strobes among its fields
     - 3
   * - P' buffer
     - 16 x 72 bits, one word per element of P'
     - 2
   * - Inverse copy
     - 2 halves x 512 x 40 bits, written two elements a cycle, exponents in a register file
     - 4
   * - Leaf inverter
     - reciprocal seed table, working matrix, Schur panel operands
     - 6
   * - Weight product
     - accumulators, normalized weights, weight frame queue
     - 7
   * - Transmit FIFO
     - 1,024 x 33 bits
     - 2
   * - Chain
     -
     - 97

The register bus has none, and the SDRAM capture controller takes 6 for the two crossings, so the
image takes 200 (whole-design pack of 24df7f5). Commit 461a133 took 192, with the inverse copy in
three block RAMs of two read and write ports, which the registered reads cannot keep because their
memories have one write port. Against the LFE5U-85F:

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Resource
     - Requirements' estimate
     - Derived
     - Device
     - Fill
   * - Logic cells (LUT4)
     - 43,900
     - 67,285 after packing
     - 83,640
     - 80.4%
   * - Flip-flops
     -
     - 57,689 after packing
     - 83,640
     - 69.0%
   * - DP16KD
     - 112
     - 200
     - 208
     - 96%
   * - MULT18X18D
     - 112
     - 112
     - 156
     - 72%

The block RAMs exceed the estimate by 88, in the wider store and copy, the lane memories that
hold the engines' operands, op tables and P' instead of LUT RAM, and the three pilot copies, and
8 stay free. The logic is taken from the whole-design pack of 24df7f5, not derived. It is 53%
above the requirements' estimate, mostly in the engines, whose 24-bit store and 48-bit combine
are wider than the estimate assumed, and in the capture path (about 5,400 logic cells against
1,800). The flip-flops matter as much as the logic, because nextpnr-ecp5 puts
the eight flip-flops of a logic tile on one clock and one LSR net: the image's flip-flops need at
least 7,410 of the 10,455 tiles (71%), and at 88% neither placer finished.

Number format
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Format
   * - Pilot and estimate samples
     - 16-bit signed I and Q
   * - Covariance
     - exact 37-bit signed I and Q, regularization added to the diagonal
   * - Engine store
     - 24-bit signed I and Q mantissas, one signed 8-bit exponent per 4x4 block
   * - Multiplier operands
     - 18-bit, rounded from the store when fetched
   * - Row-panel results
     - 20-bit, held left-aligned in the 24-bit store field
   * - Pivot inverse P'
     - 35-bit signed I and Q mantissas, one signed 10-bit exponent, applied as two 18-bit words
   * - Lane sums
     - exact block products of 39 or 40 bits, 48-bit accumulation
   * - Leaf numbers
     - 35-bit signed I and Q mantissas, one exponent per element
   * - Inverse copy
     - 20-bit signed I and Q mantissas under the store exponent
   * - Weights
     - 16-bit signed I and Q, one exponent per layer

The store is wider than the multipliers because of cancellation in the Schur update. Near
condition number 10,000 the result of ``D - X Y`` is far smaller than ``D``, and the rounding of
``D`` and of the row-panel result ``Y``, each relative to its own block maximum, decides how well
the interferers are nulled. An 18-bit store passes only about 92% of solves in the decade from
1,000 to 10,000. The multipliers stay 18x18, because the rounding of ``X`` costs little. The
row-panel result is kept to 20 bits and enters the Schur product at that width, which takes a
2-bit shift-and-add beside each lane multiplier instead of a second multiplier. P' is carried to
35 bits because rounding the inverse of an ill-conditioned pivot block to 18 bits loses several
decibels near condition number 10,000. The inverse copy is 20 bits wide, since an 18-bit copy
becomes the next limit of the weight product.

A store element is therefore 48 bits wide in the store banks and on the crossbar, and an inverse
copy element 40 bits.

Arithmetic primitives
---------------------

All quantities are integers. A block is a set of complex values :math:`(re, im)` that share one
exponent :math:`e`, and stands for :math:`(re + j\,im)\,2^e`. The shift ``>>`` is arithmetic, so
it rounds towards minus infinity, and any shift distance is allowed (a right shift of 63 or more
gives 0 or -1). Every unit is defined through the four primitives below.

**Significant bits.** ``nb(v)`` is ``bit_length(v)`` for ``v >= 0`` and ``bit_length(~v)`` for
``v < 0``, so ``nb(0) = nb(-1) = 0`` and ``v`` fits ``nb(v) + 1`` signed bits. For a complex value
or a block, ``nb`` is the largest over every re and im.

**Rounding shift.** ``round_shift(v, n)`` is ``v << -n`` for ``n <= 0`` and
``(v + (1 << (n - 1))) >> n`` for ``n > 0``, which rounds half up.

**Normalization.** ``normalize(values, ex, M)`` returns mantissas of ``M`` signed bits and an
exponent:

1. If every re and im is 0, the mantissas are 0 and the exponent is ``EZ``.
2. Otherwise ``n = nb(values) - (M - 1)``, which can be negative (an exact left shift).
3. Each mantissa is ``round_shift(v, n)``, and a result above ``2**(M-1) - 1`` is set to
   ``2**(M-1) - 1``. Only this positive overflow can occur.
4. The exponent is ``ex + n``.

**Combination.** ``combine(terms, g, W)`` adds terms of different exponents into one accumulator
of exponent ``ex``. A term is ``(value, e, width)``, where ``value`` fits ``width`` signed bits. A
term is dropped before anything else when one of its operand blocks is the zero block. This is
decided by that operand's zero flag, never by comparing a term exponent with ``EZ``, because a sum
of live exponents, and the exponent of P', can equal -128. Then

.. code-block:: text

   top = max(e_t + width_t) over the remaining terms
   ex  = top + g - W
   acc = sum of (value_t << (e_t - ex)) if e_t >= ex, else (value_t >> (ex - e_t))

The guard ``g`` is fixed per operation, so ``ex`` depends on the exponents only and never on the
data. If every term is dropped, the result is the zero block. Term exponents and ``top`` span -616 to 700 in the
engine's panel operations, so the RTL carries them in at least 11 signed bits.

**Engine blocks.** An engine block has 24-bit signed mantissas and an exponent in -127 to 127. The
exponent ``EZ = -128`` marks the zero block, whose mantissas are all 0, and is its zero flag.
Whenever a block is normalized into the store, an exponent above 127 is set to 127 and the
problem's overflow flag is set, and an exponent below -127 turns the block into the zero block. A
result normalized to ``M < 24`` bits is held left-aligned. Its mantissas are shifted left by
``24 - M``, its exponent is reduced by ``24 - M``, and the rules above apply to that stored
exponent.

**Narrowing.** ``narrow(block, n)`` is the ``n``-bit multiplier operand of a stored block. Each
mantissa becomes ``round_shift(m, 24 - n)``, a result above ``2**(n-1) - 1`` is set to
``2**(n-1) - 1``, and the exponent becomes ``e + 24 - n``. That exponent is not clamped and exists
only inside a lane or the leaf. The narrowed zero block is the zero block, with all mantissas 0
and exponent ``EZ``.

Covariance and regularization
-----------------------------

Pilot ``y[p][a]`` (p = 0 to 15, a = 0 to 31) and estimate ``h[l][a]`` (l = 0 to 7) samples are 16-bit
signed. For ``i <= j`` the covariance is exact:

.. code-block:: text

   R[i][j].re = sum over p of (y[p][i].re * y[p][j].re + y[p][i].im * y[p][j].im)
   R[i][j].im = sum over p of (y[p][i].im * y[p][j].re - y[p][i].re * y[p][j].im)
   R[i][i].re = R[i][i].re + reg

``reg`` is the carrier's 32-bit unsigned regularization, latched once per group when its
covariance starts. Every value is below ``2**36`` in magnitude, so 37 signed bits hold it, and the
lower triangle is the conjugate of the upper.

The matrix is loaded into the engine as an 8x8 grid of 4x4 blocks. Block (bi, bj) holds rows
4bi to 4bi+3 and columns 4bj to 4bj+3, its elements in row-major order (index 4r + c). Each block
with ``bi <= bj`` is ``normalize(block, 0, 24)``, and block (bj, bi) is the conjugate transpose of
its mantissas with the same exponent. The diagonal blocks are normalized whole, so their lower elements are
rounded from the exact conjugates. A mirrored
imaginary mantissa of ``-2**23`` would become ``2**23``, which has no 24-bit code, so it is set to
``2**23 - 1``. Note that the negation follows the rounding, so a rounding tie in an imaginary
part rounds up in block (bi, bj) and down in block (bj, bi).

Engine
------

The engine performs eight levels k = 0 to 7 of block Gauss-Jordan elimination in place on the
8x8 grid of blocks ``A``:

.. code-block:: text

   P'      = leaf(narrow(A[k][k], 18))
   A[k][J] = P' . narrow(A[k][J], 18)                  J != k          row panel, two passes
   A[I][J] = A[I][J] - narrow(A[I][k], 18) . A[k][J]   I != k, J != k  Schur update
   A[I][k] = -(narrow(A[I][k], 18) . P')               I != k          column panel, two passes
   A[k][k] = normalize(P', ep, 24)

The Schur update uses the new ``A[k][J]`` and the old ``A[I][k]``. After level 7, ``A`` holds the
inverse, all 64 blocks of both triangles.

Every lane operation produces one output block as ``normalize(acc, ex, M)`` with the engine block
rules, where ``(acc, ex)`` comes from ``combine`` with ``W = 48`` and ``g = 1``. ``M`` is 20 for
the row panel, whose result is held left-aligned, and 24 for the Schur update, the column panel
and the pivot store. The 16 elements of an output block are normalized together. A block product
``S = X . Y`` is the exact complex sum ``S[r][c] = sum over k of X[r][k] * Y[k][c]`` (k = 0 to 3),
39 bits wide for two 18-bit operands and 40 bits for an 18-bit ``X`` and a 20-bit ``Y``.

The Schur update takes its ``Y``, a row-panel result of the same level, at 20 bits. Its operand
is the stored mantissa shifted right by 4, which is exact because the low 4 bits are 0, with the
exponent ``eY + 4``. The lane forms each 18x20 product as the 18x18 product of the upper 18 bits
of ``Y`` plus ``X`` times the lower 2 bits, added by shift and add.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - Terms
   * - Schur
     - ``(-S, eX + eY, 40)`` with ``S = X . Y``, ``X`` the 18-bit and ``Y`` the 20-bit operand,
       and ``(D, eD, 24)`` for the stored block updated
   * - Row panel
     - ``(S_hi, ep + eY + 17, 39)`` and ``(S_lo, ep + eY, 39)``, with ``S_hi = P'_hi . Y`` and
       ``S_lo = P'_lo . Y``, ``Y`` the 18-bit operand
   * - Column panel
     - ``(-S_hi, eX + ep + 17, 39)`` and ``(-S_lo, eX + ep, 39)``, with ``S_hi = X . P'_hi`` and
       ``S_lo = X . P'_lo``, ``X`` the 18-bit operand

The exponents ``eX`` and ``eY`` in the table are those of the operands as they enter the
multipliers, after narrowing.

Each 35-bit mantissa ``m`` of P' is split into ``hi = m >> 17``, a signed 18-bit word, and
``lo = m & 0x1FFFF``, a 17-bit word fed to the multiplier as a non-negative 18-bit value, so that
``m = hi * 2**17 + lo``. Negation is exact. A zero ``X`` or ``Y`` drops its product term, so a panel
operation on a zero block gives the zero block. The exponent ``ep`` of P' is 10 bits signed, -512
to 511, and every value in that range is legal, -128 included. P' is never the zero block.

The engine holds block (bi, bj) in bank (bj - bi) mod 9, and lane m computes every block of bank
m, so a bank holds 7 or 8 blocks of each of the two problems and a lane always writes back into
its own bank. Time runs in ticks of 16 cycles. In every tick each bank's bus carries one
16-element transfer, either a scheduled read or its lane's write-back, and the buses are gathered
into three group buses (bank b on group bus b mod 3) from which each lane selects. A generated
schedule ROM holds, for every tick, the reads, the write-backs and each lane's capture strobes;
the schedule generator and its cycle-by-cycle checker in the model produce and check it. The leaf
hands P' to a shared buffer that broadcasts it into a pivot memory in every lane. When P' has not
arrived by its broadcast tick, or the weight product still reads the inverse copy when the last
level starts writing it, the whole engine stops for that cycle, so the order of the schedule
holds at any leaf speed. The pivot store A(k,k) = P' runs as a two-pass lane operation against an
identity operand.

Every block RAM of the engine is read through the output register of its DP16KD, so a read takes
two cycles from the address entering the block to the data leaving its register, and every
multiplier holds its operands and its product in the input and output registers of its
MULT18X18D. A register that fed or took a hard block before now lies inside it, so the lane's
arithmetic from operand to write-back keeps its length and the tick ROM is unchanged. The
crossbar is registered at the bank (the bank bus), on each of the three group buses and at the
lane, and the own bus of each lane and the pivot broadcast carry one more register each so that
every capture path has the same length. The schedule relies on the figures below, in solver
cycles.

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - From, to
     - Cycles
     - Set by
   * - Bank read address, element on the bank bus
     - 3
     - store output register, bus register
   * - Op end, bank write of element 0
     - 18
     - lane pipeline
   * - Bank write, the same element on the bank bus
     - 1
     - bus register
   * - Element on a bus, written into the X and P' memory
     - 5
     - group bus, lane capture, narrowing adder
   * - Element on a bus, written into the S or D memory
     - 3
     - group bus or own bus register, lane capture
   * - Op cycle, X, P' or S read address into its block
     - 1
     - read address register beside the block
   * - Schur op, address of D element e into its block
     - 4e + 5
     - D output register held a second cycle
   * - Element on bank 0's bus, pivot port of the leaf
     - 1
     - piv registers
   * - P' buffer address, word on the pivot bus
     - 3
     - buffer output register, pivot bus register
   * - Last P' element from the leaf, earliest broadcast tick
     - 2
     - pivot ready register

The engine testbench counts every figure of the table in the RTL. Op cycle 0 of an operation
that starts at tick t is cycle 16t. Its read addresses are formed
from the op cycle's control and registered beside the blocks, so the address of op cycle c enters
its block in cycle 16t + c + 1. A capture for an operation is taken off the bus from three cycles
after the start of the operation before it up to three cycles after its own start, in bus time.
A word of a lane memory, of a bank or of the P' buffer is never read and written in one cycle.
Against the generated schedule the checker accepts S and D captures up to two cycles later and X
and P' captures up to 13 cycles later than the figures above, X, P' and S addresses from two
cycles earlier to ten later, and D addresses from 4e - 10 to 4e + 23. The first failures beyond
these are reads that find a wrong version of their operand or meet its write.

The P' buffer holds element i of P' as one 72-bit word, the high halves read for broadcast entry
i and the low halves for entry 16 + i. Entry n is addressed in cycle 16p + n of a broadcast that
starts at tick p and is on the pivot bus three cycles later, and entry 0 is addressed in every
cycle outside a broadcast. The leaf writes element i 2 (15 - i) cycles before its last element,
and that word must not be written before the broadcast of the level before has read it for the
last time. The buffer read is disabled only in a cycle in which the leaf writes the word it
addresses, so a broadcast must never address a word as the leaf writes it. The schedule checker
confirms both rules for every element.

The inverse copy is split into one memory per half, each written by its own bus pick and read at
the same place by the weight product, which takes the half it needs after the output registers.
The block exponents of the copy are held apart in two 32-word memories of logic, one per half,
written with element 0 of every block, so the exponent read does not need a second block RAM
port. Both reads keep the weight product's latency of two cycles.

Leaf inverter
-------------

The leaf inverter computes P' for a 4x4 pivot block in a floating format with one exponent per
element. A leaf number is ``(a, b, e)``, the complex value ``(a + j b) 2**e``, with ``a`` and ``b``
35-bit signed and normalized so that ``max(nb(a), nb(b)) = 34``. Zero is ``a = b = 0`` with the
marker exponent ``EZL``. A real number has ``b = 0``. Leaf exponents are not clamped. The RTL
carries them in 12 signed bits, and the model asserts that every exponent stays within ±2000.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operation
     - Definition
   * - ``from_block(m, e)``
     - ``(m.re << 17, m.im << 17, e - 17)``, then normalized exactly by a left shift
   * - ``lmul(x, y, neg)``
     - exact product ``p`` (71 bits, exponent ``ex + ey``), negated if ``neg``, then
       ``combine([(p, ex + ey, 71)], 0, 48)`` and ``normalize(acc, ex, 35)``
   * - ``lfms(z, x, y)``
     - ``z - x*y``: ``combine([(z, ez, 35), (-(x*y), ex + ey, 71)], 1, 48)`` and
       ``normalize(acc, ex, 35)``

**Reciprocal.** ``recip(p)`` takes a real ``p > 0`` with normalized mantissa ``pm``
(``2**33 <= pm < 2**34``) and exponent ``pe``:

.. code-block:: text

   i  = (pm >> 24) & 511
   x0 = T[i]
   u1 = (pm >> 16) * x0
   e1 = (1 << 35) - u1
   x1 = x0 * (e1 >> 17)
   u2 = pm * x1
   e2 = (1 << 68) - u2
   x2 = (x1 * (e2 >> 33)) >> 34
   r  = normalize(x2, -pe - 67, 35)

The seed table holds 512 unsigned 17-bit entries ``T[i] = floor(2**17 / (1 + (2i + 1) / 1024) +
1/2)``, evaluated exactly. The result must satisfy ``|r * p - 1| < 2**-31`` for every ``pm``.

**Pivot inverse.** The leaf receives ``narrow(A[k][k], 18)``, 18-bit mantissas with the exponent
``eP = e + 6``, which takes 9 signed bits (-121 to 133, or ``EZ`` for the zero block).
``leaf(m, eP)`` for that 4x4 block ``m``:

.. code-block:: text

   W[i][j] = from_block(m[i][j], eP); flag = 0
   for k = 0 to 3:
       p = real part of W[k][k], as a normalized real leaf number
       if p <= 0: p = (2**33, 0, eP - 33); flag = 1
       r = recip(p)
       W[k][j] = lmul(W[k][j], r)                  for j != k
       W[i][j] = lfms(W[i][j], W[i][k], W[k][j])   for i != k, j != k
       W[i][k] = lmul(W[i][k], r, neg)             for i != k
       W[k][k] = r

The row update uses the scaled ``W[k][j]``. The loops give the order of definition only, since
every result depends only on its inputs. A zero or negative pivot is replaced by ``2**eP`` and
sets the pivot-clamp flag. The output P' has the common exponent ``ep``, the largest element
exponent over the non-zero elements, and mantissas ``round_shift(a, ep - e)`` (and likewise
``b``), 35-bit signed with a result above ``2**34 - 1`` set to ``2**34 - 1``. An all-zero P' is
the zero block, which cannot occur after the clamp. The port carries ``ep`` in 10 signed bits,
and a value outside -512 to 511 is limited to that range with the mantissas unchanged and no flag
raised. Pivot blocks narrowed from the engine's store do not come near it (searches of 65,854
blocks reached 332), so only the leaf's unit bench reaches the limit. The leaf streams P' to the engine element by
element in row-major order and must deliver the next P' within 379 solver cycles of the last
pivot element.

The working matrix, the Schur panel operands and the seed table are block RAMs read through their
output registers, so a read shows its word two cycles after its address. The four multipliers of
the 35x35 product keep their operands and products in the input and output registers of their
blocks. An operation is issued two cycles ahead of the multipliers, while a row or column
operation reads its element from the working matrix and a Schur operation its two panel parts.
The stored term of a Schur update or of an output element is addressed while the last part of the
product is in the first multiplier stage, so it meets the product at the combine. The read port of
the working matrix is enabled only for a read whose data is used, because an operation that waits
for its element would otherwise read the word in the cycle its result is written. A reciprocal
step takes the multipliers directly, so no operation is issued two cycles before a step, which the
pivot state machine sees coming from the product in the third multiplier stage. The seed table is
addressed with the normalized pivot as it leaves the normalizer, and its contents are computed at
elaboration as ``(2**28 + d) // (2 d)`` with ``d = 1025 + 2 i``, which equals ``T[i]``.

Two choices shorten the chain from one pivot to the next. The pivot of a level is taken into a
register of its own as its element is loaded or written, and enters the normalizer from there
rather than through a read of the working matrix. A level starts while its last Newton step is in
the first multiplier stage, because its first row operation reaches the multipliers in the cycle
after the step ends, and r is then written into the working matrix at an address held from the
start of the reciprocal. The simulation model of the leaf stops when two reads of the working
matrix meet, when two entries meet at the normalizer, or when a reciprocal step meets an
operation at the multipliers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Last pivot element to last element of P'
     - Cycles
     - Measured by
   * - Leaf with unregistered reads and multipliers
     - 360
     - leaf unit testbench
   * - Leaf as described here, every block
     - 354
     - leaf unit testbench

The engine schedule is generated for 379 cycles, the last leaf latency that keeps every broadcast
on its tick. Each cycle above it stalls the engine for one cycle at each of the eight broadcasts,
so 390 cycles give an inversion of 5,992 cycles and 400 give 6,072, and a schedule generated for
380 moves every broadcast a tick later and takes 6,016. A slower leaf could hide up to 14 cycles
if the engine took P' for broadcast from its ninth element on, since the leaf writes an element
every two cycles and the broadcast reads one a cycle. That would need the P' buffer read to be
disabled only when the leaf writes the word being read, rather than in every cycle the leaf
writes, and a schedule check that faults a leaf write in a cycle in which the broadcast reads
that word, besides a change of the pivot ready count. The leaf does not need it at 354 cycles.

Weight product and quantizer
----------------------------

The weight product reads the inverse copy, which the last level writes together with the store.
Each copy mantissa is ``round_shift(m, 4)`` of the stored mantissa, and a result above
``2**19 - 1`` is set to ``2**19 - 1``. A copy block keeps the 8-bit store exponent ``e[bi][bj]``,
and its mantissas weigh ``2**(e[bi][bj] + 4)``, so the zero block keeps its flag. With the copy
``Cinv`` and the 32x8 estimate ``H[j][l] = h[l][j]``, for each row block bi (rows 4bi to 4bi+3)
and layer l:

.. code-block:: text

   T_bj = sum over j in column block bj of Cinv[i][j] * H[j][l]     exact, 39 bits
   acc  = combine([(T_bj, e[bi][bj] + 4, 39) for bj = 0 to 7], 3, 48)

A zero copy block drops its term. The lane forms each 20x16 product as the 18x16 product of the
upper 18 bits of the copy mantissa plus the estimate times the lower 2 bits, added by shift and
add. The 32 values of a row block (4 rows x 8 layers) are normalized together with ``M = 24``,
giving mantissas ``wm[i][l]`` and the row-block exponent ``f[bi]``. ``f`` is not clamped and
takes 9 signed bits (-153 to 148). The quantizer then works per layer:

.. code-block:: text

   el      = max over i with wm[i][l] != 0 of (f[bi] + nb(wm[i][l])) - 15
   el      = el limited to -127 .. 127
   q[i][l] = round_shift(wm[i][l], el - f[bi]), limited to -32768 .. 32767

``nb`` is taken over re and im. A limited exponent sets the overflow flag, and ``q`` is formed
with the limited ``el``. A layer whose mantissas are all zero has ``el = -128`` and ``q = 0``.
The weight is ``w[i][l] = q[i][l] * 2**el``, with 16-bit I and Q.

SDRAM capture controller
------------------------

The capture path has a tap in each chain on solve_clk and one controller on sdram_core_clk at
100 MHz. A tap takes the covariance part of a group from the covariance stage and, about 200 us
later, the weight part from the weight product's frame words, and places each part in a slot of
its own crossing. The controller writes each committed part into the record that it belongs to,
one part at a time, and fetches words for read-back while the capture is disarmed. A tap never
holds back its chain: it only reads signals that the chain drives anyway, and a part for which
it has no room is dropped or lost, never waited for.

Covariance part
^^^^^^^^^^^^^^^

The record's covariance is ``normalize(R, 0, 16)`` over the whole upper triangle, so its
exponent is known only after the last block (7, 7) is complete, and the 528 exact entries of
36 bits cannot be held for two groups in the budget. The tap therefore stores each entry
truncated to 17 bits against the largest bit length seen so far in the group, and the controller
rounds it once the exponent is known.

The tap reads the block normalizer's exact values as they leave its buffer (``held_value`` with
its top-bit correction as a 37-bit value, re and im on two cycles, in the cycle that the
normalizer's pipeline advances), each upper entry once, in block issue order, together with the
block's bit length ``bank_shift``, its block row and column and the entry's element and part. The
group's sequence number is taken from the covariance stage's hand-over register, which holds it
from the start of the group's last block. The tap registers all of its inputs once before use,
because the chain's stages lie apart from the crossing. For block b it keeps the running maximum
``L_b`` of the block bit
lengths up to and including b, stores ``m_b = max(0, L_b - 16)`` in a per-block shift table, and
writes ``v >> m_b`` (arithmetic) for re and im. The stored value fits 17 bits signed. At the end
of the group, ``L`` is the last ``L_b``, ``n = L - 15`` and ``ec = n`` (``EZ`` for an all-zero
matrix). The controller forms each output as ``v << -n`` for ``n <= 0`` and otherwise as
``min((s + 2**(k-1)) >> k, 32767)`` with ``k = n - m_b``. Because ``m_b <= n - 1`` whenever
``n >= 1``, the bits that the truncation dropped never reach the rounding position of
``round_shift``, which rounds half up without a sticky bit, so the result equals the model's
bit for bit. A randomized comparison against ``normalize`` (20,000 block sets of 1 to 8 blocks,
0 to 36 bits) found no difference, and fails at once with ``m_b`` one larger.

A slot holds one group in 512 words of 36 bits: the 496 off-diagonal entries as
``{im[16:0], re[16:0]}`` at ``30i - i(i-1)/2 + j - 1`` for ``i < j``, and the 32 diagonal
entries, whose imaginary part is zero, two to a word at 496 + i/2. The row bases are a table of
32 constants in the tap and in the controller, since their products would take multipliers. The
controller reads the slot in record order. The slot's descriptor (C1, ``ec``, the group tag) and
its 36 block shifts are
kept in distributed RAM beside it.

At the start of a group's covariance the tap takes the part only if the capture enable is seen
high, a covariance slot is free and the chain's open-record credit (below) is not used up.
Otherwise the group is not captured, and it is counted as dropped if the enable was high.

Weight part
^^^^^^^^^^^

The weight product writes a frame only when the transmit FIFO has room, one word a cycle. The tap
copies H0 flags, H2, H3 and the 256 weight words as the FIFO accepts them, into a free weight
slot, and commits it with the frame's CRC word. H4 and the CRC are not kept. Two frames of one chain
are at least one weight product (4,096 cycles, 45 us) apart.

The tap keeps one bit per group in flight, pushed at covariance start and popped at the weight
frame, because covariance starts and weight frames of a chain correspond one to one and in order
between two resets of its solve domain. A weight part is taken only for a group whose covariance
part was taken. The group tag counts taken groups only, so the open records of a carrier always
carry consecutive tags, which 3 bits hold within the credit of eight. When the tap's end of the
crossing sees the sdram reset, the tap drops the part it is writing, marks every group in flight
as not taken while keeping their count, and forgets a lost weight part. When no weight slot is free
the part is lost: the tap keeps the newest lost group
tag and, as soon as a slot frees, commits a descriptor without weights that closes every open
record up to that group.

Crossing
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Store, per chain
     - Size
     - Primitive
   * - covariance slots
     - 2 x 512 x 36
     - 2 DP16KD (512 x 36), write port solve_clk, read port sdram_core_clk
   * - weight slots
     - 2 x 256 x 32
     - 1 DP16KD (512 x 36)
   * - block shifts, descriptors
     - 2 x (36 x 5 + 43 + 84) bits
     - distributed RAM, written on solve_clk, read on sdram_core_clk
   * - read-back FIFO (one)
     - 16 x 40
     - distributed RAM, sdram_core_clk to ctrl_clk

The capture takes 6 block RAMs, which brings the image from 194 to 200 of the 208 DP16KD. Each
DP16KD is instantiated directly at 512 x 36 with its write port on solve_clk and its read port,
with the output register, on sdram_core_clk, because the block RAM wrapper has one clock. A
covariance entry is written as one 18-bit half of its word through the byte enables.

Each slot group is an asynchronous FIFO of two slots with Gray-coded 2-bit pointers. Every
count that crosses leaves its domain Gray-coded from a flip-flop, so no glitch of the
conversion reaches a synchronizer. The descriptors and block shifts are LUT RAM, written on
solve_clk and read asynchronously by the controller only while their slot is committed. The tap
commits a slot by advancing the write pointer after the slot's last word and its descriptor are
written, and the controller frees it by advancing the read pointer after its last read has
returned. The controller sends back a Gray-coded count of the records that it closes (a record
completed, a discard taken or a record closed by a later or lost weight part), and a chain opens
a record only while fewer than eight of its records are open, which is the size of the
controller's open-record list per carrier. The capture enable (armed, carrier selected, SDRAM
initialized, count not reached), the Gray-coded count of dropped records and the closed-record
count cross like the slot pointers, in three stages whose last is cleared while its end is not
released. The controller adds the steps of the dropped count to CAPTURE_STATUS only while the
crossing is released, so drops counted before a solve reset are kept and the reset adds none.

The whole crossing of a chain has one paired reset, as the crossing FIFOs: each end is reset
asynchronously by its own domain and synchronously when it sees the other domain's reset, and is
released only after both ends have seen it. A reset of solve_a therefore never touches chain B's
crossing.

Controller
^^^^^^^^^^

The controller serves one part at a time, from either chain, in any order, except that a weight
part waits until the covariance part of its group has been served. Every part is tagged with a
3-bit group number, and the open-record list of each carrier holds the record index, the tag and
a state (covariance being written, waiting, weights being written, discard). A place outside the
list is marked empty, so that the counts of open and waiting records need neither the
list's head nor its length. A part is chosen in one cycle and started in the next, and the
records closed incomplete in a cycle reach CAPTURE_STATUS two cycles later, so that neither the
crossings' requests nor the list's counts lie on one path with their consequences.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Action
   * - covariance part, armed and count not reached
     - open record ``next``, write C0 with bit 15 set, C1, C2 and the 528 covariance words, then
       mark the entry waiting and free the slot. ``next`` advances and wraps at 10,631.
   * - covariance part, disarmed or count reached
     - push a discard entry, free the slot
   * - weight part for the head entry
     - write C3, C4 and the 256 weights, then C0 with the frame flags, close the entry
   * - weight part with a later tag, or a lost-weights descriptor
     - close the entries ahead of it, which stay incomplete, then treat it as above
   * - weight part for a discard entry
     - free the slot, close the entry
   * - arming (bit 0 seen rising)
     - ``next`` and the counts to 0, every entry to discard
   * - 300 us (30,000 cycles) after the disarm with records still open
     - every waiting entry to discard, each counted as incomplete
   * - the carrier's crossing reset
     - stop the part of that carrier within two words, clear its open-record list. The
       controller registers each crossing's release once, because it fans out to most of its
       logic, so a cut part can write one more word into its record, which stays incomplete
   * - sdram reset
     - everything above is cleared, the SDRAM is initialized again

Settings are applied between parts. A rise of the armed bit seen during a part is kept until
then, so a disarm and an arm delivered during one part still start a new capture.

The words of a part go through a prefetch queue of five words between the slot read and the data
output register: a head register, which the command scheduler reads directly, and four places
behind it. A word holds one of the five places for five cycles, from its slot read through the
block RAM, its output register and the rounding stage into the queue until the count falls after
the WRITE that takes it, so five places keep one WRITE a cycle within a run. A WRITE is issued
only for the word in the head register, so a stall for a refresh or a row change keeps the words
in order without a bypass.

SDRAM commands
^^^^^^^^^^^^^^

After the sdram domain leaves reset the controller holds CKE high with NOP for 10,240 cycles
(102 us), then issues PRECHARGE ALL, two AUTO REFRESH commands and LOAD MODE REGISTER with
``0x020``: burst length 1, sequential, CAS latency 2, A12 low. Capture starts 2 cycles (tMRD)
later. With burst length 1 a WRITE or READ can be issued every cycle to any column of an open
row, so parts of odd length and offset need no masking. The word address ``w = 789k + offset``
maps to column ``w[8:0]``, bank ``w[10:9]`` and row ``w[22:11]``, so consecutive 512-word
segments fall in successive banks and the next bank is activated while the current one is
written.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Item
     - Cycles
     - Basis
   * - words written per record (C0 twice)
     - 790
     - one per cycle
   * - runs per record: C0-C2, covariance, C3-C4, weights, C0
     - 5 x 6
     - PRE, tRP 2, ACT, tRCD 2 at each start
   * - segment changes inside a record, at most
     - 2 x 2
     - ACT and PRE of the next and last bank
   * - one record, at most
     - 824
     - 8.24 us
   * - two carriers, 24,000 records a second
     - 19.8 %
     - 606 Mb/s of data
   * - AUTO REFRESH every 750 cycles
     - 16 per 750, 2.1 %
     - tWR 2, PRE ALL, tRP 2, REF, tRFC 7, ACT, tRCD 2

A refresh is requested every 750 cycles (7.5 us) and interrupts a part at the next word. It is
issued within 7 cycles, because a refresh that falls due in the cycle of an ACTIVE waits for tRAS
(PRECHARGE ALL 5 cycles later) and tRP, so the interval never exceeds 757 cycles (7.57 us) against
7.81 us, and no refresh is postponed. The refresh timer starts at LOAD MODE REGISTER, 7 cycles
after the second AUTO REFRESH of the initialization, so the first periodic refresh follows that
AUTO REFRESH by 758 cycles, or by at most 765 (7.65 us) when it meets an ACTIVE. A WRITE follows
the last READ by at least 4 cycles, so the bus has turned around after an arming during
read-back. Capture and refresh take at most 22% of the bus. A committed part waits at most for
the part being written and the other chain's two parts, about 1,500 cycles (15 us), which is far
inside the 47 us for which a covariance slot is kept and the 45 us between two weight parts of a
chain.

Read-back
^^^^^^^^^

While the capture is disarmed and no record is open, the controller reads words from
``789 x READ_INDEX`` onwards with single READs at CAS latency 2, as long as the read-back FIFO has
room for every READ in flight, and tags each word with the READ_INDEX generation. A new
generation restarts the fetch. The control side pops and drops words of an older generation
before it reports a word ready, so rb_valid concerns the current generation only. The control
side's generation is the one in the register copy, which the settings channel delivers. Discarded
entries do not hold read-back back. The register bus keeps READ_INDEX in 14 bits and refuses a
write above
10,630 with ERROR bit 0, and the controller still fetches nothing for an index at or above its
ring length. The read-back FIFO
is an asynchronous FIFO of the link kind, reset in pairs with the sdram domain, and after an sdram
reset the first delivery of the settings only sets the generation, so READ_DATA returns zero with
ERROR bit 1 until READ_INDEX is written again.

Model check
^^^^^^^^^^^

The capture protocol was checked before the RTL with a Murphi message model. No cycle model was
written, because the controller reads and writes its protocol state (pointers, open-record list,
``next``) in the cycle of each event and the word pipeline carries no protocol state. The model
decided the following:

* C0 is written as incomplete at the start of the covariance part and finally after the weights.
  Without the first write, a record reopened after an arming holds the old complete C0 over new
  covariance. Without the last, a weight part cut by a solve reset leaves a record marked
  complete.
* A weight part waits until its group's covariance part is served. Without the wait, a weight
  part that reaches the controller first finds no open record.
* The open records of a carrier can outnumber its groups in flight, because a weight part may
  still sit in the crossing when the next covariance part arrives and a lost weight part keeps
  its record open until it is reported. A credit of closed records returned to the chain bounds
  the list.
* An arming turns the waiting records of the previous capture into discards, so that their late
  weights are never written into a reopened index.
* A lost weight part is reported once its slot frees, or the last open record would stay open and
  read-back would never start.
* A refused covariance part still leaves a discard entry, so that its weight part is consumed.
* Read-back words carry the READ_INDEX generation, without which a word fetched for the previous
  index is returned after a write.
* The generation must not wrap while a READ_INDEX write is in flight, which an 8-bit number
  guarantees at the SPI rate.

Simulation settings
^^^^^^^^^^^^^^^^^^^

The controller and uws_top take the ring length (``RING_RECORDS``, 10,631) and the address of the
first record (``FIRST_WORD``, 0) as parameters, so that a simulation can shrink the ring to show
the wrap. uws_top also gives the register bus the ring's last index as the largest READ_INDEX
that it accepts. The unit testbench of the capture path uses a ring of 7 records from word 1,000, an
initialization wait of 200 cycles against a power-up time of 1.5 us in the SDRAM model, and a
disarm time-out of 3,000 cycles. Every other figure is that of the image.

SDRAM pins
^^^^^^^^^^

Every command, address, mask and data output leaves a flip-flop of its I/O cell on
sdram_core_clk, the data bus enable of each pin too, and every data input enters one. The
scheduler's decision passes one fabric register before the I/O cell, so the route to the pins is
not on its path, and each input flip-flop drives one fabric register and nothing else. A READ
decided in one cycle therefore leaves the I/O cell two edges later, its data enters the input
flip-flop at the third edge after that and reaches the logic one edge later, and every command is
delayed alike, so the spacing of the SDRAM timings is unchanged.

sdram_clk is an ODDRX1F on sdram_pin_clk with D0 high and D1 low. The bidirectional pads are
instantiated in uws_top, so that the enable flip-flop drives their T input without an inverter
and no module below the top has an inout port. The enables and masks are instantiated flip-flop
cells, because synthesis would merge equal inferred flip-flops, which then could not sit in the
I/O cells of all their pins. sdram_a[12] is driven low as a constant, without a register. CKE is
low and CS# high from the reset of the sdram domain on.

Flags
-----

Each group carries two arithmetic flags to its weight frame. The pivot-clamp flag is set when any
pivot of any level was zero or negative after rounding. The overflow flag is set when any engine
block exponent was limited at the top or any layer exponent was limited at either end. The regularization resets to a non-zero
value, so a rank-deficient covariance (16 pilots on 32 antennas give rank 16) stays invertible
unless the host writes zero, and then the clamp keeps the solve finite and flags it.

Accuracy
--------

The weights must keep the post-combining SINR within 0.3 dB of double precision for 99% of
solves. The bit-exact model judges this on generated groups. Each group has 32 antennas, 16
pilots, 8 layers at 0 to 20 dB and one to eight interferers at 10 to 45 dB above noise. The
regularization is chosen so that the condition number of the regularized covariance spans 10 to
10,000.

The SINR of layer l is computed against the true interference and noise covariance ``Q_l`` of that
layer (the other layers, the interferers and the noise):

.. math::

   \mathrm{SINR}_l = \frac{|w_l^H h_l|^2}{w_l^H Q_l w_l}

A solve passes when its worst layer loses at most 0.3 dB against the double-precision weights of
the same group. At least 99% of solves must pass over the whole set and also within the decade of
condition number from 1,000 to 10,000, so that easy groups cannot hide a failing band.

The run record "Accuracy study of the 24-bit engine store" holds the figures below, two seeds
of 10,000 solves each in the format of this specification. The bar is met on both, and the
decade from 1,000 to 10,000 passes 99.97% and 100.00%.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 14 20 18

   * - Condition number
     - Seed
     - Solves
     - Passed
     - 99th percentile loss
     - Worst loss
   * - 10 to 100
     - 1
     - 3,180
     - 3,180
     - 0.002 dB
     - 0.027 dB
   * - 10 to 100
     - 2
     - 3,214
     - 3,214
     - 0.002 dB
     - 0.007 dB
   * - 100 to 1,000
     - 1
     - 3,394
     - 3,394
     - 0.011 dB
     - 0.072 dB
   * - 100 to 1,000
     - 2
     - 3,446
     - 3,446
     - 0.011 dB
     - 0.051 dB
   * - 1,000 to 10,000
     - 1
     - 3,426
     - 3,425
     - 0.115 dB
     - 0.464 dB
   * - 1,000 to 10,000
     - 2
     - 3,340
     - 3,340
     - 0.118 dB
     - 0.279 dB
   * - All
     - 1
     - 10,000
     - 9,999
     - 0.070 dB
     - 0.464 dB
   * - All
     - 2
     - 10,000
     - 10,000
     - 0.072 dB
     - 0.279 dB
