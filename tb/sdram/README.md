# SDRAM model

`sdram_model.sv` stands in for the capture memory in the testbench of the SDRAM capture
controller. It is a 256-Mbit SDR SDRAM of 4 banks x 4,096 rows x 512 columns x 32 bits, seen at
the board pins of the interface specification, with the figures of the SDRAM table in the pin and
bank plan. It stores what is written, returns read data with the output delays of the part, and
raises an `$error` for every command that breaks a timing or state rule. It runs in Icarus 13
(`-g2012`) and in Verilator 5 (`--timing`).

## Connection

The ports carry the names of the board pins. `sdram_clk` is the clock at the part, which is the
image's `sdram_clk` output, so that the part samples commands and launches read data on that
edge. A testbench must call `report()` on the instance before `$finish`. It prints the count of
each violation and ends the run with `$fatal` if there is any. A `final` block prints the same
summary when `report()` was not called, but only Icarus then exits with a failure, because a
Verilator binary returns 0 after its final blocks. Verilator also stops at the first `$error`
unless the run is given `+verilator+error+limit+N`.

A reset of the controller's clock domain stops refresh while the part keeps its power. The
testbench calls `refresh_lapse()` on the instance when it starts such a reset. Everything written
so far then reads as unknown, and the refresh and tRAS max checks pause until the next LOAD MODE
REGISTER. If CKE goes low meanwhile, the full initialization sequence is required again, without
the power-up wait.

## Parameters

Times are in ns.

| Parameter | Default | Meaning |
|---|---|---|
| T_POWER_UP | 100,000 | clock with CKE high and NOP before the first command |
| T_CK_CL2, T_CK_CL3 | 10.0, 7.0 | shortest clock period at CAS latency 2 and 3 |
| T_RCD, T_RP, T_RC | 18, 18, 60 | ACTIVE to READ or WRITE, PRECHARGE to ACTIVE, ACTIVE to ACTIVE |
| T_RAS, T_RAS_MAX | 42, 100,000 | ACTIVE to PRECHARGE, shortest and longest |
| T_RRD | 12 | ACTIVE to ACTIVE in another bank |
| T_RFC | 66 | AUTO REFRESH to any command |
| T_WR, T_WR_CK | 15, 2 | last write data to PRECHARGE, in ns and in clocks, both required |
| T_MRD_CK | 2 | LOAD MODE REGISTER to any command, in clocks |
| T_REFI, REFRESH_POSTPONE | 7,800, 0 | refresh interval and the refreshes that may be postponed |
| T_AC, T_OH | 5.4, 2.5 | read data valid after, and held after, a clock edge |
| T_LZ, T_HZ | 1.0, 5.4 | output enabled and released after a clock edge |
| T_IS, T_IH | 1.5, 0.8 | setup and hold of every input at the part |

A shorter T_POWER_UP is allowed for short simulations, and the model prints a note at time zero
when it is used.

## Behaviour

Commands are decoded on the rising edge of `sdram_clk` while CKE is high: deselect, NOP, ACTIVE,
READ and WRITE with and without auto precharge (A10), PRECHARGE of one bank or all (A10), AUTO
REFRESH, LOAD MODE REGISTER and BURST TERMINATE. The mode register takes burst lengths 1, 2, 4, 8
and full page, sequential or interleaved order, CAS latency 2 or 3, and single-location writes
(A9).

The word of a READ issued on edge n appears for capture on edge n + CL. The model drives unknown
data from T_OH after edge n + CL - 1 and the word from T_AC after it, so the word is stable
between T_AC after that edge and T_OH after the capture edge. A controller that samples later
than T_OH after the capture edge reads unknown data in Icarus and zero in Verilator. DQM masks
write bytes on the same edge and releases read bytes two edges later. A READ or WRITE stops the
burst in progress, and a WRITE also drops read data not yet on the bus. BURST TERMINATE ends a
read with the word captured CL - 1 edges after it, and a write at once. A PRECHARGE stops a burst to its bank in the
same way.

The auto precharge of a read starts on the edge after its last column, or on the edge of a READ
or WRITE to another bank that stops it. That of a write starts once T_WR and T_WR_CK have passed
since the last byte written. An auto precharge that starts earlier than T_RAS after ACTIVE is
flagged, because no tRAS lockout is assumed. An ACTIVE that comes less than T_WR plus T_RP after
the last data of a write with auto precharge is flagged as tWR.

Each AUTO REFRESH adds T_REFI to a refresh credit that is capped at T_REFI and drains at one
nanosecond per nanosecond. The run fails when the credit falls below minus REFRESH_POSTPONE times
T_REFI. With the default of 0, every gap between two AUTO REFRESH commands must be at most
7.8 us, which is the stricter reading of 8,192 refreshes in 64 ms. The controller is not
specified to postpone refresh, so REFRESH_POSTPONE stays at 0 unless its specification says so.

