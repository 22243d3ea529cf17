# Top-level simulation runs of 24df7f5, 2026-12-21

Every top-level run of tb/top (Verilator 5.046) on the commit with the registered block RAM reads
and multipliers, the SDRAM capture controller and the new lock-loss, clock-loss and capture
cases. Each run was started with its make target from a copy of the commit's tree. The SDRAM
model (tb/sdram) sits on the SDRAM pins behind the board delays of the pin and bank plan in every
run, and any violation it reports fails the run.

| Run | Command | Checks | Result | Wall time |
|---|---|---|---|---|
| short | `make sim` (in CI) | 303 passed, 0 failed | 7 + 7 frames bit exact, 2 capture records read back in part | 117 s with the build |
| long | `make sim-long` | 105,904 passed, 1 failed | 66 + 66 frames bit exact; 132 capture records read back and equal to the model's; bus share above 22% (below) | 2,618 s |
| resets | `make sim-resets` | 784 passed, 0 failed | each domain reset alone in mid-traffic, first-cycle accesses | 114 s |
| clocks | `make sim-clocks` | 700 passed, 0 failed | A after 1 ms resumed with a group begun 150.4 us after the return (1.80 groups), A after 1 us 74.8 us (0.90), B after 1 ms 153.0 us (1.84) | 115 s |
| locks | `make sim-locks` | 886 passed, 0 failed | every PLL locks 1.30 us after its reference returns; after PLL_UR, B resumed with a group begun 8.3 us after the return; after PLL_UL, A 11.0 to 14.2 us and B 21.1 to 24.7 us; A untouched by PLL_UR | 118 s |
| capture | `make sim-capture` | 12,441 passed, 0 failed | ring of 7 records wrapped by 20, count stop, solve_a reset in A's weight words (2 complete, 2 incomplete, B intact), sdram reset in mid-record, read-back refused while armed | 1,309 s |
| four-state | `make four-state` (Icarus) | 2 passed, 0 failed | no unknown control output after reset | 74 s |
| coverage | `make coverage` | 303 passed, 0 failed | 1,300 of 1,372 lines of rtl/ covered, 94.8% | 117 s |
| netlist smoke | `make smoke` | 303 passed, 0 failed | 7 + 7 frames bit exact on the synthesized netlist | about 12 min |

The long run measured, for each carrier, 12,041 and 12,037 frames a second, 5,905 cycles per
inversion, a lane-busy fraction of at least 0.761, and a latency from a group's last input word
to its last weight word of 181.03 us at least, 181.66 us on average and 220.91 us at most
(latency register 18,278 solver cycles, two more than before for the weight product's registered
multipliers and queue). The capture took 104,280 writes for 132 records, 609.8 Mb/s between the
first and the last record, with 775 refreshes at intervals of 746 to 756 cycles and no record
dropped.

```
long capture: writes 609.8 Mb/s between the first and the last record opened (5390.3 us), 19.1% of 3.2 Gb/s
long capture: bus busy 23.11%, refresh 1.07%, refresh interval 746 to 756 cycles
FAIL long capture: capture and refresh hold the bus 23.1% of the time, at most 22% expected
host: CAPTURE_STATUS 132 records completed, 0 dropped or incomplete
capture carrier A: 66 records compared, 0 incomplete
capture carrier B: 66 records compared, 0 incomplete
```

The one failure is the bus share. The controller section of the specification derives at most
22% for capture and refresh (824 cycles a record, 19.8%, and 2.1% of refresh). The bench counts a
cycle as busy from each command to the next when they are at most 7 cycles apart, so it also
counts the idle cycles inside a row change. Whether the derivation or the measure is wrong was
not found, and the check stays as it is. No record was dropped and the writes match the rate that
the requirements give (about 600 Mb/s against 2.2 Gb/s usable).

Earlier forms of these runs, on the working tree while the change was built, found one fault in
the RTL: after a PLL_UL loss that outlasted the frame in flight, carrier A's receive FIFO
swallowed the next complete frame (the lock-loss run failed 3 checks, 875 passed). The fix and
the run that covers it are row 44 of the design review.

The netlist smoke run (`make smoke`, the short run on the synthesized netlist of 24df7f5 with the
DP16KD and MULT18X18D models of tb/prims in their registered modes) passed: 303 passed, 0 failed,
7 + 7 frames bit exact.
