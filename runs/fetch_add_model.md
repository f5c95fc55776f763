# Fetch-and-add protocol model

`make model-fetch-add` ran at c04c884 on a machine busy with other jobs, `nice -n 5`, two verifier threads per run, and took about 6 min 30 s with the compiles.
The eleven failing runs each remove one rule of the design or one timing fact of the link layer that the model builds in, and each must stop with its named assertion or a stuck state.
The specification's Fetch-and-add section describes the model and what it leaves out.

```
fetch-add: pass, 1247546 states, 4597408 rules fired in 18s. (18 s)
fetch-add-resets: pass, 4228363 states, 16287698 rules fired in 66s. (66 s)
fetch-add-requests: pass, 5765013 states, 21592192 rules fired in 117s. (117 s)
no-hold: failed as expected (landed between the atomic), 7521 states, 20846 rules fired in 0s. (0 s)
no-wait: failed as expected (landed between the atomic), 6607 states, 18532 rules fired in 0s. (0 s)
no-life: failed as expected (without its add applied once), 12887 states, 38081 rules fired in 0s. (0 s)
no-generation: failed as expected (without its add applied once), 100936 states, 326566 rules fired in 0s. (0 s)
no-slot-only: failed as expected (entry completed twice), 333 states, 681 rules fired in 0s. (0 s)
no-marker: failed as expected (response arrived before the epoch), 8375 states, 24084 rules fired in 0s. (0 s)
no-doomed: failed as expected (without its add applied once), 502100 states, 1780805 rules fired in 2s. (2 s)
no-one-marker: failed as expected (without its add applied once), 896751 states, 3272146 rules fired in 5s. (5 s)
no-gate: failed as expected (add applied twice), 52158 states, 212053 rules fired in 0s. (0 s)
no-event-first: failed as expected (deadlock), 145613 states, 503036 rules fired in 1s. (1 s)
no-eager-take: failed as expected (without its add applied once), 304094 states, 1087333 rules fired in 1s. (1 s)
```

Every cover of the passing runs was hit, among them a response of an earlier requester life dropped, a response of a failed slot dropped by its generation, a slot taken after `PEER_EPOCH` surviving the marker, an atomic write landing after its target life ended, and a host write meeting an atomic's hold.

## What the model changed

The first version, with one reset and the event taken at any time, stopped in a state where the target had dropped a request of the requester's new life, because it took `PEER_EPOCH` after that request had arrived.
The event is now taken at the boundary, and the model lets the link deliver nothing of a new life before the engine has taken it.

With two resets the runs failed in two ways.
A message could wait in the boundary slice across a flush and go out two lives after its slot was taken, which the link layer never does, because it takes the slice as soon as its replay buffer has room, so the model now does the same.
A slot taken between the event and the marker failed at the marker, so the design now fails only the slots in flight when the event was taken.
With three resets a first marker failed the slots of a second event, so a port keeps one marker.
A wait for the request's done pulse before a failed slot is reused was tried and dropped, because it fixed neither case and the model passes without it.

| Model version | Resets | Result |
|---|---|---|
| event taken at any time | 1 | stuck state (39,258 states) |
| event taken before the new life's first delivery | 1 | pass, 248,776 states |
| same | 2 | request waiting in the slice across a flush (579,232 states) |
| failed slots wait for the done pulse | 2 | slot taken after the event failed (646,416 states) |
| doomed slots | 2 | request waiting in the slice across a flush (775,075 states) |
| slice taken when the replay buffer has room | 2 | pass, 1,320,112 states, and 1,351,133 without the done-pulse wait |
| same, no done-pulse wait | 3 | second marker (2,408,569 states) |
| one marker per port (committed) | 2 and 3 | pass, 1,247,546 and 4,228,363 states |

Not run: a requester and target on both ports with requests in both directions, memory-domain resets and the completion queue, which the model leaves out.
