Physical layer
^^^^^^^^^^^^^^

Each direction of a port has four LVDS lanes (2.5 V banks) at 300 Mb/s and a forwarded 150 MHz clock.
The transmitter takes ``clk_link_edge`` from the port's PLL through an ECLKSYNCB into five ODDRX2F cells, and a CLKDIVF divides the edge clock by two to give ``clk_link_local`` (75 MHz).
The fifth ODDRX2F sends the fixed pattern 1010, which is the forwarded clock.
The receiver takes the peer's clock on the bank's PCLK pair into its own ECLKSYNCB, IDDRX2F and CLKDIVF, which gives ``clk_link_rx`` (75 MHz), and every data lane passes a DELAYF first.
Every 75 MHz cycle carries one 16-bit word in each direction.

The layer runs in three clock domains.

- The ``link_rx`` domain holds the lane history, the eye scan and centring, word alignment and deskew, training-word decode, frame tracking and the write side of the elastic buffer.
- The ``link_local`` domain holds the read side of the elastic buffer, the CRC check and packing into frame words, the transmit frame buffer, the training words, framing, CRC and clock compensation.
- On ``clk_engine`` sit the two crossing FIFOs to the link layer, the received-clock monitor and the retrain control.

Frame boundaries are found in the receive domain, ahead of the elastic buffer, because the buffer must know which words lie outside frames.

Lanes and words
"""""""""""""""

The lane mapping, the wire words and the frame on the wire are given in the Link ports section of the Queue-pair engine prototype interface.
The 28 bits of training words 0 to 6 on one lane match the 32-bit training block at exactly one bit offset, whichever of ``TS1`` and ``TS2`` comes in word 7.

Training
""""""""

A port trains both directions after every reset of either link domain.
The receiver first looks at the raw nibbles of each lane while the peer sends training blocks.

#. Load tap 0 into every DELAYF and wait 64 cycles for the gearing and the history to fill.
#. Scan every second tap, 64 points in all. At each point we move two taps, wait 14 cycles and then compare each nibble with the one 8 words earlier for 12 cycles. A point passes when at most one nibble changed, because a peer that switches from ``TS1`` to ``TS2`` changes word 7 once.
#. Take the longest run of passing points on each lane and set the tap to its middle. A lane whose longest run is under 4 points (8 taps) fails the pass.
#. Align words. Every lane starts at shift 0 and is compared with the expected training nibble for 16 cycles per trial, ignoring word 7. A lane that matches throughout a trial keeps its shift for the next trial, and any other lane moves on by one bit. The receiver locks when every lane matches in the same trial, which puts all four lanes on one block phase of the peer. A lane that matched in one trial and fails in the next shows that the peer's block phase has moved. The pass then fails at once, because the lanes still searching may already have passed their shifts for the new phase. It also fails after 32 trials without lock.
#. Deskew. Lane 0 is moved to shift 16 to 19 in whole words, and every other lane keeps its offset to lane 0 taken the shortest way round. A lane that falls outside shifts 0 to 31 fails the pass.

A failed pass starts again at the first step.
Once locked, the receiver decodes words, and the transmitter changes from ``TS1`` to ``TS2`` at the next block boundary.
The ``TS2`` exchange that follows is given in the interface document, and a ``TS1`` starts the count of ``TS2`` words again.
The peer reaches its own 8 ``TS2`` words within the 16 blocks sent after lock, so both sides come up.

.. list-table:: Training time (75 MHz cycles)
   :header-rows: 1

   * - Step
     - Cycles
   * - load and fill
     - 64
   * - eye scan, 64 points of 27 cycles
     - 1,728
   * - centring, tap load and 128 steps of 4 cycles
     - 516
   * - alignment, at most 32 trials of 20 cycles
     - 640
   * - ``TS2`` exchange, 24 blocks of 8 words plus synchronizers
     - about 200
   * - total
     - about 3,150 (42 us)

The clock monitor sees a returning clock within 0.2 us and holds the reset for another 16 engine cycles, so a single pass ends within about 43 us of the peer clock returning.
Scanning every second tap keeps two whole passes inside the 100 us target.
A second pass is needed only when the peer's words change in the middle of a pass, and a third would miss the target.
The back-to-back testbench measures these times, the same in Verilator and Icarus, and the interface document lists them with its retrain triggers.

The DELAYF tap is taken as about 25 ps, so 128 taps cover about 3.2 ns, close to one 3.33 ns bit.
This figure is assumed and has not been measured on a board.
An eye wider than the tap range gives a run over every point and the middle tap is used.
A step of two taps (about 50 ps) is fine against a 3.33 ns bit.

Deskew range
""""""""""""

Shifts run from 0 to 31 bits and lane 0 lands on 16 to 19, so every lane within 12 bits (40 ns) of lane 0 is aligned.
Lanes 13 to 15 bits away may fit or fail depending on lane 0's bit phase, and a lane 16 or more bits away is taken as the nearer image and fails.
The testbench trains every whole-bit skew from -12 to 12 bits against lane 0 (see Gearing clock transfer), and ``make sanity-link-phy-skew`` also starts with one lane 36 ns (10.8 bits) late.

Gearing clock transfer
""""""""""""""""""""""

