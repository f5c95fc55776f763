Link layer
^^^^^^^^^^

The link layer runs on ``clk_engine`` between the physical layer's frame words and the port's message streams.
It cuts each message into frames, numbers them, keeps them in a replay buffer until the peer acknowledges them, and spends credit for the peer's receive buffer.
On the receive side it holds each frame until its CRC result arrives, delivers good in-order frames as message beats and returns acknowledgements and credits.
Its state lives in the engine reset domain, so a retrain of either link domain loses only frames in flight, which are replayed.

Sending
"""""""

A message from ``link_tx_*`` is cut by the length in its header into ``max(1, ceil(length / 256))`` frames.
The first frame holds the message header and up to 256 payload bytes, and every later frame up to 256 bytes.
A beat taken while no message is open is dropped unless ``link_tx_first`` is high, so the writer always starts on a header.
``link_tx_last`` is not used, because the header length already fixes the last beat.
``link_tx_abort`` is sampled with that last beat and ignored on every other beat.
The engine raises it when it could not read the message whole, and the link layer then sends ``abort`` in the link header of the message's last frame, on every replay too.

Frame bodies (message header and payload words) go into the 4 KB replay buffer, 512 words of 64 bits in two DP16KD.
The link header is not stored.
Its type, ``first``, ``last``, ``abort`` and ``payload_length`` are kept per frame in a 64-entry table with the frame's end address, and the acknowledgement, credit limit and epoch are filled in each time the frame is sent.
A frame is opened only when fewer than 64 frames are held and at least 34 words are free, so a full ring never looks empty.
Every frame takes a sequence number, modulo 4,096, when it is written.

The transmitter picks one frame at each frame boundary, in this order:

#. SYNC_ACK, when a SYNC has arrived since the last one
#. SYNC, while the handshake is open and the SYNC timer has run out
#. NAK, when one is pending
#. DATA, when the link is up, no flush is running, the peer's last epoch is not 0 and the next frame has credit (a replayed frame needs none)
#. ACK, when an acknowledgement has waited the ACK delay, or when the transmitter has been idle for the repeat period

DATA frames therefore leave in sequence order, and the frames of one message go back to back with only control frames between them.
Credit is charged and checked as the Protocol section of the interface document gives.

The choice of a DATA frame uses registered copies of the table entry at the send position, its credit check and the compares with the written and highest sequence numbers.
They are loaded every cycle and trusted only if neither the send position nor the table changed in the cycle before, and no good frame arrived in it, because a good frame can move the acknowledged sequence number.
This adds one cycle between the write of a frame, a go-back or a retire that moves the send position, and the choice of that frame.
It costs no rate, because a DATA frame can be chosen at most every third cycle anyway.
An acknowledgement that has waited the ACK delay is held back in such a cycle if a written frame is still unsent, because that frame will carry it.
Without the hold, an ACK frame went out in the cycle after a frame was written, just ahead of the DATA frame with the same acknowledgement.
The repeat ACK of an idle transmitter is not held.
The credit limit only grows within an epoch, so a credit check that is one cycle old can hold a frame back but never pass one that lacks credit.
A frame behind the acknowledged sequence number is never chosen.
As such frames retire the send position moves with them, one frame per cycle, so it never falls behind the oldest frame and a replay starts at the acknowledged sequence number.
A frame is therefore never chosen in the cycle in which it retires, including after a go-back whose acknowledgement arrives in the same cycle.

Send-done pulses come from the retire step, which frees one frame per cycle from the oldest up to the acknowledged sequence number.
Retiring a frame with ``last`` set gives one ``link_tx_done_valid`` pulse, so pulses leave in send order.
The retire step waits while the oldest frame is the one whose body is being read for sending, so the writer never reuses buffer words that the transmitter still has to read.
The wait ends with the read, and a flush waits in the same way.

