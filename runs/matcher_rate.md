# Matcher rate and worst-case runs

We ran `make test-matcher rate-matcher` (100,000 arrivals and 100,000 posts per rate workload, seed 7) at commit 0068133, which is also the last change to the matcher RTL.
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
| compute | four bins | 546 | 546 | 1,093 (21.9 us) |
| compute | one bin | 540 | 540 | 1,081 |
| service | four bins | 545 | 545 | 1,091 |
| service | one bin | 539 | 539 | 1,079 |

The target is 600 cycles of service time, and every run meets it with at least 54 cycles to spare.
When both ports deliver such a header in the same cycle, port 1 is served first and port 0 takes its header only after that result, so its own service time is again one full match and its wait is another.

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
| compute | 256 | 37.4, 78 | 21.4, 55 | yes | pass |
| compute | 2,048 | 87.8, 2,415 | 21.4, 105 | no (30,734 offers queued) | **miss** |
| service | 256 | 35.4, 79 | 21.4, 57 | yes | pass |
| service | 2,048 | 108.5, 2,357 | 20.5, 121 | no (41,094 offers queued) | **miss** |
| service, 255 stale receives | 256 | 35.1, 74 | 21.4, 56 | yes | pass |

In the passing runs the live count stayed between 4,090 and 4,096 (compute) or 2,043 and 2,048 (service), and the waiting count between 250 and 256.
The matched receive was at most the 256th oldest, and in the stale run it was the 256th or 257th, right behind the 255 stale receives.
No arrival waited for a slot.
Counted from the offer instead of the take, arrivals took 44.7 cycles on average (compute) and 41.5 (service), because the two ports share one arrival engine.

## The 2,048-message miss

With the unexpected list full, every fresh message must wait for a slot, and a slot frees once per block of ten posts.
Our first run (commit 6841eae, matcher RTL of 152a08d) showed that freed slots did not go to the head that had waited longest.
In its trace (`build/matchertb/compute/tb_matcher --seed 7 --operations 100000 --rate unexpected2048 --trace`) port 1 waits first and port 0 takes two freed slots in a row:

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

Port 0 reached its next fresh message quickly, because its other arrivals matched, so port 1 could lose every slot for a long time.
Every result was still the sequential one, and the specification leaves the order of re-walks open, so the functional tests passed.
The matcher now gives a freed slot to the head that began waiting first (0068133).

| Run | Image | Longest slot wait | Mean of arrivals that waited | Mean of the others | Offers queued at worst |
|---|---|---|---|---|---|
| before (6841eae) | compute | 142,683 | 860.5 | 31.0 | 40,280 |
| before (6841eae) | service | 130,322 | 899.7 | 28.8 | 42,352 |
| after (0068133) | compute | 2,415 | 826.2 | 37.0 | 30,734 |
| after (0068133) | service | 2,357 | 890.0 | 35.3 | 41,094 |

The longest wait is now bounded, but the runs still miss.
About 4,500 (compute) and 5,000 (service) of the 100,000 arrivals each hold their port for about 850 cycles out of the roughly 930 between that port's fresh messages, which leaves too little time to drain the arrivals that queued behind them.
The stalled port stops taking the receives that its arrivals would match, the posted list fills, and 30,736 (compute) and 41,095 (service) posts end as `POST_LIST_FULL` once no waiting message is left to take.
A run with 2,040 waiting messages (`--rate unexpected2040`) missed in the same way, because the list was back at 2,048 within the run.
The wait is set by how soon the host posts a receive for a waiting message, so the matcher alone cannot remove it, and the target stays missed in both images.

## Functional runs

The reference model's own tests gave 109 passed, 0 failed (matching) and 100 passed, 0 failed (formats, deposits, completions and frames).

| Run | Compute | Service |
|---|---|---|
| `test-matcher`, directed, model and random cases | 42 passed, 0 failed | 42 passed, 0 failed |
| negative cases, each of which must fail | 0 passed, 3 failed, as required | not run |
| 80 random runs of 20,000 operations, seeds 200 to 215 | 80 passed, 0 failed (33.8 M cycles, 54 s) | 80 passed, 0 failed (32.6 M cycles, 44 s) |
| `coverage-matcher`, line coverage points of the matcher RTL | 811 of 816 | not run |

The five uncovered points are the `default` arms of the engine, sequencer and bank state machines, which cannot be reached.
`test-matcher` took between 33 s and 84 s for both images on the shared machine, the two Verilator builds included, and `rate-matcher` about 2 minutes.

## Not covered

- The rate runs hold `result_ready` high and return every slot after 50 cycles. The random runs vary both, but they are not timed.
- The four-state and netlist runs of the matcher were not made.
- The 600-cycle and rate checks of `rate-matcher` have not been shown to fail on a planted slow matcher. Only the 2,048-message runs show the rate check failing.
- A port may take its next arrival while its previous result is still waiting for `result_ready`, and the testbench accepts that. We read "given" in the interface rules as placed on the result port, which is what the matcher does.
- The stamp end is checked as the matcher section gives it. The matcher stops taking operations when the counter reaches 0xFFFF_FFFF_FFFE, one value before the last value named in the interface section.
