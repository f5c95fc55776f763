SDRAM controller
~~~~~~~~~~~~~~~~

Each SDRAM channel has its own ``sdram_controller`` (parameter ``CHANNEL``, 0 for A and 1 for B).
The controller drives one 32-bit SDR SDRAM channel at 125 MHz, keeps one row open per bank, moves data in bursts of eight words and refreshes on time.
It takes requests from the engine on ``clk_engine``, schedules them on ``clk_memory`` and captures read data on ``clk_capture``.

The engine-side streams are fixed in `SDRAM ports`_.
A request address splits into the device address as follows.

.. list-table:: Request address (``memory_*_address``, 32-byte units)
   :header-rows: 1

   * - Bits
     - Device field
   * - 20:8
     - row (13 bits)
   * - 7:6
     - bank
   * - 5:0
     - burst in the row, column = 8 x burst

A request must stay inside its 1 KB block, and the engine port refuses one that does not, with the answer given in `SDRAM ports`_.
It takes such a request only when every earlier request of its port has completed, so the failed answer keeps the request order without a place in the crossing FIFOs, and nothing of it reaches the memory side.

Device
^^^^^^

We assume 512 Mb x32 devices with four banks, 8,192 rows and 512 columns.
The mode register is loaded with 0x033, which selects a burst of eight, sequential order, CAS latency 3 and burst writes.
Every device figure below is *assumed* from typical -6 and -7 speed grades and must be checked against the data sheet of the part that is fitted.

.. list-table:: Device timing (*assumed*) and the cycles used at 8 ns
   :header-rows: 1

   * - Parameter
     - Device
     - Cycles
   * - tRCD, ACTIVE to READ or WRITE
     - 20 ns
     - 3
   * - tRP, PRECHARGE to ACTIVE
     - 20 ns
     - 3
   * - tRC, ACTIVE to ACTIVE in one bank
     - 63 ns
     - 8
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns
     - 6
   * - tWR, last write word to PRECHARGE
     - 15 ns
     - 2
   * - tRFC, REFRESH to any command
     - 70 ns
     - 9
   * - tRRD, ACTIVE to ACTIVE in another bank
     - 14 ns
     - 2
   * - tMRD, mode register to any command
     - 2 cycles
     - 2
   * - refresh
     - 8,192 per 64 ms
     - one per 960 cycles
   * - power-up wait with CKE high
     - 200 us
     - 25,000

The controller also keeps these spacings between column commands of any bank:

- READ to READ, WRITE to WRITE and WRITE to READ: 8 cycles, so bursts are never cut.
- READ to WRITE: 12 cycles. The last read word leaves the device at least 5.4 ns (tHZ, *assumed*) after its edge, so one bus cycle stays idle between it and the first write word.
- READ to PRECHARGE: 8 cycles, the earliest point that keeps the whole burst (CAS latency minus one before the last word).
- WRITE to PRECHARGE: 9 cycles, the last word plus tWR.

Scheduling
^^^^^^^^^^

Write and read requests wait in their own queues, and each queue is served in order.
A write request becomes eligible once all of its data is in the write buffer, and a read request once the read buffer has room for all of its bursts.
Between the two queue heads the scheduler picks, in this order:

#. the other queue, when the head it would pass over has waited through four selections,
#. the head whose row is already open, then a head in another bank over one that needs the busy bank in a new row,
#. the same direction as the last request, to save a bus turnaround.

The chosen request moves to a preparation stage while the previous request still runs its bursts.
There its bank is precharged and activated if the row is not open, so an ACTIVE to another bank hides behind the bursts in progress.
A request to the busy bank in another row waits for that bank's last burst.
The request then issues its bursts back to back, one READ or WRITE per eight cycles, with auto precharge off.
Rows stay open until another row of the same bank is wanted or a refresh closes them.

Reads and writes are not ordered against each other, with the outcome given in the Ordering and races section of the Queue-pair engine prototype interface, so a client that needs its own data waits for the acknowledge, as the engine does.
A write is acknowledged 13 cycles after its last WRITE command is decided, once the device has sampled the last word.

Refresh
^^^^^^^

