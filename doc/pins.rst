Pin and bank plan
=================

The image is placed in an LFE5U-85F, speed grade 8, in the 554-ball CABGA package. Carrier A's
links use the two left banks and carrier B's the two right banks, at 2.5 V because the true LVDS
drivers need it. The SDRAM and the references of the two upper PLLs take the top banks at 3.3 V,
and the host port and board reset the bottom bank at 3.3 V. The ball of every port, its
complement ball for a pair, its I/O standard and its drive options are listed in the pin table
``syn/pins.csv``. ``tools/gen_lpf.py`` writes the constraint file ``syn/uws_top.lpf`` from it, and
``tools/check_pins.py`` checks it against the package tables of the Trellis database.

Banks
-----

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 46 12 12

   * - Bank
     - Place
     - VCCIO
     - Contents
     - Bonded
     - Used
   * - 7
     - left, upper
     - 2.5 V
     - carrier A receive: clock and two data pairs
     - 32
     - 6
   * - 6
     - left, lower
     - 2.5 V
     - carrier A transmit: clock and data pairs, PLL_LL reference
     - 48
     - 5
   * - 2
     - right, upper
     - 2.5 V
     - carrier B receive: clock and two data pairs
     - 32
     - 6
   * - 3
     - right, lower
     - 2.5 V
     - carrier B transmit: clock and data pairs
     - 48
     - 4
   * - 0
     - top, left half
     - 3.3 V
     - SDRAM data 15:0, byte masks 1:0, address 11:0, PLL_UL reference
     - 32
     - 31
   * - 1
     - top, right half
     - 3.3 V
     - SDRAM command, clock, address 12, banks, byte masks 3:2, data 31:16, PLL_UR reference
     - 40
     - 28
   * - 4
     - bottom
     - 3.3 V
     - host SPI port, interrupt, board reset
     - 14
     - 6
   * - 8
     - bottom
     - 3.3 V
     - configuration only
     - 13
     - 0

The package bonds 72 balls on banks 0 and 1 together. The SDRAM needs 57 and the two references
2, which leaves 13 spare. The complement balls of the three reference inputs and the ball beside
the SDRAM clock are left open.

Clock and link pins
-------------------

The dedicated functions come from the pad metadata of the Trellis database.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Port
     - Pad function
     - Reason
   * - ref_clk_ul
     - ULC_GPLL1T_IN, bank 0
     - dedicated reference input of PLL_UL on a 3.3 V bank
   * - ref_clk_ur
     - URC_GPLL1T_IN, bank 1
     - dedicated reference input of PLL_UR on a 3.3 V bank
   * - ref_clk_ll
     - LLC_GPLL0T_IN, bank 6
     - the only bonded reference input of PLL_LL, so it runs at 2.5 V
   * - rx_a_clk, rx_b_clk
     - PCLKT7_0, PCLKT2_0
     - a PCLK pair reaches the bank's edge clocks directly
   * - rx_a_d, rx_b_d
     - A/B and C/D pairs of one PIC
     - in the DQS group of the clock pair, next to it
   * - tx_a_clk, tx_a_d, tx_b_clk, tx_b_d
     - A/B pairs of two PICs
     - only the A/B pair of a PIC has a true LVDS driver

The true LVDS driver is connected only to the A/B pair of a left or right PIC, according to the
ECP5 and ECP5-5G sysIO Usage Guide, section sysIO Buffer Overview. nextpnr-ecp5 does not enforce
this rule. An LVDS output moved to a C pad placed and routed without complaint, and only ecppack
refused it (``cannot set OUTPUT_LVDS``), so the pin check tests it itself.

The receive inputs use the on-chip 100-ohm differential termination (``DIFFRESISTOR=100``). The
SDRAM outputs use 8 mA drive with fast slew, and spi_cs_n and board_rst_n have pull-ups so that
an unplugged host or reset line reads inactive.

Pin check
---------

``tools/check_pins.py`` fails with a message per violation when any of these rules is broken:

* every ball is bonded in CABGA554 and lies in the bank that the table states
* every bank has one VCCIO, and every standard suits it (LVDS outputs at 2.5 V)
* every pair has the true pad of a pair as its ball and that pair's complement as its second ball
* every LVDS output is on the A/B pair of a left or right bank
* the forwarded clocks are on PCLK true pads of their own bank
* each reference is on a dedicated input of its own PLL
* no ball is used twice, counting complement balls
* all 57 SDRAM signals are present
* carrier A is on the left banks, carrier B on the right, the SDRAM on the top and the host port
  on the bottom

Given a yosys JSON netlist of the top level (``--netlist``), it also requires every port bit of
the netlist to have a row of the same direction, and every row to be a port.