Words never written read as unknown in Icarus and as zero in Verilator.

## Checks

Each message reads `sdram_model: <check>: at <time> ns, bank <n>: <detail>`, with `bank -` for a
check that concerns no bank.

| Check | Flagged when |
|---|---|
| tRCD | READ or WRITE earlier than T_RCD after ACTIVE |
| tRP | ACTIVE, AUTO REFRESH or LOAD MODE REGISTER earlier than T_RP after a precharge |
| tRAS min | PRECHARGE, or the start of an auto precharge, earlier than T_RAS after ACTIVE |
| tRAS max | a row open longer than T_RAS_MAX |
| tRC | ACTIVE earlier than T_RC after the last ACTIVE to the same bank |
| tRRD | ACTIVE earlier than T_RRD after an ACTIVE to another bank |
| tRFC | any command earlier than T_RFC after AUTO REFRESH |
| tWR | PRECHARGE too soon after the last write data, or ACTIVE too soon after a write with auto precharge |
| tMRD | any command earlier than T_MRD_CK clocks after LOAD MODE REGISTER |
| CAS latency | a latency other than 2 or 3 loaded, or a READ at a clock period too short for the latency |
| mode register | reserved burst length, operating mode or address bits, interleaved full page, auto precharge with full page |
| bank state | READ or WRITE to an idle bank or one in auto precharge, ACTIVE to an open bank, AUTO REFRESH or LOAD MODE REGISTER with a row open, PRECHARGE or BURST TERMINATE of a burst with auto precharge |
| refresh interval | the refresh credit is used up |
| bus conflict | the model drives read data within T_IS of a write data edge, or another driver changes a byte lane that carries read data |
| A12 | A12 not low with a command |
| power-up | the first command comes before T_POWER_UP of clock with CKE high |
| initialization | any command out of the order PRECHARGE ALL, AUTO REFRESH, AUTO REFRESH (or more), LOAD MODE REGISTER |
| CKE | CKE low after the first command |
| tIS, tIH | an input sampled on an edge changes less than T_IS before or T_IH after it |
| unknown input | CKE, CS#, a command, its bank or address, or a DQM in use is unknown (Icarus only) |

## Limits

* CKE low is flagged rather than modelled, so clock suspend, power-down and self refresh are not
  available. After the flag the part behaves as if CKE were high.
* Setup and hold are checked by the model's own code at its pins, in both simulators, because
  Icarus ignores specify-block timing checks and Verilator has none. Board delays belong in the
  testbench between the controller and the model.
* A bus conflict is seen only on clock edges. A controller driver that turns on between T_OH and
  T_HZ of the last read word, before the next edge, is not seen. Two drivers with the same value
  are seen only at a write data edge. In Verilator the bus resolves as the OR of its drivers, so a
  zero driven over a one of the model is missed.
* Write data that is unknown is stored as unknown and not flagged.
* T_AC is the same at both CAS latencies.
* A READ or WRITE to a bank whose burst with auto precharge is still running is flagged as a
  bank state error and ignored, since data sheets forbid it.

## Self-test

`run.py` lints the model with `verilator -Wall`, builds the testbench `sdram_model_tb.sv` in both
simulators, and runs every case. The legal runs cover initialization, each burst length from a
start inside the block, interleaved order, full page across the row end stopped by BURST
TERMINATE, single-location writes, auto precharge on reads and writes, four banks with seamless
and interrupted bursts, byte masks on writes and reads, read to write and write to read
turnarounds, bursts cut by PRECHARGE and BURST TERMINATE, refresh at the longest interval, and a
refresh lapse with a second initialization. They run with the commands at the shortest spacing
that the clock allows, at 10 ns with CAS latency 2 and 3, at 11 and 12 ns with CAS latency 2 and
at 9, 7.5 and 7 ns with CAS latency 3. tRCD and tRP are then met exactly at 9 ns, tWR at 7.5 ns,
tRAS at 7 ns, tRFC at 11 ns, tRRD at 12 ns and the refresh interval at 10 ns. tRC, which equals
tRAS plus tRP, is never the closest figure. Every read word
is compared with what was written, and in Icarus every byte lane that should be released is
checked for high impedance.

Each planted run contains one fault and must fail with its own check. Some faults trip a second
check by their nature, which the table in `run.py` lists (a short tRC also cuts tRAS, and no row
stays open past T_RAS_MAX without a refresh falling due). A legal run fails the self-test if it
flags anything, and a planted run fails it if it passes or flags anything else. The unknown input
case and a build with REFRESH_POSTPONE of 8 and a 20 us power-up wait run in Icarus only.

```
python3 tb/sdram/run.py --out build/sdram
```

The whole self-test takes about 25 s on three cores. Its line in the `benches` target is
`$(PY) tb/sdram/run.py --out $(B)/sdram`.
