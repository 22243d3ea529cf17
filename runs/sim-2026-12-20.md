# Top-level simulation runs, 2026-12-20

All runs use the RTL of commit 0d45b76 with the Verilator bench of tb/top, which drives both
carriers' LVDS pins from forwarded clocks drifting on a sine (carrier A 60 to 300 ppm fast,
carrier B 130 to 310 ppm slow, pair 1 of A 350 ps late) and compares every weight word with the
bit-exact model. The long, resets and clocks runs ran side by side, each with its own copy of the
long vector set.

```
python3 tb/top/run.py --short  --out build/sim-short
python3 tb/top/run.py --long   --out build/runs/long
python3 tb/top/run.py --resets --out build/runs/resets
python3 tb/top/run.py --clocks --out build/runs/clocks
python3 tb/top/run.py --four-state --out build/runs/four-state
python3 tb/top/run.py --short --coverage --out build/runs/coverage
```

| Run | Verdict | Figures | Wall time |
|---|---|---|---|
| short (smoke set) | 174 passed, 0 failed | 7 of 7 frames per carrier bit exact, latency 185.7 to 228.6 us | 40 s |
| long, 66 groups per carrier at 12,000 a second | 752 passed, 0 failed | 66 of 66 frames per carrier bit exact, none dropped, 12,035 and 12,030 frames a second, latency 185.7 us min, 186.4 us mean, 228.6 us max; 6,177 cycles per inversion, lane-busy fraction 0.728 | 99 s |
| clocks (A stopped 1 ms, then 1 us; B starts late) | passed | B undisturbed; A resumed with a group that started 150.4 us after its clock returned (limit 5,333 us) | 86 s |
| resets (each domain alone in mid-traffic) | 741 passed, 2 failed | the other carrier undisturbed in every case; no stale or repeated frame | 98 s |
| four-state (Icarus) | 2 passed, 0 failed | no unknown output but the SDRAM data bus (held released) from 5 to 60 us | 11 s |
| short with line coverage | passed | 803 of 852 RTL lines, 94.2% | - |

```
weight A: 66 frames expected, 66 received, 66 matched, 0 missing, 0 unexpected, 0 lost to resets and clock losses, 0 cut
weight A: latency from last input word to last weight word 185.70 us min, 186.38 us mean, 228.59 us max (limit 300 us)
weight A: 65 frames in 5401.0 us, 12035 frames per second
carrier A inversion: 6177 to 6177 cycles (limit 7168), lane-busy fraction at least 0.728 over 70 samples
```

The two failures of the resets run are real: during a transmit-domain reset the interface
specification holds both transmit pairs at 0, while the transmit link keeps its clock pair
toggling and sends a fixed pattern on the data pair. The far end sees only a frame with a bad
CRC, and no weight frame is lost or repeated because of it, but the rule is not met.

```
FAIL transmit pairs of carrier A not held at 0 for 100 ns in its reset
FAIL transmit pairs of carrier B not held at 0 for 100 ns in its reset
741 passed, 2 failed
```

Not run: the netlist smoke test, an access in the first cycle after a reset at the top level
(the unit benches of the covariance stage, register bus, engine, leaf and weight product do
this), and the SDRAM capture path, which is not built. Coverage is from the short run alone.

## Resets run again after the transmit fix (commit 385bfbc)

Both transmit pairs are now held low during a transmit reset, and the transmit domains stay in
reset until their edge clock has restarted. The resets run on a clean clone of 385bfbc passes:

```
weight A: 66 frames expected, 61 received, 61 matched, 0 missing, 0 unexpected, 5 lost to resets and clock losses, 1 cut
weight B: 66 frames expected, 61 received, 61 matched, 0 missing, 0 unexpected, 5 lost to resets and clock losses, 1 cut
741 passed, 0 failed
```

The frames counted as lost belong to groups in flight when their own carrier's domain was reset,
which the interface specification allows; none was repeated or stale.

## All runs again after the area cut (commit 0e42221)

The engine, leaf and weight product were reworked for area, so every run was repeated on a clean
clone of 0e42221, side by side, with the same commands.