SDRAM
-----

The capture memory is a 256-Mbit SDR SDRAM organized as 8M words of 32 bits. The figures below are
assumed for the part and must be confirmed against the part that is fitted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Status
   * - Organization
     - 4 banks x 4,096 rows x 512 columns x 32 bits
     - derived
   * - CAS latency at 100 MHz
     - 2
     - assumed
   * - tRCD, tRP
     - 18 ns each
     - assumed
   * - tRC
     - 60 ns
     - assumed
   * - tRFC
     - 66 ns
     - assumed
   * - Refresh
     - 8,192 per 64 ms, one per 7.8 us
     - assumed
   * - tAC, tOH
     - 5.4 ns, 2.5 ns
     - assumed
   * - tIS, tIH
     - 1.5 ns, 0.8 ns
     - assumed
   * - tRAS
     - 42 ns to 100 us
     - assumed
   * - tRRD
     - 12 ns
     - assumed
   * - tWR
     - 2 clocks and at least 15 ns
     - assumed
   * - tMRD
     - 2 clocks
     - assumed
   * - Clock period at CAS latency 2, 3
     - at least 10 ns, 7 ns
     - assumed
   * - tLZ, tHZ
     - 1.0 ns, 5.4 ns
     - assumed
   * - Power-up
     - 100 us of clock with CKE high and NOP, then PRECHARGE ALL, two AUTO REFRESH and LOAD MODE
       REGISTER
     - assumed

A geometry of 4 x 8,192 x 512 words of 32 bits would hold 512 Mbit, twice the requirements'
256 Mbit, so the rows are 4,096 and the row address is 12 bits. The requirements' 57 pins include
a 13th address line, sdram_a[12]. It is driven low and reaches the ball that a 512-Mbit part of
the same footprint uses, which is not connected on the 256-Mbit part. The records need
2 x 12,000 x 789 x 32 bits = 606 Mb/s of writes, 28% of the 2.2 Gb/s usable rate.

Interface timing
----------------

**Receive link.** The forwarded clock is centred in a bit time of 2,083 ps, so each side of the
sampling edge has 1,042 ps. All figures but the bit time are assumed.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item, per side of the sampling edge
     - ps
   * - Half bit time
     - 1,042
   * - Setup or hold of the IDDRX2F input with a centred clock (assumed)
     - -320
   * - Front end clock-to-data skew (assumed)
     - -200
   * - Board length mismatch of clock and data pairs, 7 mm (assumed)
     - -50
   * - Clock jitter (assumed)
     - -100
   * - Difference between the edge clock and data input paths in the die (assumed)
     - -150
   * - Margin
     - 222

The skew between the two data pairs of a link only has to stay below half a word, 16 bit times,
because each pair is aligned on its own half of the idle word.

**Transmit link.** The clock pair is 90 degrees behind the data, so its edges sit at the centre of
each bit. The image offers the combiner 1,042 ps per side less the PLL phase error between CLKOP
and CLKOS (100 ps, assumed), the difference between the two edge clocks of the bank (150 ps,
assumed), the output skew between the two pads (150 ps, assumed) and jitter (100 ps, assumed).
That leaves a window of 542 ps on each side of the clock edge, which the combiner's receiver must
not exceed.

**SDRAM.** Commands, addresses and write data leave output registers on sdram_clk, and the SDRAM
clock pin is driven from CLKOS, 5.0 ns later, through the same kind of output register. The
difference between the two output paths is taken as 0.5 ns, the board skew as 0.1 ns and the PLL
phase error as 0.1 ns (all assumed), 0.7 ns in total.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Arithmetic
     - Margin
   * - Command and write data, setup at the SDRAM
     - 5.0 - 0.7 - tIS 1.5
     - 2.8 ns
   * - Command and write data, hold at the SDRAM
     - 10.0 - 5.0 - 0.7 - tIH 0.8
     - 3.5 ns
   * - Read data, setup at the input register
     - 30.0 - 26.4 - 0.5
     - 3.1 ns
   * - Read data, hold at the input register
     - 31.5 - 30.0 - 0.5
     - 1.0 ns

For the read path the clock pin delay is taken as 3.0 to 5.0 ns, the flight time as 0.5 ns each
way and the input register's setup and hold as 0.5 ns each (all assumed). With CAS latency 2 the
data of a READ command launched at time 0 is valid at the input pads from 26.4 ns (5.0 + 5.0 + 0.5
+ 10 + tAC 5.4 + 0.5) to 31.5 ns (5.0 + 3.0 + 0.5 + 20 + tOH 2.5 + 0.5). It is therefore captured
by the third sdram_clk edge after the command, at 30 ns.