Receiving
"""""""""

A DATA frame is stored in a 512-word staging ring (two DP16KD) as it arrives, if its sequence number is the expected one, its epoch is not 0 and at least 35 words are free.
The spare word is kept for the cut-message beat described below.
With the last word the frame is committed when ``phy_rx_good`` is high, the word count matches its header and the receive buffer has room for its cost.
The cost is taken from the header when it arrives, and the room check is registered from the occupancy of the cycle before.
The occupancy only falls between frames, and a DATA frame ends at least two cycles after the previous one, so the check can refuse a frame that would just fit but never admit one that does not.
Otherwise the words are dropped.
Committed words leave on ``link_rx_*`` through a two-beat queue, and ``link_rx_ready`` stalls only that queue, so frame words are always taken at line rate.
An engine that stalls long enough to fill the ring makes later frames drop, and they come back through NAK and replay.

Each good frame is then handled as the table in the Protocol section of the interface document gives.

A committed last frame with ``abort`` set is delivered like any other, and its final beat leaves with ``link_rx_error`` as well as ``link_rx_last``.
No beat is added and the frame costs its usual credit.
If the final beat is a payload beat, its data is replaced by all ones.

The engine therefore sees ``link_rx_error`` with ``link_rx_last`` in two cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Error beat
     - Data
     - Credit
   * - aborted message
     - the beat that the header length makes last (the header beat of an empty message)
     - all ones on a payload beat, the message header on a header beat
     - the whole message, as for any message
   * - message cut by a new epoch
     - one extra beat after ``k`` whole frames, never a header beat
     - zero
     - the ``k`` frames delivered, the extra beat none

An error beat is therefore a cut only if it is not a header beat and its data is zero.
The beat count is not enough, because a cut after ``k`` frames of a message whose last frame holds at most 8 bytes (a 264-byte message with ``k`` = 1, for example) puts its extra beat where the final beat of the aborted message would be.

Acknowledgements and credits
""""""""""""""""""""""""""""

The credit limit, the acknowledgement rules and the replay timer are given in the Protocol section of the interface document.
An in-order or duplicate DATA frame and every nonzero ``link_rx_free`` mark an acknowledgement as pending.

Timers
""""""

The timer values are in the Timers table of the interface document.
We size them from the wire.
A frame word takes four 16-bit wire words at 75 MHz (53 ns), so the largest frame, with start word, 34 frame words and CRC, takes 139 wire words or 1.85 us.
The physical layer sends a frame only once it is whole in its buffer, so a frame can wait one frame for itself and up to two frames ahead of it, and it reaches the peer's link layer within about 6 us.
The acknowledgement waits at most the ACK delay or one frame and flies back in the same time, so the round trip stays below about 13 us.
The replay timeout is 1.5 times that.
The repeat and SYNC periods are longer than the one-way flight, which is what the protocol model assumes.
The quiet time must outlast a frame sent before the reset, the peer's answer to it and that answer's flight back, about 14 us, and it is set at 40 us.

At 64 frames per worst-case round trip the window limits only frames with at most two body words (messages of up to 8 bytes), and the 4 KB buffer holds about two worst-case round trips of full frames.

SYNC handshake and epochs
"""""""""""""""""""""""""

The handshake opens after an engine reset and whenever ``phy_up`` falls.
``phy_up`` low also aborts the frame being sent, clears pending NAK and SYNC_ACK, and marks a go-back to the oldest unacknowledged frame.
The handshake, the epoch field and what the surviving side does on a new epoch are given in the Retrain and epochs section of the interface document.

Nothing survives the reset to tell the new SYNC_ACK from one sent to the old life of the link layer, because both answer a SYNC.
For that reason the link layer stays quiet for the quiet time after an engine reset.
It discards every frame it receives and sends nothing.

A flag set by the first good frame after the quiet time marks that the peer has been heard.
A good frame with epoch 0 that arrives while the flag is clear raises ``PEER_EPOCH`` and changes nothing else.
The flag is cleared only by an engine reset, so this happens at most once in the life of a link layer.
A fresh link layer that has heard the peer at epoch 1 treats a later epoch-0 frame as a new epoch, like any survivor, and its flush finds nothing to fail.
The SYNC_ACK that ends the fresh state also marks an acknowledgement as pending, so an ACK with epoch 1 follows within the ACK delay.

