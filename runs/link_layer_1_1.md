# Link layer of release 1.1: chip rate, out of context and protocol model

The link layer of d1da527 holds a due ACK in the cycle in which the DATA choice is not yet trusted and a written frame waits, sends DATA only while the peer's last epoch is not 0, and carries an abort bit per frame.
We ran the compute image's chip rate run on it, a control run without the first two changes, the out-of-context place and route on four seeds, and the protocol model.

## Chip rate run

The command was `make rate-run-compute-rate RATE_JOBS=4` in a clean checkout of 01d73e9 with an empty build folder.
The control run used the same checkout with the two new terms taken out of `data_ready` and `send_ack` in `link_layer.sv` and nothing else changed.
The abort bit is idle in this run, because no payload read fails.

```
node A port 0 wire: 539 frames started, 539 data (0 replayed), 0 ACK, 0 NAK, 0 SYNC; idle on 0.00%, skip on 0.103% and standalone ACK frames on 0.000% of words
node B port 1 wire: 539 frames started, 538 data (0 replayed), 0 ACK, 0 NAK, 0 SYNC; idle on 0.00%, skip on 0.103% and standalone ACK frames on 0.000% of words
0 targets missed
31 passed, 6 failed
```

| Figure | Control | d1da527 |
|---|---|---|
| Standalone ACKs, ports A0, A1, B0, B1 | 6, 0, 0, 1 | 0, 0, 0, 0 |
| Their reason in the link meter | a written frame's entry refreshing | none |
| Wire time in standalone ACKs, worst port | 0.056% | 0.000% |
| Message data received, node A ports | 1.103 and 1.103 Gb/s | 1.103 and 1.103 Gb/s |
| Message data received, node B ports | 1.103 and 1.104 Gb/s | 1.104 and 1.104 Gb/s |
| Rate targets met | 14 of 14 | 14 of 14 |
| Wall time of the run | 12.5 min | 11.7 min |

Both runs end with the same six failures, which are the rate bench's own window checks (`traffic ran dry inside the window` on every port and `never again 8 messages waiting to be deposited` on both nodes, with -15 and -17 messages waiting at the close).
They appear with and without the change, so they come from the bench and host driver of this checkout and not from the link layer, and `make rate-top` does not pass on it.
The service image and the worst-case run were not run.

## Out of context

`make ooc-link-layer LINKLAYER_SEED=n` for seeds 1 to 4 reached 84.45, 84.67, 84.43 and 87.50 MHz against the 67 MHz target (86.38, 86.51, 91.29 and 80.62 MHz at 944556b).
Synthesis gives 1,305 LUT4 (1,236 before), 1,235 flip-flops (1,233), 4 DP16KD and 24 TRELLIS_DPR16X4, so the wider send table still fits the same distributed RAM.

## Protocol model

`make model-link` at 4657b6e passed in 3 min 11 s with two verifier threads.

| Run | States | Time | Result |
|---|---|---|---|
| main | 4,066,904 | 102 s | no error |
| second (`REPORTS` 1) | 2,803,716 | 58 s | no error |
| main with `RESETS` 2, by hand | 9,461,668 | 234 s | no error |
| DATA gate removed | 129,096 | 1 s | `message delivered to two lives of the peer` |
| quiet time removed | 36,926 | 0 s | credit invariant fails |
| PEER_EPOCH for any first frame | 755 | 0 s | PEER_EPOCH without a peer life |
| no PEER_EPOCH for a fresh peer | 63,507 | 0 s | a report still owed once settled |

The first version of the delivery check found nothing with the gate removed (4,943,366 states, the same as the model before the gate), because the first message needed three credit units and a peer offers two before it sends epoch 1.
The first message is now empty and costs one unit.
With the new shapes we also removed the replay timer, the acknowledgement repeat and the new-epoch check by hand, and each still failed (liveness after 95 s and 106 s, `acknowledge outside the window` at once).
