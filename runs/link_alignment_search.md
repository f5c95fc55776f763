# Peer retrain during the receiver's alignment search

A port whose peer retrains while the port's receiver is in its word alignment and deskew search can lock on lanes aligned to two block phases.
The Training section of the interface document asks for both ports up within 100 us of the last cause of a retrain, and the port instead stayed down until the host forced another retrain.
We added `retrain_search` to the link port testbench to find it and ran it on the receiver of 6ceb604 and on the receiver that locks only when every lane matches in one trial (798437a, merged as e75369e).
Both runs were at +160/-160 ppm, seed 7.

## Scenario

Every point starts with both links up and one message queued each way.
A `LINK_CONTROL` write at A starts a retrain, and B follows on A's training words.
The testbench waits until A's receiver enters its `TRAIN_ALIGN` states and then writes `LINK_CONTROL` at B after a set offset.
B sends training word 0 on every lane while its local domain is in reset and then starts its blocks again at word 0, so the block phase at A moves by whole words.
The first pass takes offsets 0 to 8.8 us in steps of 0.2 us (one shift trial is 20 receive cycles, 0.27 us), and up to 15 more points go to the middle of the widest gap left by the points inside.
The cable marks where the first word of B's run of training word 0 reaches A, and a point counts as inside only when A is in the search at that moment.

## Before the mend

On 6ceb604 six of the 60 points stayed down, all of them inside the search:

```
FAIL LINK_CONTROL at A, then at B 2.20 us into the search: both ports up within 100 us of the peer's retrain (still down after 110 us)
       LINK_CONTROL at A, then at B 2.20 us into the search: B's words changed at A 2.37 us into its search, inside the search, both ports up late
       LINK_CONTROL at A, then at B 2.20 us into the search: LINK_STATUS of A 00771124, forcing a retrain of A
search points: 60 run, 34 inside the search, 6 failed, worst 110.0 us to both ports up
```

A reported its receiver locked (bit 5) with the link down, as the failing case predicts, and a forced retrain of A brought both ports back every time.
B's words reached A 1.07, 1.41, 2.37, 2.45, 2.98 and 4.79 us into the search at the failed points.
The other 28 points inside came up in time, because the peer's change did not fall between one lane's match and another's.
`make test-link-retrain-search-before` runs the first 20 offsets on the receiver and lanes of 6ceb604 and failed at the 2.20 us offset (212 passed, 1 failed), as it must.

## After the mend

The receiver now locks only when every lane matches in the same shift trial, and a lane that stops matching sends the search back to a new pass.
Every point came up within the bound:

```
search points: 60 run, 37 inside the search, 0 failed, worst 52.2 us to both ports up
search points: 23 found the search locked, upper quartile 3.75 us and longest 8.01 us of those searches
613 passed, 0 failed
```

| Receiver | Points run | Inside the search | Failed | Worst time to both ports up |
|---|---|---|---|---|
| 6ceb604 | 60 | 34 | 6 | still down after 110 us (passing points 36.3 to 52.2 us) |
| 798437a | 60 | 37 | 0 | 52.2 us (all points 36.3 to 52.2 us) |

The passing points on 6ceb604 and all points after the mend came up 36.3 to 52.2 us after B's write.
`make test-link-retrain-search` took 232 s of wall time with its build (`verilator -j 2`, 40 s), about 190 s of it the simulation on one core.
On one core with a serial build it will be near 4.5 minutes.

## Coverage and limits

- After the mend the undisturbed searches locked 1.61, 2.68, 3.74, 4.81, 5.88 or 8.0 us after they started, one value per block phase of the training, and 9 of the 23 took 1.61 us. Late offsets therefore often found the search locked, and those points are counted as outside.
- The points inside leave gaps of up to 0.60 us (from 2.79 us) below the upper quartile of those lengths, which is more than one shift. The gap is reported but not judged, and the latest point inside landed 8.34 us into its search. A check that no gap inside is wider than one shift was written first and failed on the mended receiver too, because the offsets cannot choose where the peer's change lands in a search of fixed length, so the case does not show every one-shift point of the search, only the 37 that landed.
- Only A's receiver is swept, with B as the peer, at one clock sign and one seed. B's receiver sees other lane skews and was not swept.
- The search is read from the receiver's state by name, and the point of change is timed at the cable, so a point near a trial boundary may be placed up to about 10 ns off.
- The peer's second retrain is a `LINK_CONTROL` write only. A `link_local` reset of the peer, which sends training word 0 for longer, was not run.