DATA frames, first sends and replays alike, are sent only while the epoch of the last good frame from the peer (``status_peer_epoch``) is not 0, which is exactly when an epoch-0 frame would be taken as a new epoch.
The gate opens with a good frame with epoch 1 from the peer and closes with a good frame with epoch 0.
A peer life from which no epoch-1 frame arrived has therefore taken no DATA from this side, and a life that did send one is seen to end by the new-epoch rule.
A survivor that misses a peer reset for lack of epoch 1 thus replays nothing to the new life that the old one delivered.
A retrain leaves the gate open, because a peer that keeps its state sends epoch 1 in its SYNC and SYNC_ACK as well.

The wait is bounded.
A peer that leaves its fresh state sends its first epoch-1 frame within the ACK delay (0.64 us), and the frame arrives one flight later, about 7 us after the SYNC_ACK reached the peer.
If that frame is lost, the next follows within a repeat period (10 us), because every frame that the peer sends from then on carries epoch 1 and an idle peer repeats its ACK.
During a retrain the peer's SYNC frames carry epoch 1 as well.

On a new epoch the link layer flushes the replay buffer.
Frames already acknowledged are retired first with done status 0, and every other message gets a done pulse with ``link_tx_done_status`` 1, in send order, including a message whose beats the engine is still handing over.
If a message from the peer is partly delivered, one more beat follows it with ``link_rx_last`` and ``link_rx_error`` high and zero data.
This beat uses no credit, and the engine still frees the units of the delivered part.