| Run | Verdict | Figures |
|---|---|---|
| long | 752 passed, 0 failed | 66 of 66 frames per carrier bit exact, none dropped, 12,035 and 12,031 frames a second, latency 184.4 us min, 185.0 us mean, 226.9 us max; 6,145 cycles per inversion, lane-busy fraction 0.731 |
| resets | 741 passed, 0 failed | the other carrier undisturbed, no stale or repeated frame, 5 frames per carrier lost inside their own resets |
| clocks | 719 passed, 0 failed | B 66 of 66; A resumed 150.4 us after a 1 ms outage and 75.4 us after a 1 us dropout |
| four-state (Icarus) | 2 passed, 0 failed | |
| short with line coverage | 174 passed, 0 failed | 873 of 922 RTL lines, 94.7% |

```
carrier A inversion: 6145 to 6145 cycles (limit 7168), lane-busy fraction at least 0.731 over 70 samples
weight A: latency from last input word to last weight word 184.36 us min, 185.04 us mean, 226.93 us max (limit 300 us)
weight A: 65 frames in 5400.7 us, 12035 frames per second
```

## Long run with the schedule for the leaf's bound (commit 1533d61)

Since the leaf delivers P' within 353 cycles, the schedule was generated for a 370-cycle leaf.
The short run passes 174 of 174 checks and the long run:

| Run | Verdict | Figures |
|---|---|---|
| long | 752 passed, 0 failed | 66 of 66 frames per carrier bit exact, 12,041 and 12,037 frames a second, latency 181.7 us min, 182.3 us mean, 221.6 us max; 5,905 cycles per inversion, lane-busy fraction 0.761 |

```
carrier A inversion: 5905 to 5905 cycles (limit 7168), lane-busy fraction at least 0.761 over 70 samples
weight A: latency from last input word to last weight word 181.69 us min, 182.33 us mean, 221.60 us max (limit 300 us)
```

On a clean clone of b9bc421, whose RTL is that of 1533d61, the resets run passes 741 of 741
checks, the clocks run 719 of 719 (carrier A resumed 150.4 us after a 1 ms outage and 75.4 us
after a 1 us dropout), the four-state run 2 of 2, and the short run with coverage 174 of 174 with
873 of 922 RTL lines, 94.7%.

## All runs again after the second area cut (RTL of commit 1043276)

The engine lanes and shell, leaf, weight product, covariance stage and register bus were
reworked for area, a register slice now sits between the covariance stage and the engine, and
the engine takes load words through a stage of its own. Every run was repeated side by side in
the working tree whose RTL is that of 1043276 (`make sim-long sim-resets sim-clocks four-state
coverage`).

| Run | Verdict | Figures |
|---|---|---|
| long | 752 passed, 0 failed | 66 of 66 frames per carrier bit exact, none dropped, 12,041 and 12,037 frames a second, latency 181.0 us min, 181.6 us mean, 220.9 us max; 5,905 cycles per inversion, lane-busy fraction 0.761 |
| resets | 741 passed, 0 failed | the other carrier undisturbed, no stale or repeated frame, 5 frames per carrier lost inside their own resets |
| clocks | 719 passed, 0 failed | A resumed 150.4 us after a 1 ms outage and 75.4 us after a 1 us dropout |
| four-state (Icarus) | 2 passed, 0 failed | |
| short with line coverage | 174 passed, 0 failed | 977 of 1,039 RTL lines, 94.0% |

```
carrier A inversion: 5905 to 5905 cycles (limit 7168), lane-busy fraction at least 0.761 over 70 samples
weight A: latency from last input word to last weight word 180.95 us min, 181.59 us mean, 220.87 us max (limit 300 us)
weight A: 65 frames in 5398.1 us, 12041 frames per second
carrier A latency register: 18279 solver cycles, 203.10 us
```

The weight product now takes 4,523 cycles from accepting a group to its CRC word, 68 fewer than
before, which the latency figures show.

## Repeated on the RTL of 461a133

The engine lanes' flip-flops were cut (461a133) and the P' stages moved into the engine (de52785),
and the crossings were reworked (5640514), so every run was repeated on 461a133. The figures are
those of 1043276 except the largest latency (220.86 us against 220.87 us): long 752 passed, 0
failed, 66 of 66 frames per carrier, 12,041 and 12,037 frames a second, 5,905 cycles per
inversion, lane-busy fraction 0.761, latency 180.95 us min, 181.59 us mean, 220.86 us max; resets
741 passed, 0 failed; clocks 719 passed, 0 failed (resumed 150.4 us and 75.4 us after the clock
returned); four-state 2 passed, 0 failed; coverage 977 of 1,039 lines, 94.0%.