Each direction has one edge clock (ECLK, 150 MHz) and one divided clock (SCLK, 75 MHz).
The ECLKSYNCB of a direction drives its CLKDIVF and every gearing cell of that direction, which is five ODDRX2F on the transmit side and four IDDRX2F on the receive side.
The CLKDIVF output is the only clock on the SCLK pins of those cells.
Inside each cell the four bits move between registers on ECLK and a register on SCLK once per SCLK cycle.
nextpnr does not time this transfer, so we work out its margin from the device's clocking rules in ECP5 and ECP5-5G High-Speed I/O Interface (the sections on edge clocks, clock dividers and the generic X2 interfaces).

The rules are:

- SCLK must come from a CLKDIVF fed by the same ECLK as the cells, so the two clocks differ only by the divider's insertion delay.
- The divider and the cells must start in step. The usual start-up stops the edge clock at the ECLKSYNCB (``STOP``), asserts the CLKDIVF reset and the cells' reset while it is stopped, releases both and then restarts the edge clock, so the first ECLK edge reaches the divider and the cells together.
- ``ALIGNWD`` on the CLKDIVF moves the word boundary by one ECLK cycle (two bits) for designs that align words in the cell.

Margin
''''''

We take a cell to hold each word in its ECLK registers for a whole SCLK period, and to pass it on the SCLK edge in the middle of that period when the divider and the cell are in step.
Setup and hold then each have one ECLK period, less the ECLK-to-SCLK skew at the cell and the cell's own setup or hold time.
The technical note gives no figure for either.
Its X2 examples run the edge clock at 400 MHz, so we assume that skew plus setup, and skew plus hold, each fit in that 2.5 ns period.
The figure is assumed because the device closes the transfer by construction and publishes no internal timing for it.

.. list-table:: Transfer margin inside a gearing cell
   :header-rows: 1

   * - Quantity
     - Value
   * - ECLK period at 150 MHz
     - 6.67 ns
   * - skew plus setup, and skew plus hold (assumed, the 400 MHz period)
     - at most 2.5 ns
   * - setup margin
     - at least 4.17 ns
   * - hold margin
     - at least 4.17 ns

When the divider and a cell are one ECLK cycle out of step, the word changes on the capturing edge and no margin is guaranteed at any clock rate.

How the design meets the rules
''''''''''''''''''''''''''''''

.. list-table::
   :header-rows: 1

   * - Rule
     - Design
     - Status
   * - same ECLK for divider and cells
     - One ECLKSYNCB per direction drives the CLKDIVF and all cells of the direction. The place-and-route runs put the two edge clocks of a port on the bank's ECLK0 and ECLK1 and use the bank's CLKDIVF cells.
     - met, seen in ``make pnr-link-phy``
   * - SCLK only from that divider
     - ``clk_link_local`` and ``clk_link_rx`` are the CLKDIVF outputs. The gearing models stop the simulation on any SCLK edge that does not follow a rising ECLK edge within 10 ps.
     - met, checked in simulation
   * - divider and cells start in step
     - ``STOP``, the CLKDIVF reset and the cells' resets are tied low and ``ALIGNWD`` is never pulsed. The cells leave the global reset at the end of configuration, the CLKDIVF is built with its global reset disabled, and no edge clock is stopped then, so the divider can start on either ECLK edge.
     - not met by the usual start-up, see below
   * - fabric starts after its divider
     - Every flop on ``clk_link_rx`` and ``clk_link_local`` leaves reset through a ``reset_sync`` clocked by that divided clock, so no fabric logic of a direction runs before its divider.
     - met

We assume that the cells take their transfer instant from the SCLK edge itself and hold no phase state of their own, which is how our models work.
Under that assumption either divider phase gives the margin above, and only the word boundary moves.
If a board shows word errors that a retrain does not clear, the fix is the usual start-up, with a stop and reset control for each direction on ``clk_engine``, because both divided clocks stop while it runs.

Word boundary
'''''''''''''

