# Top-level simulation runs of 6252feb, 2026-12-22

Every top-level run of tb/top (Verilator 5.046, Icarus 13 for the four-state run) on the commit
with the five-word capture queue and the synchronizers that sample through a control reset. Each
run was started with `python3 tb/top/run.py` in its mode (the make targets' commands) from a copy
of the commit's tree, side by side with eight place-and-route runs, so the wall times are about
twice those of an idle machine. The SDRAM model sits on the SDRAM pins in every run.

| Run | Checks | Result | Wall time |
|---|---|---|---|
| short (`make sim`, in CI) | 306 passed, 0 failed | 7 + 7 frames bit exact; 2 records, 798 cycles each at the pins | 77 s |
| long (`make sim-long`) | 105,905 passed, 0 failed | 66 + 66 frames bit exact, 132 records read back equal to the model's, bus busy 18.64% | 6,006 s |
| resets (`make sim-resets`) | 784 passed, 0 failed | unchanged from 24df7f5 | 303 s |
| clocks (`make sim-clocks`) | 700 passed, 0 failed | A after 1 ms resumed 150.4 us after the return (1.80 groups), A after 1 us 74.8 us, B after 1 ms 153.0 us (1.84) | 296 s |
| locks (`make sim-locks`) | 929 passed, 0 failed | dead-clock and held-SPI control resets (below) | 300 s |
| capture (`make sim-capture`) | 12,451 passed, 0 failed | carrier A armed alone, 798 to 800 cycles a record; ring of 7 records, 796 to 802 | 3,289 s |
| four-state (`make four-state`) | 2 passed, 0 failed | no unknown control output after reset | 94 s |
| coverage (`make coverage`) | 306 passed, 0 failed | 1,306 of 1,378 lines of rtl/, 94.8% | 274 s |
| netlist smoke (`make smoke`) | 306 passed, 0 failed | 7 + 7 frames bit exact on the synthesized netlist | 4,171 s |

## Capture at the pins

Each part's WRITEs now come one a cycle while the row is open. The figures of 24df7f5 are those
of the same checks run on its controller (the previous RTL, kept outside the repository, with
`run.py --rtl`).

| Figure | 24df7f5 | 6252feb |
|---|---|---|
| covariance part, 531 words | 663 to 667 cycles | 533 to 537 cycles |
| weight part, 259 words | 325 to 329 cycles | 261 to 265 cycles |
| record without refresh (specification: at most 824) | 990 to 996 cycles | 796 to 802 cycles |
| gaps between two WRITEs of an open row | 389 in the short run and 3,878 in the capture run, 2 cycles each | none |
| long run: capture and refresh share of the bus (at most 22%) | 23.11% | 18.64% |

```
long capture: writes 609.8 Mb/s between the first and the last record opened (5390.3 us), 19.1% of 3.2 Gb/s
long capture: bus busy 18.64%, refresh 1.06%, refresh interval 746 to 756 cycles
host: CAPTURE_STATUS 132 records completed, 0 dropped or incomplete
short capture: 2 records with both parts, 798 to 798 cycles a record without refresh; longest WRITE gap 3 cycles across a row change, 0 in an open row (0 such gaps)
```

The long run's one failure of 24df7f5, the bus share, was this fault. A busy share of 18.64%
sits below the specification's derivation (19.8% for 824 cycles a record and 2.1% of refresh),
since records take 798 cycles.

## Control resets with a dead clock or a held SPI transaction

The lock-loss run stops carrier A's forwarded clock for good with its activity bit at 1 and later
at 0, and each time resets the control domain twice through PLL_LL (reference stopped 3.00 us,
control domain released 1.34 us after its return). Counter 8 reads 1 before the first reset.

```
control reset 0 with the clock of carrier A stopped at activity 1: counter 8 of carrier A reads 0, STATUS 00071e01
control reset 0 with the clock of carrier A stopped at activity 0: counter 8 of carrier A reads 0, STATUS 00071e01
READ_INDEX write held through a control reset, READ_INDEX reads 2652
ID read held through a control reset, ID reads 55570100
```

On the previous RTL the level-1 case read counter 8 as 1 after both resets, and the held
transactions were decoded one bit late (READ_INDEX 0, ID 00000000). Carrier A resumed with a
group begun 175.1 and 170.1 us after its clock returned. After PLL_UR, carrier B resumed with a
group begun 8.1 us after the return; after PLL_UL, carrier A 11.4 to 14.5 us and carrier B 21.5 to
25.1 us. Every PLL locks 1.30 us after its reference returns.

The first form of the mend held the compare off until the synchronizer had filled. The lock-loss
run failed it on an existing check (927 passed, 2 failed): a transaction whose first rising edge of
spi_sck came 5 ns after the control domain's release was lost. The committed form samples through
the reset instead.

## Other figures

The long run measured 12,041 and 12,037 frames a second, 5,905 cycles per inversion, a
lane-busy fraction of at least 0.761 and a latency of 181.03 us at least, 181.66 us on average and
220.91 us at most, as for 24df7f5.

## Not run

The register-bus, link and capture benches ran in CI only (the clean-clone CI run of 24cd3ca).
No run checks the first periodic refresh after the power-up sequence against 765 cycles, a
forwarded clock that stops during the control reset itself, or a gap at a row change on its own
(only through the record's total).
