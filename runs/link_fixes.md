# Link layer changes: ACK hold, epoch-1 wait and abort bit

The link layer of d1da527 holds a due ACK in the cycle after a frame is written, sends no DATA until it has heard epoch 1 from the peer's current life, and carries `link_tx_abort` to the peer as bit 6 of the last frame's link header.
We wrote one scenario of the link port testbench for each change and ran it on that link layer and on the one before it (7a90bd7, with the new `link_tx_abort` input added and left unused so that it builds beside the new `link_port`).
The commands were `make test-link-before` and `make -j2 test-link`, both with the testbench of f8d7fc6 at 160 and -160 ppm, seed 1.
The meter later set apart ACKs that may be the idle repeat, which the specification does not hold, and a rerun of `ack_ahead` with it gave the same figures (no such ACK in any of the six runs below).

## ACK ahead of a written frame

In `ack_ahead` both sides send 30 random messages with a gap after 60% of the beats, so the writers run close to the wire rate and frames close just as header slots open.
A meter per side takes the transmitter's choice at the input of the link layer's transmit queue and counts every ACK chosen while the next new DATA frame had been written in an earlier cycle and had credit in both cycles before the choice.
The old link layer treats the registered frame entry as stale for a cycle after any frame closes, and a due ACK took that header slot.

```
B chose an ACK at 85.699 us with a frame written 10922 ns before and 94 credits
B chose an ACK at 89.339 us with a frame written 12542 ns before and 94 credits
FAIL ACK ahead of DATA: no ACK chosen while a written frame had credit (0 2)
```

The frame that waited was written long before. It was another frame closing behind it that made the entry stale for a cycle.
We ran the scenario with two more seeds at -160 and 160 ppm to see the wire share:

| Seed | Link layer | ACK frames A to B, B to A | ACKs ahead of a written frame | ACK share of wire time | Share of the ACKs ahead |
|---|---|---|---|---|---|
| 1 | 7a90bd7 | 0, 21 | 0, 2 | 0.000%, 0.751% | 0.000%, 0.068% |
| 1 | d1da527 | 0, 19 | 0, 0 | 0.000%, 0.683% | 0 |
| 2 | 7a90bd7 | 2, 61 | 2, 0 | 0.057%, 1.767% | 0.057%, 0.000% |
| 2 | d1da527 | 0, 59 | 0, 0 | 0.000%, 1.707% | 0 |
| 3 | 7a90bd7 | 4, 12 | 2, 1 | 0.177%, 0.574% | 0.088%, 0.044% |
| 3 | d1da527 | 2, 12 | 0, 0 | 0.088%, 0.531% | 0 |

The shares are over the scenario from the first message to the last freed unit, at 7 wire words per ACK frame.
The ACKs that remain are due acknowledgements on a side whose writer had nothing ready.

## Delivery to a life never heard at epoch 1

In `epoch_lost` B is reset, A raises `PEER_EPOCH` for its next life and is given four messages (0, 64, 300 and 1,000 bytes), and B is reset again 0.6 us after its `link_up` rises, which is inside the 32-cycle ACK delay.
The cable from B drops every frame with epoch 1 from the first reset until 20 us after the second, and B's next life is given one empty message so that at least one such frame is sent and dropped.
A is given four more messages during B's second quiet time.
The old link layer sent the empty message right behind its SYNC_ACK, B's second life took it, and A sent it again to the third life:

```
ERROR 144.968 us B received message 1 after message 1
ERROR 144.968 us B received message 1 twice
FAIL reset of B before A hears its epoch 1: A sent the life that it never heard at epoch 1 no message (1 delivered)
```

| Link layer | Messages delivered to B's second life | A's 8 later messages delivered once, status 0 | `PEER_EPOCH` at A, at B | Checks |
|---|---|---|---|---|
| 7a90bd7 | 1 | 7 of 8 (one delivered twice) | 1, 0 | 18 passed, 4 failed |
| d1da527 | 0 | 8 of 8 | 1, 0 | 22 passed, 0 failed |

## Abort bit

In `abort` 28 messages of 0 to 4,096 bytes go both ways with every other one aborted, and then A sends three aborted messages whose last frame is damaged (NAK), lost, or lost whole as a single frame (replay timeout).
The old link layer never sets the bit, so all 17 aborted messages arrive without `link_rx_error`:

```
FAIL abort: the abort bit is set in 7 frames each way, one per aborted message (0 0)
FAIL abort: 14 aborted messages arrive with link_rx_error on their final beat and 14 others without (14 wrong)
       A message 30 (0 bytes): aborted but arrived without link_rx_error
```

That run ends with 17 passed, 6 failed.
On d1da527 every aborted message arrives with `link_rx_error` and `link_rx_last` on its final beat, all ones in place of its last payload word (an empty message keeps its header), and every other message arrives clean, after the NAK and the timeout replays too (23 passed, 0 failed with power-up).

## Negative runs and run time

`test-link-negative` builds one copy of the link layer with four faults planted by sed, and one run of the three scenarios on it must fail each of them: the ACK hold term removed, the epoch-1 term removed from the DATA choice, and the line that puts the abort bit into the header deleted.
We also built each of the three faults alone and ran all three scenarios on it. Each fault failed its own scenario only (1, 4 and 6 failed checks).

| Run | Before | After |
|---|---|---|
| `make -j2 test-link` from an empty build folder | 121 s | 143 s |
| the same, later, at a load average of 15 to 17 | 133 s | 170 s |
| `test-link-main` | 219 passed, 0 failed | 250 passed, 0 failed |
| `test-link-swapped` | 56 passed, 0 failed | 56 passed, 0 failed |
| CI line `link-port-spec` | `make -j2 test-link && make test-link-negative` | `make -j2 test-link` |

The CI line ran the negative runs a second time, which `test-link` already runs, so it now runs them once.
`sanity-link-layer`, its negative runs and `sanity-link-port` pass on d1da527 with the abort input tied low.
`make test-link-long` on d1da527 passed 274 of 274 checks at each clock sign (315 s and 313 s), with `ack_ahead` at 300 messages each way and no ACK ahead of a written frame in 2,919 and 3,002 DATA frames.

## Not checked

- The meter sees the choice inside the link layer, at its transmit queue, and takes every DATA header as the next new frame, so it is valid only without replays, which `ack_ahead` checks. A repeat ACK is counted like any other.
- `epoch_lost` covers a survivor on side A only, and one reset moment (0.6 us after `link_up`).
- The abort bit is not tested against an engine reset that cuts an aborted message.
