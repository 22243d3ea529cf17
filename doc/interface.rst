Interface specification
=======================

The image talks to its board through five interfaces: a receive link and a transmit link per
carrier, the capture SDRAM, and the host's SPI register port. Each carrier's front end sends one
frame of pilots and channel estimate per resource group, and the image returns one weight frame
per solved group. Everything that can be seen at these ports and in the registers is specified
here. The balls and I/O standards are given in the pin and bank plan, and the clocks behind each
port in the clock and reset plan.

Ports
-----

Each differential pair is one port, named after its true pin, and the complement ball is implied
by the pin table.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 14 44

   * - Port
     - Direction
     - Width
     - Standard
     - Function
   * - ref_clk_ul, ref_clk_ur
     - in
     - 1 each
     - LVCMOS33
     - 25 MHz references of PLL_UL and PLL_UR
   * - ref_clk_ll
     - in
     - 1
     - LVCMOS25
     - 25 MHz reference of PLL_LL
   * - board_rst_n
     - in
     - 1
     - LVCMOS33
     - board reset, asserted low, resets every domain
   * - rx_a_clk, rx_b_clk
     - in
     - 1 each
     - LVDS
     - forwarded 240 MHz receive clock of carrier A or B
   * - rx_a_d, rx_b_d
     - in
     - 2 each
     - LVDS
     - receive data pairs 0 and 1 of carrier A or B
   * - tx_a_clk, tx_b_clk
     - out
     - 1 each
     - LVDS
     - 240 MHz transmit clock pair of carrier A or B
   * - tx_a_d, tx_b_d
     - out
     - 1 each
     - LVDS
     - transmit data pair of carrier A or B
   * - sdram_clk
     - out
     - 1
     - LVCMOS33
     - SDRAM clock, 100 MHz
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - 1 each
     - LVCMOS33
     - SDRAM clock enable and command
   * - sdram_ba
     - out
     - 2
     - LVCMOS33
     - SDRAM bank address
   * - sdram_a
     - out
     - 13
     - LVCMOS33
     - SDRAM row and column address
   * - sdram_dqm
     - out
     - 4
     - LVCMOS33
     - SDRAM byte masks, bit n for sdram_dq[8n+7:8n]
   * - sdram_dq
     - inout
     - 32
     - LVCMOS33
     - SDRAM data
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - 1 each
     - LVCMOS33
     - host SPI clock, select (asserted low) and data in
   * - spi_miso
     - out
     - 1
     - LVCMOS33
     - host SPI data out
   * - host_irq
     - out
     - 1
     - LVCMOS33
     - interrupt, asserted high while the ERROR register is not zero

Receive link
------------

A receive link carries 32-bit words on two data pairs at 480 Mb/s each, 30 million words per
second, with a forwarded 240 MHz clock whose edges are centred in the data eye. Data is sampled
on both clock edges. Pair 0 carries bits 15:0 of a word and pair 1 bits 31:16, each half most
significant bit first, and both halves of a word occupy the same 16 bit times.

Between frames the front end sends the idle word ``0xB4C7_1E3A``, at least one of them. Each
16-bit half of the idle word differs from all 15 of its own rotations, so the receiver aligns
every pair on its own half, which absorbs the skew between the pairs. A pair is aligned once its
half of the idle word has been seen at one bit position in four consecutive words, so the front
end must send at least four idle words whenever its clock starts. Idle words that arrive within
three word times of the word that causes a realignment do not count towards the four. A frame
begins with the start word ``0xD5E6_1A2B`` and has 773 words:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Word
     - Name
     - Contents
   * - 0
     - START
     - ``0xD5E6_1A2B``
   * - 1
     - H0
     - bits 31:24 type ``0x01``, bits 23:16 carrier (``0x0A`` for A, ``0x0B`` for B), bits 15:0 zero
   * - 2
     - H1
     - sequence number, incremented by one per group by the front end
   * - 3
     - H2
     - payload word count, 768
   * - 4 + 32p + a
     - pilot
     - sample ``y[p][a]`` (p = 0 to 15, a = 0 to 31) as ``{Q[15:0], I[15:0]}``
   * - 516 + 32l + a
     - estimate
     - sample ``h[l][a]`` (l = 0 to 7, a = 0 to 31) as ``{Q[15:0], I[15:0]}``
   * - 772
     - CRC
     - CRC-32 over H0 to the last estimate word