A counter makes a refresh due every 960 cycles (7.68 us), whether or not the one before has been issued, so a late refresh does not delay the ones after it.
No new request is selected while a refresh is due.
When the running and the prepared requests have issued their bursts, the controller precharges all banks and issues one AUTO REFRESH.
Because all banks close, a refresh also bounds the time a row stays open far below tRAS(max).

The longest wait comes when a request of 32 bursts has just been handed over and a second one of 32 bursts, to the same bank in another row, is selected in the cycle the refresh becomes due.
The permission to select is registered, so that one selection still passes, and no other can.

.. list-table:: Longest wait from a refresh becoming due to its AUTO REFRESH
   :header-rows: 1

   * - Step
     - Cycles
   * - first WRITE of the running request after a READ (READ to WRITE spacing, and the cycle after a handover)
     - 13
   * - its other 31 bursts
     - 248
   * - PRECHARGE and ACTIVE for the prepared request (WRITE to PRECHARGE 9, tRP 3, tRCD 3, three decisions taken a cycle ahead)
     - 18
   * - the prepared request up to its last WRITE
     - 248
   * - precharge all and refresh (one state cycle, WRITE to PRECHARGE 9, tRP 3, three decisions taken a cycle ahead)
     - 16
   * - total
     - 543

The controller's limit is 560 cycles (4.48 us), which leaves 17 cycles for decisions not counted above.
The channel testbench asserts it on every refresh after initialization, and the longest wait it measured over seeds 1 to 4 was 464 cycles.

The device must receive 8,192 AUTO REFRESH commands in every 64 ms (tREF, *assumed* as in the device table).
Refreshes become due every 7.68 us and each leaves at most 4.48 us late, so every 64 ms window holds at least (64 ms - 4.48 us) / 7.68 us, rounded down, which is 8,332 refreshes.
The longest gap between two refreshes is 960 + 560 = 1,520 cycles (12.2 us), and a wait shorter than the interval never skips a refresh.

After every memory-domain reset the controller waits 25,000 cycles with CKE high, precharges all banks, issues eight refreshes and loads the mode register.
Requests are taken during this time and wait in the queues.
CKE is low only under the chip reset, which the board reset pin and a loss of PLL lock assert.
A memory-domain reset leaves it high, because the device suspends a burst on low CKE and would finish it with undriven data once CKE returned.
Before the FPGA is configured the pin is not driven, and the interface document lists the board pull-down that this needs.

Pipeline
^^^^^^^^

The READ, WRITE, PRECHARGE and ACTIVE commands of requests and the PRECHARGE all and AUTO REFRESH of a refresh are decided one cycle ahead, and every command leaves a register, so the decision logic sees only registered flags.
A command decided in cycle d is registered in d + 1, passes the core and edge stages of its pin group and leaves its I/O register in d + 4.
The stages line the command up with the write data.
The write buffer starts fetching a burst in cycle d, because the RAM output register adds a cycle, so the first word is at the RAM output in d + 1 and then passes the core stage, the edge stage of its byte lane and the falling-edge register.
The first read word reaches the ``clk_memory`` read register of its lane in cycle d + 9 (``READ_RETURN``).
In the read buffer the RAM output register adds one cycle, so a word pair enters the read data FIFO four cycles after its drain starts, one cycle (8 ns) later than without it.
These stages leave the command timing on the bus unchanged, so they cost no efficiency.

Buffers and crossings
^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Buffers, each one block RAM with its output register
   :header-rows: 1

   * - Buffer
     - Size
     - Use
   * - write buffer
     - 512 words of 36 bits (data and DQM)
     - holds 64 bursts, filled from the write data FIFO at one beat per two cycles
   * - read buffer
     - 512 words of 33 bits (data and last)
     - holds 64 bursts, drained in word pairs into the read data FIFO

