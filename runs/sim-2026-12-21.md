# Simulation of 6f7f145, 2026-12-21

The register bus now reads its counters in place and the weight product forms its gated terms
in logic (commit 6f7f145). The top-level runs and `make ci` were repeated on a tree whose RTL is
that of 6f7f145. Every weight word still matches the model.

| Run | 461a133 | 6f7f145 |
|---|---|---|
| Short (`make sim`) | 174 passed, 0 failed | 174 passed, 0 failed |
| Long (`make sim-long`) | 752 passed, 0 failed | 752 passed, 0 failed |
| Resets (`make sim-resets`) | 741 passed, 0 failed | 741 passed, 0 failed |
| Clocks (`make sim-clocks`) | 719 passed, 0 failed | 719 passed, 0 failed |
| Frames per second, long run, A and B | 12,041 and 12,037 | 12,041 and 12,037 |
| Latency, long run, A | 180.95 to 220.86 us | 180.92 to 220.81 us |
| Cycles per inversion, lane-busy fraction | 5,905, 0.761 | 5,905, 0.761 |
| Clock run, carrier A resumed after its clock returned | 150.4 and 75.4 us | 150.4 and 75.4 us |

The weight product takes three cycles less per group (4,520 from accepting a group to its CRC
word), which moves the latency by 0.03 to 0.05 us.

```
weight A: 66 frames expected, 66 received, 66 matched, 0 missing, 0 unexpected, 0 lost to resets and clock losses, 0 cut
weight A: latency from last input word to last weight word 180.92 us min, 181.55 us mean, 220.81 us max (limit 300 us)
carrier A inversion: 5905 to 5905 cycles (limit 7168), lane-busy fraction at least 0.761 over 70 samples
752 passed, 0 failed
```

`make ci` passed on the same tree, with the register-bus bench, the weight-product unit bench
(121 passed, 0 failed) and the planted faults (6 caught). The coverage and four-state runs were
not repeated on 6f7f145.

## Receive link pipeline (661a024) and engine load stage (189073a)

The receive links now register the gearbox outputs and pipeline the pair alignment, framing and
CRC, and the engine's load stage has a registered ready. Both runs below were made on trees whose
RTL is that of the named commit, and `make ci` passed on both.

| Run | 661a024 | 189073a |
|---|---|---|
| Short | 174 passed, 0 failed | 174 passed, 0 failed |
| Long | 752 passed, 0 failed | 752 passed, 0 failed |
| Resets | 741 passed, 0 failed | 741 passed, 0 failed |
| Clocks | 719 passed, 0 failed | 719 passed, 0 failed |
| Four-state (`make four-state`) | not run | 2 passed, 0 failed |
| Latency, long run, A | 180.99 to 220.88 us | 180.99 to 220.88 us |
| Cycles per inversion, lane-busy fraction | 5,905, 0.761 | 5,905, 0.761 |

The receive latency grows by nine receive clock cycles (75 ns), five in the capture and
alignment and four in the framing. The engine's load stage changes no cycle count: the long
run's log of 189073a matches that of 661a024 line for line in frames, latencies and counters.