Because the receive divider can start on either ECLK edge, the first bit of an IDDRX2F word is unknown by two bits on top of the lane skew.
The bit shift of training absorbs it, because all four lanes of a direction share one divider and one word boundary.
The transmit divider's phase is absorbed the same way by the peer's training, since the forwarded clock (1010) is the same in either phase.

Let p be 1 when the receive divider rises on the forwarded-clock edge that carries bit 2 of the sent word, and 0 when it carries bit 0.
A lane whose bits reach the sampling edge n whole bits after the forwarded clock needs shift (2p - n) mod 4 to start its window at bit 0.
Training therefore puts lane 0 at 16 + (2p - n0) mod 4 and lane k at that shift plus n0 - nk.

``make sanity-link-phy`` trains nine skew sets at both phases, 18 trainings in all.
Before each training the testbench holds the B receive domain in reset, changes the A to B lane delays and slips one or both dividers by one ECLK cycle to reach the wanted phase.
Lanes 1 to 3 take every whole-bit skew from -12 to 12 bits against lane 0 over the sets, with a fraction of a bit added except at the two limits.
After each training the testbench asserts that every lane has the shift implied by p and its delay, and that B's deskewed words equal A's sent words for about 1,000 consecutive words, lined up by content first.
Every divider model also starts at a random phase.
``make sanity-link-phy-negative`` slips the B receive divider 5 us after a training, and the word check must fail.

Clock compensation
""""""""""""""""""

Between boards that differ by 300 ppm, the faster clock gains one word every 3,333 words.
The transmitter sends ``SKIP`` by the rule in the Clock compensation section of the interface document.
A frame is at most 139 wire words (``START``, 136 words for 34 frame words, two CRC words), so a ``SKIP`` goes out at least once every 1,024 words and at most once every 886.
That costs about 2 bytes per 2 KB, as the link budget assumes.

The receiver writes only frame words into the elastic buffer, tagged as first header word, frame word, CRC word, or the last header word of a frame with an illegal header.
``START``, ``IDLE``, ``SKIP`` and training words are never written.
Every frame has at least its ``START`` outside the buffer, and a ``SKIP`` follows at least every 1,024 words, so at 300 ppm the writer never gains on the reader.
The reader takes a word whenever the buffer is not empty.
Its fill is then the Gray-pointer synchronizer delay of about 3 words plus at most one gained word, and the buffer has 16 entries of 18 bits (distributed RAM).
A write into a full buffer sets a sticky overflow flag, which the port's status register shows.
There are no fill thresholds, because the reader never waits for a level and the writer has no words to drop other than the ones it never writes.

Receive framing
"""""""""""""""

After ``START`` the receive side reads the four header words.
An unknown frame type or a ``payload_length`` over 256 closes the frame after its header with ``phy_rx_good`` low, and the receiver hunts for the next ``START``.
The local side checks the CRC, packs four wire words into a frame word and gives it to the link layer one word late, so that ``phy_rx_last`` and ``phy_rx_good`` can ride on the last word.

Every frame that the link layer sees ends in a word with ``phy_rx_last`` high:

- A frame cut in the receive domain is closed with ``phy_rx_good`` low when the next header arrives, if any of it was passed on.
- A frame cut by a reset of the receive crossing FIFO is closed on the engine side by one extra word with ``phy_rx_last`` high, ``phy_rx_good`` low and data zero.

Transmit framing
""""""""""""""""

Frames from the link layer wait in a 64-word buffer (two DP16KD) and go out only when whole, because the wire cannot pause inside a frame.
A frame longer than 34 words is cut at 34, its 34th word is sent as the last, and the rest is dropped.
When the transmit crossing FIFO is reset, the part of a frame already in the buffer is removed.
After ``phy_up`` falls the link layer must start again with a new frame, and the physical layer drops any words of a cut frame.