The CRC is the CRC-32 of IEEE 802.3 (polynomial ``0x04C11DB7``, reflected input and output,
initial value and final XOR ``0xFFFFFFFF``), the same as zlib's ``crc32``. It is computed over the
words as bytes, each word contributing its four bytes least significant first. For example, the
frame of carrier A with sequence number 0 and all samples zero has the CRC word ``0x6A45_1C8F``.

The receiver looks for a start word only between frames and then counts words, so a payload word
equal to the start or idle word is taken as data. A frame is accepted when all of these hold:

* H0 is ``0x010A_0000`` on carrier A or ``0x010B_0000`` on carrier B, and H2 is 768
* 770 words lie between H0 and the CRC word, and no two words in a row from H0 up to the CRC
  word's place are an idle word followed by an idle or start word
* the CRC word matches
* the word after the CRC word is an idle word, on which the verdict is taken

Every other frame is discarded whole, and the next weight frame carries flag bit 3. A good frame
is taken whenever its forwarded clock runs on for at least 267 ns (eight word times) after its
verdict word. The receiver's pipeline runs on that clock, so a frame whose clock stops earlier can
be discarded like a frame cut by a clock loss. The receiver's events are counted in the carrier's
counters (see Registers) as follows:

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Event
     - Counter
     - Result
   * - The CRC word does not match
     - +1
     - frame discarded
   * - An idle word followed by an idle or start word from H0 up to the CRC word's place, H2
       not 768, or a word other than the idle word after the CRC word
     - +2
     - frame discarded
   * - Two consecutive words between frames that are neither idle nor start, or 1,024 words
       after the CRC word of a long frame, the first of them the word that makes it long,
       without an idle or start word
     - +3
     - both pairs realign
   * - H0 wrong with a good CRC
     - none
     - frame discarded

A frame that fails several rules is counted once in each counter whose rules it fails. After a
long frame the words up to the next idle or start word are ignored, and a start word directly
after a CRC word begins a new frame although the frame before it is discarded.

The aligner resolves pair 1 lagging pair 0 by up to 7 bit times or leading it by up to 8. The
receiver takes the first bit of each pair from output Q0 of its IDDRX2F, and the transmitter sends
input D0 of its ODDRX2F first. This bit order is assumed from the simulation models and not yet
seen on a device. Were it reversed, no pair would align.

Weight frame
------------

A transmit link sends 32-bit words on one data pair at 480 Mb/s, most significant bit first, with
a 240 MHz clock pair that is shifted by 90 degrees so that its edges fall in the middle of the
data bits. It sends the idle word between frames, at least one after every frame, and the start
word before each frame. A weight frame has 263 words:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Word
     - Name
     - Contents
   * - 0
     - START
     - ``0xD5E6_1A2B``
   * - 1
     - H0
     - bits 31:24 type ``0x02``, bits 23:16 carrier (``0x0A`` or ``0x0B``), bits 15:0 status flags
   * - 2
     - H1
     - sequence number of the group, copied from its receive header
   * - 3
     - H2
     - layer exponents ``{el[3], el[2], el[1], el[0]}``, 8-bit two's complement, ``el[0]`` in bits 7:0
   * - 4
     - H3
     - layer exponents ``{el[7], el[6], el[5], el[4]}``
   * - 5
     - H4
     - regularization value used for this group
   * - 6 + 32l + i
     - weight
     - mantissa ``q[i][l]`` (l = 0 to 7, i = 0 to 31) as ``{Q[15:0], I[15:0]}``
   * - 262
     - CRC
     - CRC-32 as for the receive frame, over H0 to the last weight word

