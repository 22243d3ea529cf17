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