Retrain triggers
""""""""""""""""

The triggers, and what the port does on each, are given in the Training section of the interface document.
The receive domain also stays in reset while its clock is absent, and the local domain does not, so the peer keeps getting ``TS1`` blocks and can train at once.

The frame tracker decides a peer's training request from two flags of its own receive domain, both cleared by a ``link_rx`` reset.
``peer_running`` is set by ``START``, ``IDLE`` or ``SKIP``, and ``ts2_run`` counts ``TS2`` since the last ``TS1``.

- With ``peer_running`` set, 4 training words in a row outside a frame raise ``peer_retrain``.
- With it clear, a ``TS1`` while ``ts2_run`` is not zero raises it.

The second rule is needed because a port that has finished training can face a peer that went back to training before it sent a frame.
Without it the finished port would keep its lock and send ``IDLE``, on which the peer cannot lock, until the link layer's retrain request after 200 us.
The rule is safe because a transmitter leaves ``TS1`` for ``TS2`` once in a training and leaves ``TS2`` only through a reset of its local domain.
A ``TS1`` after ``TS2`` therefore always means a new training, and a bit error cannot make one, because the wire words differ in at least 8 bits.
It is kept off while ``peer_running`` is set, because after a bad header the tracker hunts through payload words, which may hold ``0x6666``.

We checked that no pair of states waits on the other.
A transmitter that runs has seen the peer's ``TS2`` in its receiver's current life, because it counted 16 ``TS2`` blocks after ``peer_locked``.
A port that needs the peer's training words has a receiver that was reset, and its transmitter then sends ``TS1`` blocks until that receiver locks. A ``link_rx`` reset of a transmitter past ``TS1`` raises lost lock, which resets the local domain too.
So whenever one side runs and the other needs training, the running side sees a ``TS1`` after ``TS2``, or training words after a frame, and retrains.
A side whose receiver is locked but has not reached ``peer_locked`` never faces a running peer, because it locked before the peer began to count its 16 ``TS2`` blocks and so sees all of them.
A forced retrain, a lost lock, a lost clock and a reset of either link domain all end in one of these cases, whichever phase the other side's training is in.
An induced retrain resets the receiver that would see the next request, so the chain stops after the second side.

The bound after the last trigger follows from the times above.
The second side hears the request within about 2.5 us (16 engine cycles of reset, one training block, a cut frame of 1.85 us at most, and the synchronizers).
Its own pass then starts on steady training words and ends about 43 us later.
The first side's pass can be spoilt by the change of the peer's words in its first 2.5 us, so it may need a second pass, which ends by about 87 us.
No training time-out is added, because every wait above ends on a trigger of its own. The link layer's retrain request (200 us) stays as the backstop for a pass that never locks, for example on a broken lane.

Physical layer resets
"""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Domain
     - Cleared
     - Seen by the other domains
   * - ``link_rx``
     - lane taps and shifts, training state, frame tracker, elastic buffer (both sides)
     - The local domain sees the lock drop and asks for a retrain, so both domains reset and train again, and ``phy_up`` falls.
   * - ``link_local``
     - training words, transmit buffer, framing and CRC state, receive packing, elastic buffer (both sides), both crossing FIFOs by their unit reset
     - The peer sees training words and asks for training, which resets this port's receive domain too, and ``phy_up`` falls.

Frames in the link domains and the crossing FIFOs are dropped, and the link layer replays them after training.
An engine reset does not retrain the physical layer, because the monitor and the retrain control run on the board reset.

