# Matcher rate and worst-case runs

We ran `make rate-matcher` (100,000 arrivals and 100,000 posts per workload, seed 7) and `make test-matcher` at commit 6841eae, on the matcher RTL as last changed in 152a08d.
Both images were built by Verilator 5.046 from the committed files.
Every result of every run was checked against the reference model in result order, and no run had a mismatch.
The figures are engine cycles, counted from the cycle in which the matcher took the header or the receive to the cycle in which its result was accepted.
`result_ready` was held high, and a slot came back on `slot_free` 50 cycles after its `POST_HIT`.

## Worst-case match

Every posted receive lies in the bins that the arriving key walks, and the arrival agrees only with the youngest receive of one bank, so every bank reads all of its entries.
The four-bin run spreads the entries of each bank over the exact, any-tag, any-source and wildcard bins of the key, and the one-bin run puts them all in the exact bin.
The unexpected list was full (2,048 messages) in both.

| Image | Layout | One header | Both ports, first result | Both ports, second result from its offer |
|---|---|---|---|---|
| compute | four bins | 536 | 536 | 1,072 (21.4 us) |
| compute | one bin | 534 | 534 | 1,068 |
| service | four bins | 535 | 535 | 1,070 |
| service | one bin | 533 | 533 | 1,066 |

The target is 600 cycles of service time, and every run meets it with 64 cycles to spare.
When both ports deliver such a header in the same cycle, port 1 is served first and port 0 takes its header only after that result, so its service time is again 536 cycles and its wait is one full match.

## Rate workload

Arrivals and posts are each offered once per 46.5 cycles on average, with the offer time drawn within 20 cycles of its slot and the port chosen at random.
In every block of ten arrivals one carries a fresh key and joins the unexpected list, and in every block of ten posts one takes a waiting message, each at a random place in its block.
The other arrivals pick a receive among the oldest 256 live ones that no arrival is already heading for.
Receives are 70% exact and 10% each any tag, any source and both wildcards.
The compute image holds 4,096 live receives, which fills its posted list, and the service image holds 2,048, which fills its own.
A post that would find the list full takes a waiting message instead, so no receive is refused while messages wait.

We count the matcher as keeping up when no more than four operations ever wait to be taken and everything drains within 1,000 cycles of the last offer.

| Image | Waiting messages | Arrival mean, worst | Post mean, worst | Kept up | Result |
|---|---|---|---|---|---|
| compute | 256 | 31.3, 76 | 18.7, 51 | yes | pass |
| compute | 2,048 | 104.7, 142,683 | 18.7, 121 | no (40,280 offers queued) | **miss** |
| service | 256 | 28.9, 75 | 18.7, 51 | yes | pass |
| service | 2,048 | 104.8, 130,322 | 18.5, 131 | no (42,352 offers queued) | **miss** |
| service, 255 stale receives | 256 | 28.8, 76 | 18.7, 51 | yes | pass |

In the passing runs the live count stayed between 4,091 and 4,096 (compute) or 2,043 and 2,048 (service), the waiting count between 251 and 256, and the matched receive was at most the 257th oldest (the 256th and 257th for the stale run, right behind the 255 stale receives).
No arrival waited for a slot.

## The 2,048-message miss

With the unexpected list full, every fresh message waits for a slot, and a slot frees once per block of ten posts.
The arrivals that did not wait took 31.0 cycles on average (compute) and 28.8 (service), but the 5,307 and 5,026 that waited took 860 and 900 on average, and one port stalled for up to 142,683 cycles.
The stalled port then stopped taking the receives that its arrivals would have matched, the posted list filled, and 40,281 (compute) and 42,353 (service) posts ended as `POST_LIST_FULL` once no waiting message was left to take.

The cause is the order in which waiting heads get freed slots.
The trace of the compute run (`build/matchertb/compute/tb_matcher --seed 7 --operations 100000 --rate unexpected2048 --trace`) shows port 1 waiting first and port 0 taking two freed slots in a row:

```
 2115519 waiting 10
 2115690 waiting 11
 2115710 result POST_HIT port 1 slot 404 header 0x10012340001b58f
 2115798 result ARRIVAL_UNEXPECTED port 0 slot 404 header 0x10012340001c079
 2116083 waiting 11
 2116234 result POST_HIT port 1 slot 360 header 0x10012340000d3bd
 2116323 result ARRIVAL_UNEXPECTED port 0 slot 360 header 0x10012340001c081
 2116577 result POST_HIT port 0 slot 1593 header 0x100123400019e11
 2116663 result ARRIVAL_UNEXPECTED port 1 slot 1593 header 0x10012340001c06f
```

Port 0 reaches its next fresh message quickly, because its other arrivals match, so while slots free at exactly the rate that messages need them, port 1 can lose every slot for a long time.
Each result is still the sequential one, and the specification leaves the order of re-walks open, so the functional tests pass.
Giving a freed slot to the head that waited first, as `POST_TOOK_HEAD` already does, should bound each wait to about one slot interval, but we have not tried it.
This is a change in the matcher RTL and specification, and it is not made here, so the target stays missed in both images.

## Functional runs

The reference model's own tests gave 109 passed, 0 failed (matching) and 100 passed, 0 failed (formats, deposits, completions and frames).

| Run | Compute | Service |
|---|---|---|
| `test-matcher`, directed, model and random cases | 42 passed, 0 failed | 42 passed, 0 failed |
| negative cases, each of which must fail | 0 passed, 3 failed, as required | not run |
| 80 random runs of 20,000 operations, seeds 200 to 215 | 80 passed, 0 failed (31.3 M cycles, 52 s) | 80 passed, 0 failed (30.4 M cycles, 32 s) |
| `coverage-matcher`, line coverage points of the matcher RTL | 714 of 720 | not run |

The six uncovered points are the `default` arms of the engine, sequencer and bank state machines, which cannot be reached.
`test-matcher` takes 33 s for both images, the two Verilator builds included, and `rate-matcher` about 90 s.

## Not covered

- The rate runs hold `result_ready` high and return every slot after 50 cycles. The random runs vary both, but they are not timed.
- The four-state and netlist runs of the matcher were not made.
- A port may take its next arrival while its previous result is still waiting for `result_ready`, and the testbench accepts that. We read "given" in the interface rules as placed on the result port, which is what the matcher does.
- The stamp end is checked as the matcher section gives it. The matcher stops taking operations when the counter reaches 0xFFFF_FFFF_FFFE, one value before the last value named in the interface section.