The history behind bits 2 and 3 is kept by the chain's solver domain and starts again when that
domain leaves reset. A group lost inside the chain by that reset therefore raises neither flag.

.. list-table:: Status flags in H0
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - a pivot of this group was zero or negative after rounding and was clamped
   * - 1
     - an engine block exponent of this group was limited at the top, or a layer exponent at
       either end
   * - 2
     - the sequence number is not one more, modulo ``2**32``, than that of the chain's previous
       accepted frame. Never set on the first frame accepted after the solver domain's reset.
   * - 3
     - since the previous accepted frame, or since the solver domain's reset, the chain has
       discarded a frame, dropped one for lack of a slot, or ignored one that began while the
       carrier was disabled
   * - 15:4
     - zero

A frame leaves only when it is complete in the transmit FIFO, and no frame is ever sent twice.
The weight product starts writing a frame only when the FIFO has room for all of it, and waits
otherwise.

What a transmit or solver reset does to the link is given under Resets.

Host port
---------

The host reaches 32-bit registers at 15-bit word addresses through a four-wire SPI port in mode 0.
spi_cs_n low frames one transaction, which accesses one register. All fields are sent most
significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Line
     - Contents
   * - 1 to 16
     - spi_mosi
     - command: bit 15 is 1 for a read and 0 for a write, bits 14:0 the word address
   * - 17 to 48
     - spi_mosi
     - write only: the 32 data bits
   * - 17 to 24
     - spi_miso
     - read only: turnaround, spi_miso low
   * - 25 to 56
     - spi_miso
     - read only: the 32 data bits

The port samples spi_sck, spi_cs_n and spi_mosi together on ctrl_clk through one two-flop
synchronizer, and takes spi_mosi from the sample in which spi_sck is first seen high. The host
changes spi_mosi after falling edges. In a read, the port presents each data bit right after the
host has sampled the previous one, and the host samples it at the next rising edge. The host
must keep to the figures below at the port's pins.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Minimum
     - Maximum
   * - spi_sck frequency
     -
     - 12.5 MHz
   * - spi_sck high time, low time
     - 40 ns
     -
   * - spi_cs_n falling to the first rising edge of spi_sck
     - 40 ns
     -
   * - Last falling edge of spi_sck to spi_cs_n rising
     - 40 ns
     -
   * - spi_cs_n high between transactions
     - 80 ns
     -
   * - spi_mosi changed after a falling edge, to the next rising edge of spi_sck
     - 10 ns
     -
   * - Rising edge of spi_sck to the next spi_miso bit
     -
     - 60 ns plus pad delays

The spi_miso delay is at most three ctrl_clk cycles. At 12.5 MHz it leaves the host about 20 ns
less the pad and board delays, so a host with a slower input path must lower spi_sck. spi_miso
is low whenever it carries no data bit.

A read takes the register value, with its side effects, at the 16th rising edge. A write takes
effect at the 48th rising edge. A transaction that ends earlier has no effect beyond that, and
bits after the 48th or 56th are ignored.

Registers
---------