Link layer resets
"""""""""""""""""

An engine reset clears the link layer and both its buffers.
``link_tx_ready``, ``link_rx_valid``, ``phy_tx_valid`` and ``link_up`` are low in reset and stay low until the quiet time and the handshake are over (``link_tx_ready`` and ``link_up``) or until there is something to send.
Messages handed over before the reset complete neither way, because the engine that would see the pulses was reset with them.
The peer sees a new epoch as described above.

A reset of either link domain of this port or of the peer shows as ``phy_up`` low and is an ordinary retrain.
The link layer relies on the physical layer to drop a frame cut by ``phy_up`` falling, and it restarts with a link header after ``phy_up`` rises.

Status outputs
""""""""""""""

All counters are 32 bits, wrap and are cleared by an engine reset.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``status_frames_sent``
     - DATA frames sent, replays included
   * - ``status_frames_received``
     - DATA frames committed
   * - ``status_frames_replayed``
     - DATA frames sent again
   * - ``status_naks_sent``, ``status_naks_received``
     - NAK frames
   * - ``status_crc_errors``
     - frames ended with ``phy_rx_good`` low or with a word count that disagrees with the header
   * - ``status_sequence_errors``
     - DATA frames ahead of the expected sequence number
   * - ``status_timeouts``
     - replay timer expiries
   * - ``status_epoch``
     - own epoch, 0 while fresh and 1 after
   * - ``status_peer_epoch``
     - epoch of the last good frame from the peer
   * - ``status_credits_available``
     - credit limit minus units sent, modulo 65,536

Protocol model
""""""""""""""

The Murphi model has two link layers joined by two channels that may lose any frame whole, fail any frame's CRC, or be cleared by a retrain.
Both start fresh, as after configuration, and one engine reset of either side may happen at any time.
It checks that messages are delivered in order and at most once, also across the lives of the receiving side, that a message acknowledged was delivered, that done pulses leave in send order, that credits never go below zero or above the buffer, and that every acknowledgement lies inside the sender's window.
A liveness property requires that every message completes from any state once faults stop.

A second run (``REPORTS`` set to 1) also checks every ``PEER_EPOCH`` against the resets.
A side may report the life of its peer once.
At the start each side may report the other, and after a reset the survivor may report the new life, while the reset side may report its peer only if the peer is still fresh.
When faults have stopped and the link has settled with nothing left to send, no report may still be owed.
A report is owed for every life that may be reported, except that a survivor owes none for a life from which it never received epoch 1, and a reset side owes none if a SYNC_ACK of its old life was still in flight to its fresh peer.

``make model-link`` first checks that the main run fails with the quiet time removed and with the DATA gate removed, and that the second run fails with ``PEER_EPOCH`` raised for a first frame of either epoch and with no ``PEER_EPOCH`` for a fresh peer.
With two verifier threads on a loaded machine the main run took 102 s (4,066,904 states) and the second 58 s (2,803,716 states).
The main run with two engine resets (``RESETS`` set to 2) also passed, in 234 s (9,461,668 states), and it is left out of ``make model-link`` because it comes close to the five-minute limit.

The model is cut down to keep each run under five minutes, and it leaves out the following.

- Only one side sends, two messages of three frames in all, and in the second run one message of two frames. The first of two messages is empty and costs one unit, so that it fits in the credit that a peer offers before it sends epoch 1.
- The sequence space is 4 with a window of 2 frames, the buffer is 2 units, credit counts are modulo 4 and each channel holds one frame.
- A timer fires whenever it is armed, except that a repeat waits for an empty channel and the replay timer for both channels, which stands for periods longer than the flight time.
- A retrain reaches both sides at once.
- The quiet time is modelled as lasting until no frame from before the reset is left, which is what its value ensures.
- The engine frees its whole buffer at once.
- Buffer addresses, the staging ring, frame cutting, timer values and line rates are not modelled.
- The ``abort`` bit and the one-cycle hold of a due ACK are not modelled, because neither changes what a frame carries for the protocol.
- A frame is sent in one step, so the wait of the retire step for a body being read is not modelled. An acknowledgement moves the send position up to itself in the same step as it retires the frames, which the link layer does one frame per cycle without choosing any of them.

Decisions from the model
""""""""""""""""""""""""

Each rule below was removed in turn and the model found a counterexample, which is kept as a directed test case.

- The replay timer. Without it a single-frame message lost whole hangs the link.
- The acknowledgement repeat. Without it a lost credit return leaves the sender waiting for credit forever.
- The quiet time. Without it an old SYNC_ACK ended the fresh state before the peer had seen epoch 0, and the two sides disagreed on sequence numbers.
- The new-epoch check. Without it the survivor took the fresh peer's acknowledgement as an old one.
- The first-frame rule. Without it the link settled with a side that had come up fresh beside a fresh peer still owing its report.
- The epoch test of the first-frame rule. Without it a side reset against a surviving peer reported a restart that had not happened.
- The DATA gate. Without it both sides came up fresh, the peer closed its handshake on a SYNC_ACK with epoch 0 and took the first message, and its engine was reset before it sent any frame with epoch 1. The survivor saw no new epoch and sent the message again to the peer's next life.

The model also fixed these choices.

- An epoch is new only when 0 follows a nonzero value, and a fresh side neither sends nor takes DATA, so two lives of a side that never left epoch 0 can be treated as one.
- A fresh side takes its sequence numbers from the peer's acknowledgement, and a survivor restarts at the fresh peer's acknowledgement after the flush.
- The flush fails messages that are only partly handed over, and the writer takes no new message until the flush is done.
- Credit is charged when a frame is first sent and never for a replay, so the receiver's units received catch up as replays arrive.
- The credit limit is taken from the latest good frame, which is the largest because frames arrive in order.
- A survivor cannot see the reset of a peer from which it never received epoch 1. The first version of the second run required a report for every reset, and it failed where the peer closed its handshake and was reset before any of its epoch-1 frames arrived. The ACK that now follows the handshake narrows that window to the ACK delay, and the DATA gate makes it harmless, because such a life took no DATA.