Registers
"""""""""

The port's register block at 0x1000 (port 0) and 0x1800 (port 1) is given in the Registers section of the interface document.

Physical layer crossings
""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``link_rx``
     - ``link_local``
     - tagged frame words
     - elastic buffer, Gray pointers through ``sync_level``
   * - ``link_rx``
     - ``link_local``
     - receiver locked, peer locked
     - ``sync_level``
   * - ``link_local``
     - ``clk_engine``
     - received frame words
     - ``cdc_fifo``, 67 bits, 16 entries
   * - ``clk_engine``
     - ``link_local``
     - transmit frame words
     - ``cdc_fifo``, 65 bits, 16 entries
   * - ``link_rx``, ``link_local``
     - ``clk_engine``
     - peer retrain, lost lock, running, locked, overflow, domain resets, divided receive clock
     - ``sync_level``
   * - ``link_rx``
     - ``clk_engine``
     - lane taps and shifts
     - ``sync_level``, safe because they are written before lock and then stay still
   * - ``clk_engine``
     - ``link_rx``, ``link_local``
     - retrain and hold
     - ``reset_sync``

Pins and place and route
""""""""""""""""""""""""

Port 0 uses bank 7 and port 1 uses bank 2.
The transmit lanes and clock use A/B pairs, because only those have true LVDS drivers, and the receive clock enters on PCLKT7_0 or PCLKT2_0.
These are the pins of our place-and-route runs, and the board pinout may move the data lanes within the same banks.

.. list-table::
   :header-rows: 1

   * - Signal
     - Port 0 (true side)
     - Port 1 (true side)
   * - ``tx_lane[0..3]``
     - D4, D2, F2, F5
     - D23, D25, F25, F22
   * - ``tx_clock``
     - J6
     - J21
   * - ``rx_clock``
     - N6 (PCLKT7_0)
     - N21 (PCLKT2_0)
   * - ``rx_lane[0..3]``
     - K4, K5, M6, H4
     - K23, K22, M21, H23

Because nextpnr support for X2 gearing fed from a side-bank PCLK pair was unproven, we first placed and routed a one-lane design with yosys ``synth_ecp5`` and ``nextpnr-ecp5 --85k --package CABGA554 --speed 7``.
It routed on bank 7 (receive clock on N6, PLL at the upper left) and on bank 2 (receive clock on N21 PCLKT2_0, PLL at the upper right), and ``ecppack`` packed both.
In both, nextpnr promoted the two edge clocks to the bank's ECLK0 and ECLK1, fed the receive ECLKSYNCB straight from the PCLK pad and the transmit one from the PLL output, and used the bank's CLKDIVF cells.
No fallback was needed.

The whole physical layer then routed on the port 0 pins above (``make pnr-link-phy``), and the bitstream packed.

.. list-table:: Achieved clock (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``clk_link_rx``
     - 75
     - 131.0
     - 132.0
     - 135.0
   * - ``clk_link_local``
     - 75
     - 140.5
     - 142.1
     - 141.2
   * - ``clk_engine``
     - 50
     - 158.7
     - 165.5
     - 172.6

After the ``link_running`` register was added, seed 1 on the port 0 pins reached 132.5 MHz receive, 142.6 MHz local and 168.1 MHz engine, with the two edge clocks again on bank 7 ECLK0 and ECLK1 and two CLKDIVF cells used.

On the port 1 pins (``make pnr-link-phy LINKPHY_PORT=1``, seed 1) the layer reached 143.4 MHz receive, 150.5 MHz local and 160.5 MHz engine, with the receive edge clock fed from PCLKT2_0 and the transmit one from the upper-right PLL.

In the port 0 run the longest routed crossing into a synchronizer flop is 1.6 ns, against 13.3 ns for the faster clock, and the asynchronous reset assertions take at most 2.2 ns.
On its own the layer synthesizes to 1,996 LUT4, 217 carry cells, 1,662 flip-flops, 39 distributed-RAM blocks and 2 DP16KD per port.

With the receive clock moved to an ordinary pin (H4), nextpnr stops with "Unable to route edge clock source 'rx_clock$TRELLIS_IO_IN' to pin 'phy.receive_edge_sync.ECLKI' using dedicated routing".
The receive clock must therefore stay on the PCLK pair, and ``make pnr-link-phy-negative`` repeats this run.

Tests
"""""

.. list-table::
   :header-rows: 1

   * - Make target
     - What runs
     - Result
   * - ``lint-link-phy``, ``lint-link-port``
     - Verilator ``-Wall``, Icarus and yosys ``read_slang``
     - clean
   * - ``sanity-link-phy``, ``sanity-link-phy-icarus``
     - two physical layers back to back with skewed, jittered lanes and 300 ppm between them, frames both ways, every retrain trigger, each link domain reset, a second trigger during a retrain (late, and every 2 us from 2 to 40 us on alternate sides), an engine reset, and 18 trainings over divider phases and lane skews with the shift and word checks
     - 154 of 154 checks in both simulators, both ports up 35.3 to 44.7 us after a second trigger
   * - ``sanity-link-phy-skew``
     - the same with one lane 36 ns late from power-up
     - 154 of 154, both ports up 37.4 to 46.2 us after a second trigger
   * - ``sanity-link-port``, ``sanity-link-port-icarus``
     - two link ports with the link layer, register accesses, 60 messages and a retrain forced through ``LINK_CONTROL``
     - 14 of 14 in both simulators, no message lost or repeated
   * - ``sanity-link-phy-negative``, ``sanity-link-port-negative``, ``pnr-link-phy-negative``
     - a lane inverted for 200 ns, the B receive divider slipped one ECLK cycle after training, port 1 addressed at port 0's block, and the receive clock off the PCLK pair
     - each fails as it must (the slipped divider gives 1,120 wrong words of 1,451)

Caveats
"""""""

- nextpnr does not time the ECLK to SCLK transfer inside the gearing cells. Its margin rests on the assumed 400 MHz design point and on the cells taking their transfer instant from SCLK, and neither is checked.
- nextpnr reports setup timing only, so hold is not checked in these runs.
- The usual start-up that stops the edge clock while the divider and the cells are reset is not used. The word check shows that training absorbs either divider phase in our models, which is all that the simulation can show.
- The eye scan takes 48 bit samples per point, so a rarely failing point can pass, and a board with more jitter needs a longer check.
- The primitive models used in simulation are written here from the port lists. ``ALIGNWD`` is not modelled and stops the simulation if it is used.
