# Engine fixes of release 1.1

We fixed four engine defects that the interface document recorded for release 1.0, each against a new case of the engine testbench written from the specification.
The RTL before the fixes is that of 1d5606e, and the fixes are 25a472a and b61af1f.
The top-level runs below were made at b61af1f in a clean worktree, because other engineers had uncommitted edits in `tb/top`.
Each new case was run on both, with the testbench of 25a472a built against the engine RTL of 1d5606e (`verilator` with the `test-engine` options and the old file list) and with `make test-engine` on the fixed tree.

## Causes and fixes

- In the service image a send reader published a job early whenever it needed more than its 512-word buffer less 128 words, so an aligned send of more than 3,072 bytes queued behind a message still in the buffer also went out before its last read. A failed read then sent zeros and completed `OK`. Only a job larger than the buffer is now published early. Its final beat waits for the job's last read and carries `link_tx_abort` when a read failed, and the send completes with `MEMORY_ERROR`.
- The receive channel took every `link_rx_error` beat as the closing beat of a message cut by a new epoch. It now takes an error beat of all ones, or an error on the header beat, as the final beat of an aborted message, counts its credit and completes the receive with the new status `REMOTE_ERROR` (6), directly or after the copy out of a bounce slot.
- A `STAMP_PRESET_HIGH` write that met matcher work was acknowledged and dropped. The completion unit now holds `stamp_preset_valid` until the matcher's new `stamp_preset_ready` and answers the write then, while it goes on writing completions and events.
- A `COMPLETION_OVERFLOW` already taken from its pending bit was written even after the host cleared the flag or set the queue up again. The pending bit now stays set until the event writer takes the event, a clearing write clears it, and the writer drops an event whose bit is clear. A first version kept a 64-bit vector of queued events and cost 532 LUTs in the completion unit, so one overflow event is now in flight at a time.
- Bounce slots started every 4 KB, so every copy of a short message started on channel A. They now lie 5 KB apart from 0x760_0000.

## Failing lines before the fixes (service image)

```
FAIL unexpected at cycle 5023: 598 of 600 bytes at 07600000 unlike the model, first at +0
FAIL aborted_receive at cycle 4827: queue 2: 2 of 3 completions unlike the model
  queue 2: written entry 80000001000703e0 00030300012c0202 not expected
FAIL aborted_send at cycle 4332: send with a failed read left without link_tx_abort
FAIL aborted_send at cycle 9378: port 0 sent 3 messages, the model 2
FAIL stamp_preset at cycle 1413: STAMP_LOW after a preset during the bin sweep (500c) reads 00000000, expected 12345678 under mask ffffffff
FAIL stamp_preset at cycle 7615: STAMP_HIGH 00000000 after a preset to 2 during traffic
FAIL overflow_cancel at cycle 4950: EQ_PRODUCER, the overflow event cleared while waiting (7028) reads 00000001, expected 00000000 under mask ffffffff
FAIL overflow_cancel at cycle 6613: EQ_PRODUCER, the overflow event cancelled by the new set-up (7028) reads 00000003, expected 00000001 under mask ffffffff
```

The old receive channel wrote the aborted 1,000-byte message as a cut one, with status `PEER_RESET` and 992 bytes, and the second `aborted_send` failure is the aligned 4 KB send that left early with zeros.
After the fixes the preset written during the bin sweep is answered after 933 cycles instead of 14.

## Results

| Run | Before | After |
|---|---|---|
| `make test-engine`, compute | 15 cases, 29,699 checks, 0 failed (release 1.0) | 19 cases, 34,232 checks, 0 failed |
| `make test-engine`, service | 15 cases, 29,712 checks, 0 failed (release 1.0) | 19 cases, 34,247 checks, 0 failed |
| the new cases, service | 4 of 4 fail on the old RTL, and so does `unexpected` (bounce address) | pass |
| `make test-top`, `ci` | 224 passed (release 1.0) | 224 passed |
| `make test-top VARIANT=service` | 371 passed (release 1.0) | 371 passed |
| `make test-matcher` | pass (release 1.0) | pass |
| `make test-top-negative test-top-fourstate` | pass (release 1.0) | pass, four-state 73 passed |

Engine synthesis by the flow's own step (`synth_ecp5 -nowidelut`, `engine_utilization.txt`):

| Image | LUT4 before | LUT4 after | CCU2C | FF | LUT RAM | DP16KD |
|---|---|---|---|---|---|---|
| compute | 18,510 | 18,656 | 2,252 to 2,288 | 14,794 to 14,792 | 592 to 592 | 148 to 148 |
| service | 18,446 | 18,548 | 2,135 to 2,173 | 13,145 to 13,171 | 682 to 686 | 126 to 126 |

The changed units synthesized alone (`--top` each, compute image unless named):

| Unit | LUT4 before | LUT4 after | CCU2C before | CCU2C after |
|---|---|---|---|---|
| `completion_unit` | 2,748 | 2,949 | 162 | 162 |
| `receive_channel` | 1,221 | 1,247 | 193 | 205 |
| `copy_channel` | 1,225 | 1,227 | 208 | 220 |
| `send_channel` (one reader) | 884 | 874 | 144 | 144 |
| `send_channel` (two readers, service) | 1,346 | 1,393 | 211 | 211 |

The units alone grow by more than the whole engine, because a small change moves ABC's result by a hundred LUTs either way. The completion unit with only the preset handshake gave 2,865 LUTs.
The extra carry cells are the two bounce-address adders.

## Not done or not checked

- `make synth` stops in both images at `scripts/boundary_flops.py`, which finds no shell net for the `end_header` flops of `link1.layer` that `constraints/paired_flops.txt` lists. The link layer changed in d1da527 and the list was not rebuilt. The engine and chip netlists before that step were built and are the figures above.
- No place and route was run, so the timing of the wait on the final beat, the bounce-address adders and the cancel check is unknown.
- The top-level cases of the four fixes are not written yet, and the chip rate run has not reported the channel split of the bounce traffic.
- The held preset was not tested against a memory reset, in which the wait can last the controller's 200 us initialization, nor against the register time-out.
- The overflow cancel was tested with the event writer held by a stalled completion write only, not with a full event FIFO.
