# Model check of the capture path, 2026-12-21

The SDRAM capture controller has to put the records of both carriers in order into one ring,
under resets of either solve domain and of the sdram domain, so its protocol was model-checked
with rumur before any RTL. One message model stands in model/murphi/capture_msg.m. It has the
two taps, their crossings (one covariance slot and one weight slot each, with a paired reset),
the controller's open-record list, the ring, refresh, the settings channel as a single newest-copy
message, and read-back. An unexpected message is an error. No cycle model was written: the
controller changes its protocol state (pointers, open-record list, next index) in the cycle of
each event, and its word pipeline holds no protocol state.

```
make model                               # every run of the settings channel and capture path
bash model/murphi/run.sh capture         # capture runs only
```

## Runs

Rumur v2025.02.02, C compiled with `cc -O2 -mcx16`, idle fields undefined. Passing runs used
three threads (THREADS=3), failing ones one. The seven passing configurations split the space,
because the first model with every event in one run went past the 5-minute limit.

| Run | Configuration | States | Seconds | Outcome |
|---|---|---|---|---|
| capture-msg | two chains, one group each, solve reset, arm and disarm | 1,188,888 | 27 | pass |
| capture-sdram-reset | the same with an sdram reset instead | 1,567,766 | 34 | pass |
| capture-resets | both resets, arm only | 1,696,064 | 38 | pass |
| capture-chain | one chain, three groups, two in flight, count 3 | 386,036 | 7 | pass |
| capture-wrap | one chain, four groups, ring of three | 973,918 | 18 | pass |
| capture-rearm | arm, disarm, arm again | 567,964 | 13 | pass |
| capture-readback | one READ_INDEX write during capture and read-back | 1,299,656 | 27 | pass |
| capture-fault-1 | write end released before the read end saw the reset (ownership) | 147,723 | 2 | caught |
| capture-fault-2 | next index kept over an arming (order) | 179,900 | 2 | caught |
| capture-fault-3 | refresh between two halves skips a half (data) | 44,959 | 0 | caught |
| capture-fault-4 | a refused covariance part leaves no discard (message, deadlock) | 856,814 | 15 | caught, deadlock |
| capture-fault-5 | weights only for a waiting record (deadlock) | 269,862 | 4 | caught, deadlock |
| capture-c0-first | no incomplete C0 at the covariance part | 342,222 | 3 | fails as expected |
| capture-c0-last | final C0 before the weights | 101,796 | 2 | fails as expected |
| capture-keep-on-arm | open records kept over an arming | 179,621 | 2 | fails as expected |
| capture-no-lost | lost weight part never reported | 188,869 | 2 | fails as expected |
| capture-read-untagged | read-back words without a generation | 318 | 0 | fails as expected |
| capture-no-credit | open-record list without credit | 204,664 | 3 | fails as expected |

All 18 capture runs ended as listed in 5 min 24 s including compilation. The whole runner
(`bash model/murphi/run.sh`, 36 runs with the settings channel's) was then repeated with the
default two threads and ended with "0 of 36 runs not as expected". With two threads the longest
capture run took 69 s (capture-sdram-reset), and the states were the same.

## What had to be decided

The covariance and the weights of a group are about 200 us apart, and two or three later groups
of the chain are in flight between them, so neither a whole record nor the covariances of the
groups in flight fit in six block RAMs. A record is therefore written in two parts: the
covariance part opens it in the ring and the weight part closes it. Every choice below came from
a counterexample of the model.

| Counterexample | Fix in the design |
|---|---|
| A weight part reaches the controller before the covariance part of its group has been served: "weights without an open record" (3,292,039 states, 15 s) | parts carry a 3-bit group tag, and a weight part waits for its covariance part |
| One group in flight and one open record per carrier: the weights of group 1 still sit in the crossing when the covariance of group 2 arrives, "open record list overflow" (1,579,505 states, 20 s) | the controller returns a count of closed records, and a chain opens a record only within that credit |
| A lost weight part keeps its record open until a later part closes it, so groups in flight do not bound the list either (capture-wrap, 57,541 states) | as above, the credit counts records until they are closed |
| Two READ_INDEX writes before one delivery with a one-bit generation return a word of the first index | the generation is 8 bits and cannot wrap in flight |
| Reopened record with the old complete C0 over new covariance (capture-c0-first) | C0 is written incomplete at the start of the covariance part |
| Weight part cut by a solve reset leaves C0 complete (capture-c0-last) | final C0 is the last word of the weight part |
| Old weights written into a record reopened after arming (capture-keep-on-arm) | arming turns waiting records into discards |
| Last record never closed after a lost weight part, read-back never starts (capture-no-lost) | a lost part is reported once a weight slot frees |

The interface's ring of 10,632 records did not fit: 10,632 x 789 = 8,388,648 words against
8,388,608. The ring holds 10,631 records, indices 0 to 10,630, as the record format's
ring_capacity already gave.

The truncation of the covariance entries against the running block maximum was checked apart
from the model, by comparing it with `normalize` of the Python model on 20,000 random block
sets: no difference. It fails at once when the stored shift is one larger.

## Directed tests for the controller's testbench

| From | Test |
|---|---|
| capture-fault-1 | solve_a reset while the controller reads a covariance slot of chain A; no slot write before the controller's end has seen the reset, record left with C0 bit 15 |
| capture-c0-last | solve_b reset in the middle of a weight part; the record reads back with C0 bit 15 set |
| capture-c0-first | capture past the ring end, disarm, arm, solve reset in the first covariance part; record 0 reads back incomplete |
| capture-keep-on-arm | disarm and arm again, waiting for STATUS bit 18, while records are open; no old weights in the new record 0 |
| capture-no-lost | weight slots held busy by a stalled controller; the last group's record is closed incomplete and read-back starts |
| capture-read-untagged | two READ_INDEX writes back to back, then READ_DATA returns word 0 of the second index |
| credit, overtaking weights | a tap stub commits weight parts at once after their covariance parts while the other carrier keeps the controller busy |
| capture-fault-4 | record count reached with a covariance part in the crossing; its weights are consumed and the capture comes to rest |
| capture-fault-2 | arm after a wrap; the first record is 0 |
| capture-fault-3 | a refresh forced into every part; every word compared |

## What the model leaves out

* Two chains with one group each, or one chain with up to four groups. A ring of three to seven
  records, one covariance and one weight slot per chain (two each in the design).
* At most one reset of each kind, three CAPTURE_CTRL writes and one READ_INDEX write, both
  carriers selected.
* A part is written in two steps and a weight part is placed in its slot in one step.
* Refreshes fall due only while a part is written. The SDRAM commands and timings, the word
  pipeline, the conversion of the covariance words and the counters of CAPTURE_STATUS are not
  modelled, and neither are the clock ratios.