Unlisted addresses read as zero, and writes to them or to read-only registers have no effect.
host_irq is high while the ERROR register is not zero.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - r
     - 0x5557_0100
     - constant
   * - 0x0001
     - CONTROL
     - rw
     - 0x0000_0003
     - bit 0 carrier A enabled, bit 1 carrier B enabled
   * - 0x0002
     - RESET
     - w, r
     - 0
     - a one written pulses the reset of that domain, and a one read shows the domain in reset.
       Bit 0 rx_a, 1 rx_b, 2 solve_a, 3 solve_b, 4 tx_a, 5 tx_b, 6 sdram
   * - 0x0003
     - STATUS
     - r
     -
     - bits 6:0 domain in reset as in RESET, bit 8 rx_a clock present, bit 9 rx_b clock present,
       bit 10 PLL_UL locked, bit 11 PLL_UR locked, bit 12 PLL_LL locked, bit 16 settings of chain
       A delivered, bit 17 settings of chain B delivered, bit 18 capture settings delivered
   * - 0x0004
     - ERROR
     - r, w1c
     - 0
     - bit 0 write refused, bit 1 stale read, bit 2 read-back refused during capture
   * - 0x0010
     - REG_A
     - rw
     - 0x0001_0000
     - regularization of carrier A
   * - 0x0011
     - REG_B
     - rw
     - 0x0001_0000
     - regularization of carrier B
   * - 0x0100
     - counters A
     - r
     - 0
     - counters of carrier A, offsets 0 to 12
   * - 0x0140
     - counters B
     - r
     - 0
     - counters of carrier B, offsets 0 to 12
   * - 0x0200
     - CAPTURE_CTRL
     - rw
     - 0
     - bit 0 armed, bit 1 capture carrier A, bit 2 capture carrier B, bits 15:3 read as zero,
       bits 31:16 record count (0 captures until disarmed)
   * - 0x0201
     - CAPTURE_STATUS
     - r
     - 0
     - bits 15:0 records completed, bits 31:16 records dropped or left incomplete, since the
       capture was armed (see Capture)
   * - 0x0202
     - READ_INDEX
     - rw
     - 0
     - record to read back, 0 to 10,630. A write restarts the word pointer. A write above
       10,630 is refused and sets ERROR bit 0.
   * - 0x0203
     - READ_DATA
     - r
     -
     - next word of the record being read back

The unused bits of every register read as zero. STATUS bits 8 and 9 are clear while the supervisor
holds the receive domain, which is while the clock is lost and during a link restart.

A one written to a RESET bit asserts that domain's reset for 17 ctrl_clk cycles (340 ns). The
domain then leaves reset through its own synchronizer, or when its clock returns. The control
domain itself is reset only by the board reset and by PLL_LL.

Settings
^^^^^^^^

The register bus keeps a copy of every setting and delivers it to the domain that uses it:
CONTROL bit 0 and REG_A to solve_a, CONTROL bit 1 and REG_B to solve_b, CAPTURE_CTRL and
READ_INDEX to sdram. A read of a setting returns the copy. Each destination has one request and
acknowledge channel, which carries all of its settings at once.

A write to a setting whose destination domain is in reset is refused at once: the copy does not
change and ERROR bit 0 is set. A domain without its clock is in reset, because the loss of lock of
its PLL resets it. A CONTROL write while one chain is in reset changes only the bit of the other
chain, and it also sets ERROR bit 0.

The control domain sends all of a destination's settings again whenever it sees them not
delivered, that is, while STATUS bit 16, 17 or 18 is clear. This happens after every reset of the
destination, including one that ended while the control domain was itself in reset. A chain
accepts frames into its slots before its settings have arrived, but starts no covariance. Once
writes and resets stop, the channel comes to rest within 20 ctrl_clk cycles, with the destination
using the register copy and its STATUS bit set.

A write can be accepted in the first ctrl_clk cycles of a destination reset, before the refusal
has seen the reset. Such a write is kept in the register copy and delivered when the destination
leaves reset.

A reset of the control domain leaves each destination either on the setting it was using or on
the value whose transfer had already started, because the request data is kept through the reset.
When the control domain leaves reset, the copies of each running destination are reloaded from
the settings that it uses, so a read returns what the destination uses, unless the host has
already written one of them. The reload takes the second snapshot completed after the release,
because the first one can carry a value taken before the reset.

The channel relies on two minimum reset lengths. A control reset must last at least three cycles
of the destination clock, and a destination reset at least four ctrl_clk cycles. The clock and
reset plan (section Resets) shows how the reset synchronizers guarantee both, however short the
cause of the reset.