The read buffer is needed because the device delivers 4.0 Gb/s and the engine port takes 3.2 Gb/s.
Both buffers are ``PDPW16KD`` instances with ``REGMODE`` set to ``OUTREG``, because yosys maps inferred RAMs without the output register, whose 5.05 ns clock to output would limit ``clk_memory``.
The RAM check of ``make ooc-sdram`` requires exactly these two block RAMs and at most 49 LUT RAM cells for the crossing FIFOs.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Cell
   * - write requests (26 bits)
     - ``clk_engine`` to ``clk_memory``
     - ``cdc_fifo``, 16 entries
   * - write data and mask (72 bits)
     - ``clk_engine`` to ``clk_memory``
     - ``cdc_fifo``, 16 entries
   * - read requests (26 bits)
     - ``clk_engine`` to ``clk_memory``
     - ``cdc_fifo``, 16 entries
   * - write acknowledges (entries only)
     - ``clk_memory`` to ``clk_engine``
     - ``cdc_fifo``, 16 entries
   * - read data and last (65 bits)
     - ``clk_memory`` to ``clk_engine``
     - ``cdc_fifo``, 16 entries
   * - register block
     - ``clk_engine`` to ``clk_memory`` and back
     - ``cdc_handshake``
   * - ``memory_in_reset``
     - channel memory reset to ``clk_engine``
     - ``sync_level``, reset by ``chip_reset_engine``
   * - capture reset
     - ``reset_request_capture`` to ``clk_capture``
     - ``reset_sync``
   * - write data, DQM and DQ enable
     - falling ``clk_memory`` to ``clk_capture``
     - fixed phase, see the I/O budget
   * - read data
     - ``clk_capture`` to ``clk_memory``
     - fixed phase, see the I/O budget

The acknowledge FIFO gives no back-pressure to the scheduler, and its occupancy is bounded by rate instead.
A write request completes at most once per 8 cycles (one burst at the WRITE to WRITE spacing), and the engine side takes an acknowledge in every engine cycle while the port runs.
The writer counts an entry as used until its binary copy of the reader's pointer moves past it.
That takes at most 132 ns or 17 memory cycles: a cycle of alignment, the synchronizer, the registered not-empty compare and the output stage on the engine side (5 engine cycles), and a cycle of alignment, the synchronizer and the registered pointer copy on the memory side (4 memory cycles).
At most 17 / 8 + 1 = 3 of the 16 entries, rounded down, are then in use in the writer's view.
The channel testbench counts the acknowledges written and not yet taken at the FIFO's ports, and asserts at most 4 in every cycle and that no acknowledge meets a full FIFO.
When the engine side stops, the FIFO stops as a unit, and the engine port fails the acknowledges that it loses.

Requests are taken only while all five FIFOs run and ``memory_in_reset`` is low.
``memory_in_reset`` rises a few cycles before the FIFOs stop.
When it rises or a FIFO stops, every request that has not completed is lost, and the engine side completes each one as failed, one per cycle and in request order:

- a write gets ``memory_write_acknowledge`` with ``memory_write_failed``, and the write may or may not have reached the device,
- a read gets one beat with ``memory_read_data_last`` and ``memory_read_failed`` and zero data, possibly after some of its data beats.

A write request that is cut while its data beats are still coming has the rest of its beats taken and dropped once the FIFOs run again.
On the memory side a stopped FIFO makes the scheduler drop its queued and prepared requests between bursts.
Bursts already issued finish on the bus, so the device never sees a cut write burst, and the buffers are cleared once no word is in flight.

The command and DQ pins have no reset, because their I/O cells spread along the bank edge and no reset net reaches them all within a period.
At the first edge after the memory-domain reset asserts, the command pins take DESELECT from their edge stage, and the DQ tristate registers take the released state within two cycles.
A write burst cut by the reset has every byte masked from then on, because DQM keeps its asynchronous preset from ``reset_capture``, and the initialization that follows puts every bank back in a known state.

I/O cells
^^^^^^^^^

Every pin has an I/O register, and every pin group has a register stage of its own between the core and its I/O registers:

- The command and address group takes the command from a core register and passes it through an edge register, which its own reset flop presets to DESELECT.
- Each DQ byte lane (eight DQ pins and one DQM pin) takes data, mask and release from core registers and passes them through edge registers, of which the release flop is preset by the lane's own reset flop, and then through the falling-edge stage.

The channel's memory reset is the output of a ``reset_in_step`` on ``clk_memory``.
A memory-domain request asserts it on a ``clk_memory`` edge and the chip reset at once, and it is released two cycles after the request.
The crossing FIFOs, the whole memory core and the ``memory_in_reset`` synchronizer take this flop itself, because the memory sides of the FIFOs refuse the scheduler and the buffers while it is high, and that refusal covers only flops that the same net clears.
Each group reset flop is preset by it in turn, so only the five group reset flops stand between the reset net and the bank edge.
The FIFOs need many cycles to come up after the release, so no transfer meets the core in reset.
On the engine side the engine port, the FIFOs and the register bridge take ``reset_engine`` itself, which asserts on a ``clk_engine`` edge, for the same reason.
The chip resets of both clocks pass through synchronizers of the channel's own.
Only registered signals travel from the core to the edge, with a whole period for the route.