A carrier's enable bit is sampled at H0 of each frame. A frame that begins while its carrier is
disabled is ignored without being counted, and the next weight frame carries flag bit 3. The
regularization is sampled when a group's covariance starts, and H4 of its weight frame reports
the value used.

Each write to READ_INDEX advances an 8-bit generation number that travels with the index, so
the SDRAM domain restarts the word pointer even when the same index is written twice.

Model check of the settings channel
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The settings channel was checked with two Murphi models, which ``make model`` runs. One covers
the messages of the protocol. The other follows ctrl_settings, ctrl_regs and the settings part of
ctrl_snapshot flop by flop, at the clock ratios of the image and at any ratio. Both check that the
destination uses the register copy at rest, that an accepted write is kept unless the control
domain was reset, that a control reset leaves the destination's setting in place, and that the
channel comes to rest. The cycle model also checks that no value the host never wrote is applied,
that no older value replaces a newer one, and that no bus is taken while it settles.

A control reset that falls exactly on an edge at which the request data loads can leave that
register with some bits loaded and others not, since it has no reset. The cycle model includes
this case and shows that such data is never taken, because the destination sees the control
reset before the request level that the reset clears.

The cycle model assumes the following:

* A synchronizer's first flop resolves a changing input at most one edge late.
* The settings bus settles within 20 ns and the snapshot bus within 8.3 ns of launch, the bounds
  of the clock crossing table in the clock and reset plan.
* Edges of the two clocks never coincide. ctrl_clk and sdram_clk come from one PLL and do
  coincide, which the model can only represent as an input taken one edge late. The sdram
  channel was not modelled on its own.
* No clock glitches or stops inside a domain that is not in reset.

The models leave out the following:

* Only one destination and one register are modelled, so CONTROL writes shared by both chains,
  the ERROR bits and the counters are not covered.
* At most two host writes are made, with distinct values.
* Settling is counted in ctrl_clk edges, not in time.
* The message model empties every wire at a reset.
* A host write and a reload on the same edge follow the RTL, in which the write wins.

Counters
^^^^^^^^

Counters occupy ``0x0100 + 0x40c + offset`` for carrier c (A = 0, B = 1). Each counter is 32
bits wide, wraps, and is kept in one domain, which clears it whenever that domain is reset. The
host reads snapshots that are refreshed continuously, so a value read is one that the counter held
no more than 1 us earlier. A counter read while its domain is in reset returns the last snapshot
and sets ERROR bit 1.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Offset
     - Domain
     - Counts
   * - 0
     - solve
     - frames accepted
   * - 1
     - rx
     - frames ended with a CRC error
   * - 2
     - rx
     - frames ended with a length error (short, long or H2 not 768)
   * - 3
     - rx
     - alignment losses
   * - 4
     - solve
     - frames dropped for lack of a pilot or estimate slot
   * - 5
     - solve
     - groups solved, each counted when the weight product takes its inverse
   * - 6
     - tx
     - weight frames sent, counted as the CRC word starts on the line
   * - 7
     - solve
     - solved groups with a clamped pivot
   * - 8
     - ctrl
     - losses of the forwarded clock
   * - 9
     - solve
     - solver cycles of the last inversion, 16 bits
   * - 10
     - solve
     - lane-busy cycles of the last inversion, summed over the nine lanes, 20 bits
   * - 11
     - solve
     - largest latency since reset, in solver cycles of 11.1 ns, from the solver's acceptance of
       a group's CRC word to the entry of its weight frame's CRC word into the transmit FIFO. The
       frame's 17.5 us on the line and any wait behind the previous frame come on top
   * - 12
     - solve
     - frames accepted with flag bit 2 (sequence gap)

Offsets 9 and 10 hold the last value rather than a count, in the low bits of the word. The rx
counters are cleared by every supervisor hold as well, so a clock loss or a link restart clears
offsets 1 to 3 of that carrier. A frame cut by a reset of its receive domain is discarded without
being counted, and sets flag bit 3 of the next weight frame like every other discarded frame.

Read-back
^^^^^^^^^

READ_DATA returns the next word of the record being read back and advances the pointer. When
capture is armed it returns zero, leaves the pointer where it is and sets ERROR bit 2. When no
word is ready, or the sdram domain is in reset, it returns zero and sets ERROR bit 1. A read of
CAPTURE_STATUS while the sdram domain is in reset returns the last snapshot and sets ERROR bit 1.

Words are fetched only while the capture is disarmed and no record is still open (see Capture),
so READ_DATA also returns zero with ERROR bit 1 in the time after a disarm in which open records
are completed. Every fetched word carries the generation of its READ_INDEX write, and a word of
an earlier generation is never returned.

Capture
-------

While capture is armed, every solved group of a selected carrier produces one record of 789
words in the SDRAM. Records are packed back to back in a ring of 10,631 records, the number of
whole records in the 8,388,608 words of the 256-Mbit SDRAM (10,631 x 789 = 8,387,859, and the
last 749 words are not used). Record k starts at word address 789k. The capture starts at
record 0 when the sdram domain sees bit 0 of CAPTURE_CTRL rise, and overwrites the oldest record
when the ring wraps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Word
     - Name
     - Contents
   * - 0
     - C0
     - bits 31:24 ``0xCA``, bits 23:16 carrier (``0x0A`` or ``0x0B``), bits 14:0 status flags as in
       H0, bit 15 set while the record is incomplete
   * - 1
     - C1
     - sequence number
   * - 2
     - C2
     - bits 7:0 covariance exponent ``ec`` (8-bit two's complement), bits 31:8 zero
   * - 3, 4
     - C3, C4
     - layer exponents as H2 and H3 of the weight frame
   * - 5 to 532
     - covariance
     - upper triangle ``R[i][j]``, ``i <= j``, in row-major order, as ``{Q[15:0], I[15:0]}``
   * - 533 to 788
     - weights
     - as words 6 to 261 of the weight frame

The covariance words are the exact 37-bit values, regularization included, normalized over the
whole matrix as ``normalize(R, 0, 16)``, and ``ec`` is the exponent of that normalization.

A group's covariance is complete about 200 us before its weights, while later groups of the
chain are in flight, so a record is written in two parts. The covariance part opens the record:
it claims the next index in the ring and writes C0 with bit 15 set, C1, C2 and the covariance.
The weight part closes it later with C3, C4 and the weights, and writes the final C0 last. A
record whose C0 has bit 15 clear is therefore complete and holds one group. Record indices
follow the order in which covariance parts are written, and the records of one carrier follow
its sequence of groups.

A record count other than zero limits the records opened after arming, and the records already
open are still closed. Bit 0 of CAPTURE_CTRL stays set until the host clears it, and read-back
stays refused until then. Both fields of CAPTURE_STATUS stop at 65,535.

A record is dropped whole, without an index, when its chain has no free covariance slot or no
credit for another open record as the group's covariance starts. Neither happens at 12,000
groups per second and carrier, since the controller takes a part within 15 us. A record stays
incomplete when its weight part is lost for lack of a weight slot, or when its carrier's solve
domain or the sdram domain is reset while it is open. Both kinds are counted in CAPTURE_STATUS
bits 31:16, and bits 15:0 count the records closed complete.

When the capture is disarmed, no record is opened after the sdram domain has seen it, and the
open records are closed as their weights arrive, within 300 us. Arming again discards the open
records of the previous capture, which then stay incomplete or are overwritten. A disarm and an
arm that follow each other before STATUS bit 18 is set again can reach the sdram domain as one
setting, so the host waits for that bit between them. The SDRAM is initialized for about 103 us
after the sdram domain leaves reset, and no record is opened before that.

To read a record back, the host disarms the capture, waits 300 us for the open records, writes
the record's index to READ_INDEX, waits 2 us and then reads READ_DATA repeatedly. Each read
returns the next word. After word 788 the pointer moves on to word 0 of the next record, and
after record 10,630 to record 0. Records not written since the capture was armed read back
undefined contents.

Model check of the capture path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The capture protocol was checked with a Murphi model of its messages, which ``make model`` runs
in seven configurations. It checks that a record with C0 bit 15 clear holds the covariance and
weights of one group, that neither end of a crossing writes a slot that the other is reading,
that record indices follow the order of writing from record 0 after every arming and reset, that
a carrier's records follow its groups, that read-back never returns a word of another index, that
no message arrives that its receiver does not expect, and that the capture comes to rest once the
chains and the host stop. The model leaves out the following:

* Each configuration has either two chains with one group each or one chain with up to four
  groups, and a ring of three to seven records.
* At most one reset of each kind, three CAPTURE_CTRL writes and one READ_INDEX write per run, and
  the capture is armed with both carriers selected.
* A part is written in two steps, a weight part is placed in its slot in one step, and a chain
  has one covariance and one weight slot.
* Refreshes fall due only while a part is written, and the SDRAM commands, the word pipeline and
  the counters of CAPTURE_STATUS are not modelled.

Resets
------

Every clock domain can be reset alone, by its RESET bit, by the loss of lock of the PLL that
clocks it, or for a receive domain by the supervisor while its forwarded clock is lost or its link
restarts. No port accepts a transfer while the logic behind it is in reset, and every port accepts
transfers again from the first cycle after its domain leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - While in reset
     - After the reset
   * - rx_a, rx_b
     - The receive pins are ignored, and both ports of the receive FIFO are closed. A frame in
       progress is closed towards the solver as a bad frame and discarded.
     - The receiver aligns on idle words and accepts the next complete frame. Groups already
       complete are solved and sent, and the next weight frame shows the discard. Counters 1 to 3
       start from zero.
   * - solve_a, solve_b
     - The chain's covariance unit, staging, engine, leaf and weight product stop and lose their
       groups, and no weight frame is sent for them. The receive FIFO's read port and the
       transmit FIFO's write port are closed. The frames in the transmit FIFO are dropped, and a
       frame on the line is cut, so the far end sees a short frame.
     - The chain's settings are sent again, and no covariance starts until they have arrived
       (STATUS bit 16 or 17). The tail of a receive frame cut by the reset is ignored. The chain's
       counters start from zero, and its flag history starts again.
   * - tx_a, tx_b
     - Both transmit pairs are held low. A frame on the line is cut, so the far end sees a short
       frame, and the frames in the transmit FIFO are dropped. A frame that the weight product is
       writing is taken and thrown away.
     - The link sends zeros for one word time (eight cycles of the domain's 120 MHz clock) and
       then idle words on a new word boundary, so the far end realigns on them. The next frame
       written whole into the FIFO is sent, and no frame is sent twice.
   * - sdram
     - Capture records are dropped and the SDRAM is not refreshed, so its contents are lost.
       Writes to CAPTURE_CTRL and READ_INDEX are refused. The chains take no capture part, and
       their groups are neither captured nor counted.
     - The SDRAM is initialized again, the capture settings are sent again and an armed capture
       continues from record 0.
   * - ctrl
     - SPI transactions are ignored, and spi_miso and host_irq are low. The other domains keep
       running with their settings, a RESET pulse in progress ends, and the supervisor releases
       its holds.
     - The register copies of the settings are reloaded from the domains that are not in reset,
       within 64 ctrl_clk cycles. A forwarded clock that toggles in the first 2 us is adopted
       without a restart, and one that does not is treated as lost without being counted.
       Counter 8 starts from zero.

The SPI port does not wait for spi_cs_n to rise after the control domain leaves reset. A
transaction in progress at that moment is decoded from the next rising edge of spi_sck as if it
began there, so the host must raise spi_cs_n before its next transaction after a control reset.
The synchronizer of the SPI pins and the last level of spi_sck keep sampling through the reset,
so a rising edge is taken only between two samples of the pin. spi_sck held high through the
reset is not an edge, and one that rises as the reset ends is.

The transmit start sequence (see the clock and reset plan) runs after the board reset and after
each lock of the PLL, not after a RESET bit, because the edge clock and its divider keep their
phase through a reset of the domain alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - A setting written while its destination domain is in reset or has no clock
     - Refused at once: no copy changes and ERROR bit 0 is set.
   * - A CONTROL write while one chain is in reset
     - The bit of the running chain is applied, the other stays, and ERROR bit 0 is set.
   * - A counter read of a domain in reset
     - The last snapshot is returned and ERROR bit 1 is set. Neither case ever waits.
   * - A destination reset while a setting is being delivered
     - Both ends of the channel's handshake are cleared. The register copy already holds the new
       value, which is delivered with all other settings when the domain leaves reset.
   * - A reset of the control domain while the destinations run
     - Each destination keeps its setting or takes the value whose transfer had already started,
       and the reload returns what it uses.
   * - A setting written while its destination is entering reset, before the refusal has seen it
     - The write is accepted and delivered when the destination leaves reset.
   * - A host write and the reload of the same setting after a control reset
     - The host write wins, and the reload no longer changes that destination's copies.
   * - Two writes to one setting
     - Applied in the order written, the later one wins. A write made while the channel is busy
       is sent when it is free, with the newest copy.
   * - A setting written while a group is in progress
     - The group keeps the regularization sampled at its covariance start and the enable sampled
       at its H0. The new value applies from the next covariance or frame.
   * - An ERROR bit raised in the same cycle as a write that clears it
     - The bit stays set.
   * - A counter update and a read of its snapshot
     - The order is free. The value read is one the counter held within 1 us.
   * - A frame arriving while the next pilot slot or estimate slot is taken
     - The frame is dropped whole, counted at offset 4, and flagged in the next weight frame.
   * - A finished weight frame and a transmit FIFO without room for it
     - The weight product waits. Frames leave in the order they were solved.
   * - The engine's last level and the weight product both needing the inverse copy
     - The engine waits until the weight product has read the copy, so no copy mixes two groups.
   * - Capture parts of both carriers at the SDRAM
     - Each part is written whole, one at a time. Their order is free, and record indices follow
       the order in which covariance parts are written.
   * - A group's covariance and no free covariance slot or open-record credit in its chain
     - The record is dropped whole, without an index, and counted in CAPTURE_STATUS bits 31:16.
   * - A weight part and no free weight slot in its chain
     - The part is lost, its record stays incomplete (C0 bit 15) and is counted as dropped.
   * - A capture disarmed while records are open
     - The open records are closed as their weights arrive, and no further record is opened.
   * - An arming while records of the previous capture are open
     - Those records are discarded and stay incomplete. The capture starts at record 0.
   * - The record count reached while records are open
     - The open records are closed, and no further record is opened.
   * - A reset of a solve domain while records of its carrier are open or a part is being written
     - The part stops, and the carrier's open records stay incomplete. The other carrier's parts
       go on.
   * - A reset of the sdram domain while a record is being written
     - The record and the SDRAM contents are lost. The capture restarts at record 0 after the
       SDRAM is initialized again.
   * - A refresh falling due while a part is being written
     - The part is interrupted at the next word and goes on after the refresh.
   * - A read of READ_DATA while capture is armed
     - Refused: zero is returned, the pointer stays, and ERROR bit 2 is set.
   * - A read of READ_DATA with no word ready, or while records are still open after a disarm
     - Zero is returned and ERROR bit 1 is set.
   * - A READ_INDEX write while words of the previous index are being fetched
     - The words already fetched are discarded, and the next read returns word 0 of the new
       record.
   * - A loss of the forwarded clock in mid-frame
     - The partial frame is discarded. Earlier complete groups are still solved and sent, and the
       next weight frame carries the discard flag.