The lanes are a module of their own (``sdram_byte_lane``) whose hierarchy is kept, because synthesis merges equal flops, and flattened lanes would again share one reset flop and one release flop for all 32 pins.
The module has inout ports, so ``read_slang`` keeps it as its own module and carries its ``keep_hierarchy`` attribute, and the netlist then holds four copies of each lane flop.
nextpnr 0.11 packs flip-flops marked ``syn_useioff`` into the I/O logic as input, output or tristate registers (IREG, OREG and TSREG) and supports ODDRX1F, as small place-and-route runs showed.
They also showed three limits that shape the pins:

- An I/O cell has one clock and one set/reset net for all of its registers. DQ is captured on ``clk_capture``, so its output and tristate registers and the DQM registers run on ``clk_capture`` too, and only the DQM registers are reset (preset by the capture reset).
- A tristate register packs only when a flop of its own drives T of the buffer directly, so each DQ bit has an ``OFS1P3BX`` instance and a ``BB`` buffer. Inferred flops would be merged into one.
- Packing needs pin-constrained I/O. Out of context the I/O registers stay in the fabric.

.. list-table:: Pins
   :header-rows: 1

   * - Pins
     - I/O cell
     - Clock
     - Reset value
   * - ``sdram_clock``
     - ODDRX1F, D0 = 0, D1 = 1
     - ``clk_memory``
     - runs
   * - ``sdram_cke``
     - OREG
     - ``clk_memory``
     - 0 under the chip reset only
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - OREG
     - ``clk_memory``
     - none, deselect from the first edge in reset
   * - ``sdram_bank``, ``sdram_address``
     - OREG
     - ``clk_memory``
     - none
   * - ``sdram_dqm``
     - OREG
     - ``clk_capture``
     - 1
   * - ``sdram_dq``
     - OREG, OFS1P3BX as TSREG, IREG, BB
     - ``clk_capture``
     - none, not driven within two cycles of the reset

The forwarded clock rises half a period after the command pins change, so the device samples commands in the middle of their window.
Write data leaves on ``clk_capture``, so it goes through a register on the falling edge of ``clk_memory`` first.
That move has half a period plus the capture phase, and the move of read data back into ``clk_memory`` has a period minus the capture phase.
The half period into the falling-edge register is the shortest path of the write data, so that register copies a second ``clk_memory`` stage without logic.

I/O timing budget
^^^^^^^^^^^^^^^^^

Figures marked *assumed* are not yet checked against the device and FPGA data sheets or the board.
``clk_capture`` must lag ``clk_memory`` by 1.33 ns (60 degrees).
With ``clk_memory`` on CLKOS (divide by 6, CPHASE 5, FPHASE 0) that is CPHASE 6, FPHASE 0 on the capture outputs.

.. list-table:: Command and address at the device
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - device clock edge half a period after the command edge
     - 4.00
     - 4.00
   * - output skew between pins of one channel (*assumed*)
     - -0.30
     - -0.30
   * - trace mismatch (*assumed*)
     - -0.10
     - -0.10
   * - tIS and tIH (*assumed*)
     - -1.50
     - -0.80
   * - margin
     - 2.10
     - 2.80

.. list-table:: Write data and DQM at the device
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - data launched 1.33 ns after the clk_memory edge, device clock edge 4.00 ns after it
     - 2.67
     - 5.33
   * - output skew between pins of one channel (*assumed*)
     - -0.30
     - -0.30
   * - trace mismatch (*assumed*)
     - -0.10
     - -0.10
   * - capture clock phase error at the I/O cells (*assumed*)
     - -0.30
     - -0.30
   * - tDS and tDH (*assumed*)
     - -1.50
     - -0.80
   * - margin
     - 0.47
     - 3.83

The read window is taken from the command edge, at the slow corner for the start and the fast corner for the end, and it is folded by four periods (32 ns) onto the capture edge.

.. list-table:: Read data at the DQ input register
   :header-rows: 1

   * - Item
     - Valid from (ns)
     - Valid until (ns)
   * - device clock edge after the command edge
     - 4.00
     - 4.00
   * - FPGA clock to pad, slow and fast (*assumed*)
     - 4.50
     - 3.50
   * - trace to the device (*assumed*)
     - 0.60
     - 0.50
   * - CAS latency: two periods and tAC, or three periods and tOH (*assumed* 5.4 and 2.5 ns)
     - 21.40
     - 26.50
   * - trace back (*assumed*)
     - 0.60
     - 0.50
   * - pad to input register, slow and fast (*assumed*)
     - 1.00
     - 0.50
   * - less four periods
     - -32.00
     - -32.00
   * - window after the clk_memory edge
     - 0.10
     - 3.50

.. list-table:: Read capture at 1.33 ns
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - capture edge against the window
     - 1.23
     - 2.17
   * - capture clock phase error (*assumed*)
     - -0.30
     - -0.30
   * - input register setup and hold (*assumed*)
     - -0.50
     - -0.50
   * - margin
     - 0.43
     - 1.37

The read capture bounds the phase from below at 0.90 ns and the write setup from above at 1.80 ns, and 1.33 ns sits in the middle.
A sanity run with the slow delays of these tables, but without skew, phase error or register setup and hold, passed for phases from 0.2 to 2.5 ns and failed at 0.1 and 2.6 ns, as the unmargined window of 0.1 to 2.5 ns predicts.
Bus turnaround is covered by the 12-cycle READ to WRITE spacing: the device has released DQ at least 6.8 ns before the first write word reaches it.

The two fixed-phase moves inside the FPGA are not timed by nextpnr, because it treats the two clocks as unrelated.
Their routed delay is read from its cross-domain report and must stay below these limits, which include the 0.30 ns phase error:

- falling ``clk_memory`` to ``clk_capture`` registers: 4.00 + 1.33 - 0.30 = 5.03 ns,
- ``clk_capture`` input registers to ``clk_memory``: 8.00 - 1.33 - 0.30 = 6.37 ns.

In the release run (``runs/release_1.0.md``) they took 3.22 to 3.88 ns and 2.01 to 3.14 ns on every routed image of both variants, with both channels' I/O registers in the frozen shell.
The pad delays and the device figures of the tables stay assumed, because nextpnr reports no clock-to-pad figure for registers in the I/O cells.

Efficiency
^^^^^^^^^^

Each channel carries half of the rate mix in `Budgets`_, 2.70 Gb/s of the 4.0 Gb/s raw, so it must reach 67.4%.
Per channel and per second that is about 1.14 M write requests (8-burst deposits and bounce writes, 1-burst completion pairs) and 0.61 M read requests (8-burst send and bounce reads, 32-burst host reads), and 84 M of its 125 M cycles carry data.

We estimate the lost cycles for a mix in which every read sits between two writes and every address is random:

- a write to read to write round trip costs 4 cycles (3 idle after the write, 1 before the next write), 2.4 M cycles per second,
- a row miss in the bank of the request before costs 6 to 7 cycles, and with random banks that is a quarter of 1.75 M requests, 3.1 M cycles per second,
- a miss in another bank is hidden behind the bursts in progress, less one cycle after a single-burst request, 0.5 M cycles per second,
- a refresh costs about 20 cycles with the rows it closes, 2.6 M cycles per second.

That is 8.6 M lost cycles against 84 M data cycles, so at saturation the channel would reach about 84 / (84 + 8.6) = 91%.

The channel testbench (``make test-sdram``) measures 94.1% to 95.0% on its rate mix at saturation over seeds 1 to 4, and 93.9% to 94.6% from the READS, WRITES and CYCLES registers, with the buffer RAM output registers and the pin stages in place.
A separate sanity run of our own, which is not in the repository, measured 93.4% to 94.1% over three seeds with random rows and banks, read from the READS, WRITES and CYCLES registers.
The top-level rate run must still measure the figure with real engine traffic.

Registers
^^^^^^^^^

The register block at 0x3000 (channel A) and 0x3800 (channel B) is given in the Registers section of the interface document.
