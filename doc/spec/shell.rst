Shell
~~~~~

The shell is one module (``shell_top``) that holds everything outside the engine: the clock and reset unit, the two link ports, the host port, the two SDRAM controllers and the register interconnect.
Its ports are the FPGA pins plus the shell-engine boundary.
It carries no variant parameter, so both images use one shell netlist and one shell placement.
The chip top ``nic_top`` instantiates ``shell_top`` as ``shell`` and ``engine_top`` as ``engine``.

We keep the instance names fixed, because the frozen placement is written against them.

.. list-table:: Shell instances
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``clocks``
     - ``clock_reset``
     - PLLs, reset controller, global register block 0x0000
   * - ``registers``
     - ``register_interconnect``
     - register bus decoder
   * - ``link0``, ``link1``
     - ``link_port``
     - link ports 0 and 1, register blocks 0x1000 and 0x1800
   * - ``host``
     - ``host_port``
     - RGMII MAC, host protocol, register bus master, block 0x2000
   * - ``memory_a``, ``memory_b``
     - ``sdram_controller``
     - SDRAM channels A and B, blocks 0x3000 and 0x3800

``shell_top`` carries the ``keep_hierarchy`` attribute.
Synthesis of the chip top then keeps it as its own module, and no constant from the engine side is optimized into it.

Clocks and PLLs
^^^^^^^^^^^^^^^

All PLLs run from the 25 MHz reference on LLC_GPLL0T_IN with one VCO plan.
With ``CLKI_DIV`` = 1 and feedback from ``CLKOP``, the VCO runs at 25 MHz × ``CLKFB_DIV`` × ``CLKOP_DIV``, which is 750 MHz in every PLL (2 × 15 in the lower-left PLL and 6 × 5 in the upper PLLs).
One VCO period is 1.333 ns.
An output's phase is set by ``CPHASE`` in whole VCO periods above its zero-phase value of ``DIV`` − 1, and by ``FPHASE`` in eighths of a VCO period.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL (nextpnr site)
     - Output
     - Clock
     - DIV
     - CPHASE, FPHASE
     - Frequency, phase
   * - lower left (``X2/Y94/EHXPLL_LL``)
     - CLKOP
     - ``clk_engine``
     - 15
     - 14, 0
     - 50 MHz, 0°
   * -
     - CLKOS
     - ``clk_memory``
     - 6
     - 5, 0
     - 125 MHz, 0°
   * -
     - CLKOS2
     - ``clk_capture[0]`` (channel A)
     - 6
     - 6, 0
     - 125 MHz, 60° (1.33 ns late)
   * -
     - CLKOS3
     - ``clk_capture[1]`` (channel B)
     - 6
     - 6, 0
     - 125 MHz, 60° (1.33 ns late)
   * - upper left (``X1/Y4/EHXPLL_UL``)
     - CLKOP
     - ``clk_link_edge[0]``
     - 5
     - 4, 0
     - 150 MHz, 0°
   * - upper right (``X125/Y4/EHXPLL_UR``)
     - CLKOP
     - ``clk_link_edge[1]``
     - 5
     - 4, 0
     - 150 MHz, 0°

The capture phase of 60° is the one the SDRAM read and write budget sets (see `SDRAM controller`_), and it is one VCO period, so the fine phase field stays 0.

Both capture clocks come from the lower-left PLL, although the architecture placed channel B's on the lower-right PLL, because two PLLs fed from one reference have a fixed but unknown phase offset (the fabric delay to the second PLL is not compensated), so a capture clock from the lower-right PLL would have no defined phase against ``clk_memory``.
The lower-right PLL is unused.

The divided link clocks (``clk_link_local[p]`` at 75 MHz) are made from the edge clocks by CLKDIVF in each link port, and the received clocks enter on the PCLK pairs of banks 7 and 2.

We checked the PLL placement with nextpnr 0.11 on small test designs:

* The LFE5U-85F has four EHXPLLL sites, ``X2/Y94/EHXPLL_LL``, ``X1/Y4/EHXPLL_UL``, ``X124/Y94/EHXPLL_LR`` and ``X125/Y4/EHXPLL_UR``.
* nextpnr ignores a ``LOC`` attribute such as ``"PLL_ULC"`` on an EHXPLLL. It places a PLL whose ``CLKI`` comes from a placed cell at the free site nearest that cell, and any other PLL at the first free site. A ``BEL`` attribute fixes the site, so every PLL in ``clock_reset`` carries one.
* A PLL away from the reference pin takes ``CLKI`` through the fabric. Four PLLs fed from W2 were placed and routed, and only the lower-left one used the dedicated input path. The fabric path adds input jitter and an uncompensated delay, which is harmless for the link edge clocks because the link receivers are trained against the peer's clock.

.. list-table:: Clock constraints
   :header-rows: 1

   * - Clock
     - Frequency
     - LPF constraint
   * - ``clk_reference``
     - 25 MHz
     - ``FREQUENCY PORT``
   * - ``link0_rx_clock``, ``link1_rx_clock``
     - 150 MHz
     - ``FREQUENCY PORT``
   * - ``rgmii_rx_clock``
     - 125 MHz
     - ``FREQUENCY PORT``
   * - ``clk_engine``
     - 50 MHz
     - ``FREQUENCY NET "clk_engine"``
   * - ``clk_memory``, ``clk_capture[0]``, ``clk_capture[1]``
     - 125 MHz
     - ``FREQUENCY NET "shell.clk_memory"`` and likewise
   * - ``clk_link_edge[p]``
     - 150 MHz
     - ``FREQUENCY NET "shell.clk_link_edge[p]"``
   * - ``clk_link_local[p]``, ``clk_link_rx[p]`` (CLKDIVF outputs)
     - 75 MHz
     - ``FREQUENCY NET "shell.link<p>.phy.clk_link_local"``, ``"...clk_link_rx"``

nextpnr derives the same figures from the PLL and CLKDIVF parameters, so the net constraints serve as a cross-check.
It reports a mismatch as an overridden derived constraint and a net name that is not in the netlist only as a warning, so the pack and place-and-route targets fail on either message.
The net names follow the instance paths of the flattened chip top and change if a link port renames its clock nets.

Reset controller
^^^^^^^^^^^^^^^^

The board reset pin (``reset_button_n``, active low) and PLL lock are the chip reset sources.
The button resets the PLLs directly, and a loss of lock on any of the three PLLs asserts the chip reset request.
Each domain request is that request ORed with the domain's soft-reset hold.
A domain reset is made by a ``reset_in_step`` on the domain's clock, where the chip request of that clock sets both flops asynchronously and the domain request enters through the D input of the first, so a soft reset asserts and releases on edges of the domain clock.
The board-reset logic that takes work or data from a domain reads that ``reset_in_step`` output itself as its flag and refuses the domain's work while it is high.
In the cycle in which the domain's flops clear, that logic already sees the flag, which a reset that asserts between two edges would not allow.
Domains whose clock lives in another unit receive the request copies and synchronize them themselves in the same way.
The receive domain of a link port and the write side of its elastic buffer are the exception and keep a ``reset_sync``, because their clock comes from the peer and can stop.

.. list-table:: Reset outputs of ``clock_reset``
   :header-rows: 1

   * - Domain (bit)
     - Signal
     - Synchronized to
     - Soft reset asserts
   * - engine (0)
     - ``reset_engine``
     - ``clk_engine``
     - on an edge
   * - host (1)
     - ``reset_host``
     - ``clk_engine``
     - on an edge
   * - memory (2)
     - ``reset_request_memory[c]``, ``reset_request_capture[c]``
     - by SDRAM controller ``c`` to ``clk_memory`` and its capture clock
     - on a ``clk_memory`` edge
   * - ethernet_rx (3)
     - ``reset_request_ethernet_rx``
     - by the host port to ``clk_ethernet_rx``
     - on an edge, held until the port reports it
   * - ethernet_tx (4)
     - ``reset_ethernet_tx``
     - ``clk_memory``
     - on an edge
   * - link_rx[p] (5, 7)
     - ``reset_request_link_rx[p]``
     - by the link port to ``clk_link_rx[p]``
     - at once
   * - link_local[p] (6, 8)
     - ``reset_request_link_local[p]``
     - by the link port to ``clk_link_local[p]``
     - on an edge
   * - chip
     - ``chip_reset_engine``, ``chip_reset_memory``, ``chip_reset_request_memory[c]``, ``chip_reset_request_ethernet_rx``
     - ``clk_engine``, ``clk_memory``, by SDRAM controller ``c`` to ``clk_memory`` and by the host port to ``clk_ethernet_rx``; board reset and lock only, for the ``*_chip_reset`` inputs of the crossing FIFOs, the asynchronous set of the in-step synchronizers and the receive-clock divider
     - not a soft reset

Every synchronizer takes its request from a copy of its own on the reference clock.
A copy is two flops, set asynchronously by the domain's request and cleared on two reference edges after it falls, and its release is a timed path from the copy to the synchronizer.
An in-step synchronizer takes two copies, the chip request of its clock for its asynchronous set and the domain request for its D input.
The host synchronizer has a chip copy of its own, the engine synchronizer shares the ``clk_engine`` chip copy with ``engine_chip_sync``, and the Ethernet transmit synchronizer shares the ``clk_memory`` chip copy with ``memory_chip_sync``.
The 18 copies are kept apart in synthesis, and the placer puts each beside its synchronizer, because one request net that reaches across the die took 9.0 to 13.7 ns and missed the crossing bound of one destination period (``runs/pnr_2971c2f.md``).
The SDRAM channels take their memory and chip-memory requests as copies and synchronize them in the channel, so no memory-domain root crosses the die.

The synchronizers in ``clock_reset`` are the roots of a reset tree.
A unit that lies far from the clock unit does not use a root directly.
It passes each root through a ``reset_sync`` of its own on the same clock, and only that local reset fans out inside the unit.
Because the root is already synchronous to that clock, the local reset asserts with the root and is released exactly two cycles after it.
nextpnr times the root net into the local synchronizers as an ordinary path of the clock.
A local reset only clears flops of its unit.
A gate, a busy answer or a flush step that reads a domain reset as data reads the root itself, because the local reset asserts after a delay that is not timed.
The in-step roots therefore also drive data inputs across the die (``reset_engine`` into the host port, the interconnect, the link ports and the SDRAM channels), and these are ordinary timed paths of the root's clock.
Synthesis merges reset flops that have the same clock and the same input, so two local synchronizers of one root stay apart only in different kept modules, as the two SDRAM controllers are.

.. list-table:: Local reset synchronizers
   :header-rows: 1

   * - Unit
     - Root
     - Local reset, clock
     - Loads
   * - each SDRAM controller
     - ``reset_engine``
     - ``channel_reset_engine``, ``clk_engine``
     - engine port and the source side of the register bridge (the engine sides of the crossing FIFOs take ``reset_engine`` itself)
   * - each SDRAM controller
     - ``chip_reset_engine``
     - ``channel_chip_reset_engine``, ``clk_engine``
     - ``*_chip_reset`` of the FIFOs, ``memory_in_reset`` synchronizer
   * - each SDRAM controller
     - ``reset_request_memory[c]`` and ``chip_reset_request_memory[c]`` (request copies)
     - ``channel_reset_memory``, ``clk_memory``, in step (``memory_reset``)
     - memory sides of the FIFOs, ``memory_in_reset`` synchronizer, the core reset flop
   * - each SDRAM controller
     - ``channel_reset_memory``
     - ``core_reset_memory``, ``clk_memory`` (one flop, a cycle later)
     - scheduler, buffers, registers, bridge destination, core pin stages, the reset flops of the five pin groups
   * - each SDRAM controller
     - ``chip_reset_request_memory[c]`` (a request copy)
     - ``channel_chip_reset_memory``, ``clk_memory``
     - ``*_chip_reset`` of the FIFOs, CKE register
   * - each SDRAM controller
     - ``reset_request_capture[c]`` (a request copy)
     - ``reset_capture``, ``clk_capture[c]``
     - the four DQM registers

A unit behind a local synchronizer leaves reset two cycles after the boundary registers in front of it.
Its ``ready`` outputs are reset low or follow the up flags of its crossing FIFOs, which are low in reset, so the boundary slices keep a transfer until the unit is out of reset.
The command, address and DQ I/O registers of the SDRAM pins have no reset, because their I/O cells spread along a whole bank edge.
They copy edge stages that are reset, so the command pins show DESELECT from the command group's edge stage and DQ is released within two cycles of the reset.
The device does not drive DQ in that time, because no READ can reach it after the reset and a READ issued before it already runs with DQ released.
DQM keeps its asynchronous preset, so a write burst cut by the reset is masked at once.

A write of ones to ``SOFT_RESET`` gathers the bits on ``clk_engine`` and sends them through a ``cdc_handshake`` to the reference clock, which runs while a PLL is unlocked.
There each bit loads a counter that holds the domain's request, as seen at its synchronizers after the request copy, for exactly 64 reference cycles (2.56 µs).
Bits written while a transfer is pending are merged into the next transfer.
The hold starts two to three reference cycles after the register write, and the domain reset follows the request through its synchronizer.

The Ethernet receive reset asserts on a PHY receive clock edge, and that clock can be stopped, so its hold lasts past the count until the host port reports the domain in reset.
The report is the port's ``ethernet_rx_in_reset`` on ``clk_engine``, brought to the reference clock by a ``sync_level`` (``ethernet_rx_report_sync``).
At the end of the count the report already reflects the new request, because it lags the receive reset by two ``clk_engine`` and two reference cycles.
A request made while the clock is stopped is therefore applied when the clock returns and not lost.

The global register block and the reset controller itself are reset by the board reset pin only, so ``SCRATCH`` survives a loss of lock and every soft reset.

Global register block
^^^^^^^^^^^^^^^^^^^^^

The block answers one cycle after ``register_request`` and is never busy.
An offset that is not in the global register table is answered with ``register_error``, and a write to a read-only register is ignored without an error.
``SOFT_RESET`` reads as zero.
``RESET_STATUS`` shows ``domain_in_reset``, which ``shell_top`` assembles on ``clk_engine`` from ``reset_engine``, ``reset_host``, the two controllers' ``memory_in_reset``, the host port's ``ethernet_rx_in_reset``, a two-flop copy of ``reset_ethernet_tx`` and the link ports' ``link_rx_in_reset`` and ``link_local_in_reset``.
Bit 3 is also set from a ``SOFT_RESET`` write of that bit until the port reports the domain in reset.
The block trusts the report only 127 ``clk_engine`` cycles after the write, by which time the request has reached the port and a report left from an earlier reset has cleared, so the bit does not fall between the write and the new reset.

The ``VARIANT`` value enters the shell on the port ``variant_word``, which ``nic_top`` drives from ``nic_pkg``.
The shell itself has no variant parameter, so the value is a constant input to one shared shell netlist.

Register interconnect
^^^^^^^^^^^^^^^^^^^^^

The interconnect decodes ``master_address[15:11]`` and forwards the access to exactly one block.

.. list-table:: Address decode
   :header-rows: 1

   * - Addresses
     - Slave
   * - 0x0000 to 0x0FFF
     - 0, global
   * - 0x1000 to 0x17FF
     - 1, link port 0
   * - 0x1800 to 0x1FFF
     - 2, link port 1
   * - 0x2000 to 0x2FFF
     - 3, host port
   * - 0x3000 to 0x37FF
     - 4, SDRAM channel A
   * - 0x3800 to 0x3FFF
     - 5, SDRAM channel B
   * - 0x4000 to 0x7FFF
     - 6, engine
   * - 0x8000 to 0xFFFF
     - none, answered with ``register_error``

The request towards a block is registered and falls in the cycle in which the block acknowledges, so a block never sees one access twice.
The response is registered towards the master, and the master's request is ignored for one cycle after its acknowledge.
An access therefore takes the block's own latency plus two cycles.
The interconnect is reset by ``chip_reset_engine``, as is the register bus master in the host port, so an access that is open when the host domain resets is answered once and never forwarded again.
A host-domain reset clears only the cut-off marks below, through the flag ``host_in_reset``, and no interconnect flop is cleared asynchronously while the master or a block samples it.
The master takes a new access from the host executor only while ``host_in_reset`` is low.
A soft host reset asserts on a ``clk_engine`` edge, so in the cycle in which the executor's flops clear the master already sees the flag and takes none of the access, and an access taken on an earlier edge is taken whole.

A counter bounds the wait for an acknowledge at 32,768 ``clk_engine`` cycles (``TIMEOUT_CYCLES``) of request at the block.
An acknowledge in the last of them is still taken, and otherwise the interconnect answers the master in the next cycle with ``master_error`` and ``master_busy`` both high.
No block raises the two together, so the host port reads the pair as a time-out and answers ``TIMEOUT``.
The request to the block and the shared address and data lines stay as they are for a second bound, because a block may sample the lines at any time while its request is high and a changed line would execute a different access.
In that time every master access is answered at once with ``master_busy`` alone and is not forwarded.
A late acknowledge ends the hold and is dropped.
If none comes, the request is withdrawn and the block is marked cut off.
The lines are then held four more cycles, which covers the blocks that read them up to two cycles after they see the request.
An access to a cut-off block is answered busy at once, and its mark clears when the block acknowledges or while ``host_in_reset`` is high.

The engine (slave 6) and the engine ports of both SDRAM channels (slaves 4 and 5) keep their register blocks on the engine reset, and their local reset copies clear the answer lines during the cycle after ``reset_engine`` rises.
While ``reset_engine`` is high the interconnect therefore does not read the acknowledge, data, error or busy lines of these three blocks.
An access to one of them that is open is answered with ``master_busy`` in the next cycle and its request withdrawn, a held request after a time-out is withdrawn, and a new access is answered busy at once without being forwarded.
Their cut-off marks clear too, because a block in reset holds no access.
A block that had already acknowledged on the edge at which the reset rose is answered as usual, and an access is never forwarded twice.
The other blocks are answered as before, and the first access after the reset is forwarded as usual.
The answers as the host sees them are given in the Host port section of the interface document.

.. list-table:: Slowest legitimate answer, completion block 0x7000 after a memory-domain reset
   :header-rows: 1

   * - Step
     - ``clk_engine`` cycles
   * - memory-domain soft reset held for 64 reference cycles (2.56 us), with its synchronizers
     - 135
   * - initialization wait of 25,000 ``clk_memory`` cycles
     - 10,000
   * - PRECHARGE, eight AUTO REFRESH and the mode load (3 + 8 x 9 + 2 ``clk_memory`` cycles)
     - 31
   * - 32 write requests ahead, waiting for their acknowledges, of 8 bursts each at 8 ``clk_memory`` cycles per burst
     - 820
   * - read requests ahead, one of 32 bursts for each of up to six other read clients
     - 615
   * - row changes and refreshes between them, about 280 ``clk_memory`` cycles
     - 110
   * - the completion write itself and the register access
     - 20
   * - total
     - 11,731

The completion unit answers a register access only between its own node-memory writes, and such a write waits behind the queue above, because the write arbiter grants nothing while 32 requests wait for acknowledges.
A host memory request can wait the same way, and the next slowest block is the queue-pair engine during its 2,048 cycles of initialization.
The bound of 32,768 cycles is 2.8 times the total, which leaves room for the engine arbitration that the table does not count.

Shell-engine boundary
^^^^^^^^^^^^^^^^^^^^^

Every boundary signal passes a register in the shell.
Each stream goes through a two-entry slice with registered ``valid``, data and ``ready``, which keeps full throughput and adds one cycle.
The slices of the SDRAM write and read request streams hold ``ready`` low while ``memory_in_reset`` is high, so the engine cannot place a request into the shell while the memory domain is in reset.
Every boundary register is reset by ``reset_engine``.
The shell logic behind the boundary that the engine reset does not clear reads ``reset_engine`` and takes nothing from these registers while it is high.
This covers the host engine channel and executor, the register interconnect, the LED and activity logic, the link ports and the engine sides of the crossing FIFOs.
The host stream slices are not reset by ``reset_host``, because the engine takes request beats from them while the host domain resets, and a request being executed is finished whole (see `Reset behaviour`_).
The boundary copy of ``memory_in_reset`` resets to 1.

The engine register bus is the exception to one register per direction.
The interconnect's request registers drive the engine directly, and the engine's acknowledge goes straight into the interconnect's response registers through the slave select.
A second register stage would keep the request high for two cycles after the engine's acknowledge, and the engine would answer the same access twice.

LEDs
^^^^

.. list-table::
   :header-rows: 1

   * - LED
     - Lit while
   * - ``led[0]``
     - all three PLLs are locked
   * - ``led[1]``
     - link port 0 is up
   * - ``led[2]``
     - link port 1 is up
   * - ``led[3]``
     - the host port made a register access or sent a request beat in the last 84 ms (2\ :sup:`22` engine cycles)

The LEDs are driven high to light.

Pins and banks
^^^^^^^^^^^^^^

Every pin, its bank and I/O settings, and the parts that the board must fit are given in the Pin and bank plan.

Clock crossings
^^^^^^^^^^^^^^^

Every crossing uses one of the cells of ``rtl/common``, the link elastic buffer, a gearing cell or a transfer between two clocks of the lower-left PLL.
The FIFOs and bridges are reset as a unit, as the Resets section above requires.
The routed delay from the source register to the first synchronizer flop must stay below one period of the faster clock.
``scripts/check_crossings.py`` reads that delay for every clock pair from the nextpnr report and bounds it by ``constraints/crossings.csv``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Cell
     - Where
   * - link receive to link local
     - elastic buffer
     - ``link_phy``, one per port
   * - link local to engine (received frame words)
     - ``cdc_fifo``
     - ``link_phy`` (``receive_fifo``)
   * - engine to link local (frame words to send)
     - ``cdc_fifo``
     - ``link_phy`` (``transmit_fifo``)
   * - link status, training and lane settings
     - ``sync_level``
     - ``link_phy``, ``link_phy_elastic``
   * - receive edge clock to ``clk_link_rx``, ``clk_link_local`` to transmit edge clock
     - IDDRX2F, ODDRX2F
     - ``link_phy``
   * - Ethernet receive to engine
     - ``cdc_fifo``
     - ``host_port`` (``u_rx_crossing``)
   * - engine to Ethernet transmit (``clk_memory``)
     - ``cdc_fifo``
     - ``host_port`` (``u_tx_crossing``)
   * - Ethernet status, MDIO input
     - ``sync_level``
     - ``host_port``, ``host_mdio``
   * - engine to memory (write requests, write data, read requests)
     - ``cdc_fifo``
     - ``sdram_controller``, three per channel
   * - memory to engine (write acknowledgements, read data)
     - ``cdc_fifo``
     - ``sdram_controller``, two per channel
   * - engine to memory (controller registers)
     - ``cdc_handshake``
     - ``sdram_controller`` (``register_bridge``)
   * - memory reset status to engine
     - ``sync_level``
     - ``sdram_controller``
   * - falling edge of ``clk_memory`` to the capture clock (DQ, DQM, DQ release), capture clock to ``clk_memory`` (read data)
     - flops on two clocks of one PLL, timed by nextpnr
     - ``sdram_byte_lane``
   * - engine to reference (soft-reset bits)
     - ``cdc_handshake``
     - ``clock_reset`` (``soft_reset_crossing``)
   * - engine to reference (Ethernet receive reset report)
     - ``sync_level``
     - ``clock_reset`` (``ethernet_rx_report_sync``)
   * - PLL lock and Ethernet transmit reset status to engine
     - ``sync_level`` and a two-flop copy
     - ``clock_reset``
   * - reset requests into each domain
     - ``reset_sync`` or ``reset_in_step``
     - ``clock_reset``, ``link_phy``, ``host_port``, ``sdram_controller``

``make check-crossing-cells`` checks on the netlist of both images that every path between two clock domains ends in one of these structures.
It reads the chip top as the flow does, but slang keeps the hierarchy so that every instance keeps its module name, and the design is flattened after ``proc`` and ``memory -nomap``, before any techmap.
Every flop, memory port and clocked primitive gets the domain of the pin, PLL output, CLKDIVF or ECLKSYNCB that its clock net leads back to through buffers and inverters.
A clock made by any other logic fails the check.
Input pins and PLL lock outputs count as one more domain (``async``).

The primitives are black boxes, so ``scripts/check_crossing_cells.py`` holds a port table for each type it accepts.
An entry gives the clock ports, the inputs sampled and the outputs launched on each clock, and the transfers between the cell's clocks.
Entries exist for EHXPLLL, ECLKSYNCB, CLKDIVF, DCCA, DELAYF, BB, IDDRX1F, ODDRX1F, IDDRX2F, ODDRX2F, OFS1P3BX, IFS1P3BX, PDPW16KD and DP16KD, and any other black box fails the check.

A crossing is a data, enable or reset pin of a flop, a memory port or a primitive input whose combinational fan-in reaches a register, pin or memory of another domain.
A transfer inside a memory or a primitive between two clocks of different domains is a crossing too.
Every crossing must match exactly one row of ``constraints/crossing_cells.csv``.
A row names the module of the destination and gives patterns for its instance path, its register and the source path, and its kind sets what is checked further.

.. list-table:: Kinds of crossing-cell rows
   :header-rows: 1

   * - Kind
     - Destination
     - Further check
   * - ``reset``
     - asynchronous set or reset of a ``reset_sync`` stage
     - none, because requests may be ORed and only their release is synchronized
   * - ``synchronizer``
     - data input of a first synchronizer flop
     - fed by the source register directly or through one inverter, and its output drives only data inputs of flops in its own domain
   * - ``data``
     - register loaded from a hold register of a handshake
     - its fan-in holds one foreign domain only, and the same cell holds a synchronizer between the two domains in the same direction
   * - ``ram``
     - memory read by another domain than writes it
     - the read address and enable come from the reading domain only, and the same cell holds a synchronizer from the writing domain to the reading domain
   * - ``input``
     - flop or primitive that samples an input pin
     - the source is a pin
   * - ``related``
     - flop on a second clock of the same PLL
     - none, the path is timed by nextpnr
   * - ``gearing``
     - IDDRX2F or ODDRX2F transfer between its edge clock and its divided clock
     - none, nextpnr does not time it

The check also fails on a row that matches no crossing, a missing or unreadable table or netlist, DELAYF controls from two domains, a latch and a combinational loop.
``make test-crossing-cells-negative`` runs it on a small design (``tests/cases/crossing_cells_bad.sv``) and must see a bare crossing, a synchronizer fed through logic of both clocks, a first stage used before the second, a memory read by another clock without a pointer synchronizer, a stale row, a missing netlist, two malformed rows and an unknown black box.
It also plants a ``cdc_fifo`` that compares its fetch pointer with the unsynchronized write pointer in a copy of the compute image, and the check must report that crossing in link port 0.

Note the limits of the check:

* The fan-in is traced per bit through bitwise cells and multiplexers and per cell through every other cell. Arithmetic can therefore show a crossing that a bit does not have, but never hide one.
* It sees structure only. That a hold register is stable while it is sampled and that a Gray pointer changes one bit at a time are argued under Crossing cells below and simulated in ``tb/common``.
* ``sync_pulse`` has no row because the chip uses none, so a new use fails until a row is added.
* Unclocked primitive inputs (PLL reset and standby, CLKDIVF reset and ALIGNWD, ECLKSYNCB stop) and output pins are not checked.

Reset crossings
^^^^^^^^^^^^^^^

A domain reset clears the flops of its domain while flops on the same clock that it does not reset keep loading, so a flop that takes data from the domain can capture a value that is partly cleared.
A soft or retrain request of every domain reset other than the link receive resets therefore asserts on an edge of the domain's clock (``reset_in_step``), and the logic that runs on through it refuses the domain's work while that in-step reset flop is high.
The link receive resets assert asynchronously, because the receive clock can be absent, and no flop on that clock runs on through them.
``make check-reset-crossings`` looks for every such hand-off, bit by bit, in the flop-level netlist of both images that ``make check-crossing-cells`` reads.

The reset net of a flop bit is its asynchronous reset, set or load input.
Its causes are found by walking the net's combinational fan-in back to flop bits, ports and primitive outputs:

* A port or primitive output (``reset_button_n``, PLL ``LOCK``) is an asynchronous cause.
* A flop bit contributes the causes of its own reset net. It is also a cause itself, in step with its clock, unless it can only rise asynchronously.
* A flop bit can only rise asynchronously when its data cone holds only constant 0 and flop bits that can only rise asynchronously and whose causes are all causes of its reset net. The stages of ``reset_sync`` and the request copies in ``clock_reset`` are of this kind. The check computes the set as a fixed point.
* A cause in step with a clock other than the destination's is asynchronous to the destination.

A reset crossing is a destination flop bit that has a reset net, a source flop bit on the same clock in the combinational fan-in of the destination's data or enable input, and a cause of the source's reset that is not a cause of the destination's.
Sources on another clock are left to ``make check-crossing-cells``, and destinations without a reset are not checked (the log gives how many register pairs that leaves out).

A crossing whose cause is in step with the destination's clock is guarded when the destination's next-state input no longer depends on the source once the cause is set to the value that asserts the source's reset and the constants are propagated through the destination's fan-in.
The source's reset can be asserted through flops that can only rise asynchronously, such as ``reset_stages`` in ``engine_top``, which then take the value that their own reset gives them.
The destination's fan-in is evaluated with the cause alone set, so a gate on such a local copy is no guard, because the copy asserts after an untimed delay.
The script evaluates the bitwise, logic, reduction, equality and multiplexer cells and shifts by a constant amount.
Arithmetic and comparisons are not evaluated and keep every dependency, and a cell type that the script does not know fails the check.
Every other crossing is unguarded, and no guard can help against an asynchronous cause.
The register bus master and the request channel of the host port, for example, are guarded against the host reset because both refuse work from the executor while ``host_in_reset``, which is the in-step ``reset_host``, is high.

Scope and table
"""""""""""""""

Every reset cause of every flop is in scope except the causes of the one ``board`` row.
That row names the register bus master's ``master_request``, a flop on ``chip_reset_engine``, whose causes are ``reset_button_n`` and the ``LOCK`` outputs of the three PLLs.
The scope therefore holds every cause of a domain reset (soft-reset holds, link retrain requests and the in-step reset flops) and leaves out only the chip reset request.
Crossings of the board causes into flops that lack them (PLL lock into the global registers, which the board pin alone resets) are counted per cause in the log and do not fail.

``constraints/reset_crossings.csv`` holds the board row and the waivers, with the columns ``kind``, ``pattern``, ``destination`` and ``reason``.
Patterns are Python regular expressions matched against whole register paths of the flattened netlist (``shell.host.u_executor.state``).

.. list-table:: Rows of the reset-crossing table
   :header-rows: 1

   * - Kind
     - Pattern
     - Destination
     - Effect
   * - ``board``
     - a flop on the chip reset, exactly one row
     - empty
     - its reset causes are left out of the scope
   * - ``waiver``
     - source register
     - destination register, which can refer to groups of the pattern's match
     - an unguarded crossing in scope passes, for the reason given

In a destination, ``\1`` to ``\99`` and ``\g<name>`` stand for the text of that group of the source's match, inserted literally.
Any other escape keeps its usual meaning.
A reference to a group that the pattern lacks fails the table, and a group that took no part in the match stands for empty text.

An unguarded crossing of a cause in scope fails unless a waiver matches it.
A waiver that matches no unguarded crossing fails as stale.
A board pattern that matches no flop, or flops with different causes, fails, as do an unknown kind, a waiver without a destination and a pattern that does not compile.
The log has one line per crossing group (source register, destination register and cause) in scope, marked ``ok guarded``, ``ok waived`` or ``FAIL unguarded``, and a summary line.

Crossing FIFO waiver
""""""""""""""""""""

Inside every ``cdc_fifo`` a side's domain reset sets the low state bit and clears the up flag, while the high state bit, the step flops and the pointers take the side's chip reset only (see `Crossing cells`_).
The state bit and the up flag feed those flops ungated, so each side of each instance has unguarded crossings of its own.
Two waiver rows cover them, one per side:

.. code-block:: text

   (.+)\.read_(state_low|up)    ->  \1\.(read|fetch|fetched)_[a-z_]+
   (.+)\.write_(state_low|up)   ->  \1\.write_[a-z_]+

The back-reference confines each waiver to flops directly inside the instance whose state bit or up flag is the source.
A hand-off from one FIFO into another, or from logic outside a FIFO into its pointers, is not waived.
Those hand-offs are guarded, because the FIFO gates ``write_accept``, ``fetch`` and ``take`` with its side's domain reset and every caller passes the in-step reset of that side.

That a late capture of the state bit or up flag is harmless rests on this argument:

* Whatever the high bit captures, the side ends in STOP or FLUSH. A step that fires early leads from STOP to FLUSH, which still waits for the far side to flush before CLEAR.
* The step flops, the full flag and the last-fetch flag are formed again in every cycle.
* The pointer that the far side reads changes in that cycle only through a take or an accept, which is refused while the side's reset is high, or through the clear on entry to CLEAR. A late capture can start that clear only from CLEAR, where the pointer is already zero.
* The fetch pointers and the fetched-entry flag of the read side can take a mixed step. They act only through a fetch and ``read_valid``, which the up flag holds low while the side is stopped, and they are cleared on entry to CLEAR before the side runs again.

Negative and before targets
"""""""""""""""""""""""""""

``make test-reset-crossings-negative`` runs the check on a small design (``tests/cases/reset_crossings_bad.sv``) with a board row and three waivers, and must see:

* a crossing from an asynchronous domain reset fail, and one from a second asynchronous domain reset fail although the destination is gated with that reset;
* the same hand-off from the second domain pass when its reset is made in step and gated;
* an in-step crossing pass with its reset flag as guard and through a ``case``, and the same without the guard and with the guard inverted fail;
* a source cleared through a local ``reset_sync`` of the in-step reset pass when the destination is gated with the in-step reset, and fail when it is gated with the local copy;
* a waived crossing pass, and a stale waiver fail;
* two instances of a FIFO-like side whose own hand-offs are waived by a back-reference row, while the hand-off from one instance into the other fails;
* a missing netlist, a waiver without a destination, an old ``domain`` row, a pattern that does not compile, a reference to a missing group, a board pattern that matches no flop and an unknown cell type fail.

It also plants a register bus master that loads a new access without looking at ``host_in_reset`` in a copy of the compute image, and the check must report the executor's ``state`` feeding ``master_request`` as unguarded.

``make check-reset-crossings-before`` builds the compute netlist of two earlier commits and the check must fail on both.
In 0976610 the soft host reset asserted asynchronously to ``clk_engine``, and the executor's ``state`` feeding ``master_request`` and ``host_request_valid`` must be unguarded.
In 6ceb604 only the host reset asserted in step, and the check must report unguarded groups of the engine reset (``engine_reset_sync`` into the executor's ``state`` and into ``register_read_data`` of link port 0), the memory reset (into a write pointer of an SDRAM read-data FIFO), both Ethernet resets (into pointers of the two host crossing FIFOs) and both link local causes (into the receive FIFO of link port 0 and the transmit FIFO of link port 1), and a waived state bit of an SDRAM FIFO.

Note the limits of the check:

* It sees structure only. It does not time the reset nets, and a guard holds only while the cause stays asserted until every source has cleared.
* The FIFO argument above is not shown by the check, and a zero-delay simulation cannot show a late capture. The behaviour of a chip-reset flop that goes metastable when it samples the state bit as it changes is not shown either.
* The FIFO rows recognise a FIFO by the names of its state and up flops, not by its module. A flop of that name directly inside another instance would be waived in the same way.
* Destinations without a reset are not judged. Most of them take data from a cause in scope, and their count is given in the log.
* Crossings of the board pin and PLL lock into flops that lack them are counted, not judged.
* Memory write ports, memory contents and primitive inputs are no destinations, and clocked primitive outputs other than the I/O flops are no sources.

Crossing cells
^^^^^^^^^^^^^^

``cdc_fifo`` keeps a flush state on each side, Gray coded as RUN, STOP, FLUSH and CLEAR.
Each side takes the other's state through three synchronizer flops and registers its next step from it, so a step takes effect one cycle after it is decided.
The other's Gray pointer passes two synchronizer flops and one register behind them.
A pointer change made with or before a state change has therefore settled in that register by the cycle the step takes effect.
A domain reset sets the low state bit and clears the up flag through their reset input, so a side stops in the cycle its reset is asserted.
The other side stops when it sees STOP, and both sides enter FLUSH once each has seen the other stopped.
Each clears its own pointer on entry to CLEAR, one cycle after it has seen the other side flushed with its own domain out of reset.
Both return to RUN once each sees the other in CLEAR or RUN.
A domain reset that arrives between a step's decision and the step can leave a side in FLUSH with its pointer already clear, which is harmless because the other side has flushed by then.
The write side pulses ``write_dropped`` when it enters FLUSH with entries that the reader had not taken, and those entries are never delivered.
Every state is held for at least eight cycles of its own clock, so a far side on a clock up to seven times slower never sees two state bits change at once.
The largest ratio in the design is 2.5 (``clk_memory`` against ``clk_engine``).

Every caller must pass on ``write_reset`` and ``read_reset`` a domain reset that asserts on an edge of that side's clock, such as the output of a ``reset_in_step``, because the FIFO also reads it as data.
The accept, the take and the fetch are gated by the side's domain reset as well as by its up flag.
From the first edge at which the reset is high, no pointer, full flag, last-fetch or fetched-entry flag and no output register of that side depends on the caller's logic, while the up flag clears only at an untimed point after that edge.
The chip resets (``write_chip_reset``, ``read_chip_reset``) assert at once and clear every flop of their side.

Only the low state bit and the up flag of a side are cleared by its domain reset, and the high state bit and the step flops sample them, so they can capture a late value.
That is harmless for these reasons:

* Whatever the high bit captures, the side ends in STOP or FLUSH. A step that fires early leads from STOP to FLUSH, which still waits for the far side to flush before CLEAR.
* The step flops, the full flag and the last-fetch flag are formed again in every cycle.
* The accept, the take and the fetch are held low by the domain reset itself, so the pointers and the fetched-entry flag change only through the clear on entry to CLEAR. A late capture can start that clear only from CLEAR, where the pointers are already zero.

The reset-crossing check therefore finds the hand-offs from the caller into the FIFO guarded, and the crossings that rest on this argument are those from a side's state bit and up flag into the other flops of the same FIFO.

Every flag that feeds a pointer, a wide enable or a port comes from a register, because the FIFO must close at 167 MHz on ``clk_memory`` and ``rgmii_rx_clock``.

* The write side keeps a copy of the synchronized Gray reader pointer, registered one cycle behind the synchronizer. The full flag is registered from a Gray compare of that copy with the write pointer and with the write pointer plus one, so no Gray-to-binary conversion or subtraction is needed and ``write_ready`` is one LUT from flops.
* The read side compares its Gray fetch pointer, and the fetch pointer plus one, with the synchronized write pointer one cycle ahead. The fetch of the last cycle selects the compare that holds, so ``read_ready`` is one LUT from the data enable.
* The flops that meet the domain-reset gate are combined in nets that synthesis keeps (``write_open``, ``read_open``, ``fetch_open``), which keeps ``write_valid`` and ``read_ready`` late in the enable logic. With ``synth_ecp5 -nowidelut`` on the out-of-context harness, ``write_valid`` is one LUT from the storage write enable and two from the write pointer enables, and ``read_ready`` one from the data enable and two from the read and fetch pointer enables.
* The entry is read from the LUT RAM straight into the output register, which is ``read_data``.
* ``write_up`` and ``read_up`` are the RUN decodes kept in flops of their own. The end of each dwell and every step of the flush state come from registers, so the state, up and pointer-clear logic is one LUT deep.

The register behind the write-side synchronizer adds one write cycle to the return of free space.
The register behind the read-side compare adds one read cycle, and reading the LUT RAM straight into ``read_data`` saves one, so the latencies on an idle FIFO are as follows.

.. list-table:: ``cdc_fifo`` latency
   :header-rows: 1

   * - From
     - To
     - Latency
   * - write accepted on a write edge, FIFO empty
     - ``read_valid`` high
     - 4 read edges
   * - entry taken on a read edge, FIFO full
     - ``write_ready`` high
     - 4 write edges

Either figure grows by one edge when the first far edge falls inside the synchronizer's setup window.
With 16 entries the round trip stays below the depth at every clock ratio in the design, so the FIFO streams at the slower side's rate.

The flags are safe for these reasons:

* The copy of a far pointer is an earlier value of that pointer, because a Gray pointer changes one bit per step and the synchronizer sees either the old or the new value. The full flag rises when the write pointer is 16 ahead of the copy, and the copy is never ahead of the reader, so the writer can never overwrite an entry that has not been taken. The copy only moves forward while both sides run, so the write pointer is never more than 16 ahead of it and the five-bit compare is exact.
* A fetch needs the write pointer seen in the previous cycle to differ from the fetch pointer, and that pointer is never ahead of the writer. The entry was therefore written at least three read edges before it is read.
* At a flush a pointer jumps to zero in more than one bit. A side clears its pointer in the cycle it enters CLEAR, and the far side leaves CLEAR for RUN only after that state has passed its three synchronizer flops and its step register. The pointer has settled in its register one cycle earlier, so neither flag is ever formed from a mixed value after a flush.

``cdc_handshake`` carries one request at a time with toggles that have no reset.
A request that is open while the destination is in reset, or in the four cycles after it, is answered with ``source_response_failed``, and the source also fails an open request as soon as it sees the destination down, so a stopped destination clock never hangs it.

``sync_pulse`` uses a toggle without reset, so a reset on either side never creates a pulse, and its input pulses must be at least three destination cycles apart.
Both of its resets are active high, and an input pulse must be one source cycle long.
Each input pulse gives one output pulse, one destination cycle long, within two source cycles and four destination cycles.
A pulse is lost while the source is in reset, and it can be lost while the destination is in reset or in the four destination cycles after that reset ends.

The testbenches in ``tb/common`` check these cells by simulation with random clock ratios and reset times, including the FIFO with both pointers at 5 and one side reset on an edge of its clock.
Simulation does not model a metastable first flop, so the dwell and flop-count rules above are argued here and not proven.
The FIFO testbench also checks the two latencies of the table above.

Synthesis and pack flow
^^^^^^^^^^^^^^^^^^^^^^^

The flow is a set of make targets on the file lists in ``syn/``.

* ``make synth VARIANT=compute`` (or ``service``) writes three netlists with ``synth_ecp5 -nowidelut``: the shell on its own (``build/flow/shell``), the engine of the variant and the chip top of the variant (``build/flow/<variant>``), each with its utilization report.
* ``make pack`` runs ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only`` on the chip top with the LPF, after the pin check.
* ``make pnr SEED=n`` places and routes the chip top with ``--placer static``, ``--router router2`` and the LPF, and ``make bitstream`` adds ``ecppack``. No allow-fail or allow-unconstrained option is used.
* ``make check-file-lists`` fails when an RTL file is missing from the lists or a listed file does not exist.

Primitives with parameters (EHXPLLL, CLKDIVF, DELAYF) are read through slang from the yosys black-box library, and the I/O cells (``BB``, I/O registers) from the yosys simulation library, which slang cannot parse.
slang flattens every module unless it reads with ``--keep-hierarchy``, so each synthesis read keeps them all and the flow then marks the modules to keep (``FLOW_KEEP``); ``synth_ecp5`` flattens the rest.
Three hierarchy rules matter for the netlist:

* ``shell_top`` keeps its hierarchy, so no engine constant reaches into it. The MDIO pad is therefore an explicit ``BB``, because an inferred tristate inside a kept module never reaches the pad.
* Each ``sdram_controller`` and each SDRAM byte lane keeps its hierarchy. In a flat shell yosys merged the chip-select registers of the two channels, which are equal, and nextpnr then could not pack the one flop into two I/O cells.
* The link ports, the host port, the clock unit and the register interconnect keep theirs. In a flat shell synthesis shared the register address decode of the clock unit and link port 1, and a ``clk_engine`` path then crossed the die three times (``runs/pnr_shell_1_1.md``). The shell is 13,905 LUT4 this way, against 13,405 flat.

Floorplan
^^^^^^^^^

The LFE5U-85F has its 208 DP16KD sites in four rows at Y 22, 46, 70 and 82, 52 sites to a row between X 4 and X 120.
The compute image uses 164 of them and the service image fewer, so every row is mostly full in either image.
Rows 70 and 82 lie only 12 tile rows apart, and the placer left to itself puts the whole matcher into that lower band.
There the banks' RAM ports and walker logic overloaded the routing, and router2 diverged on every compute run and on some service runs (``runs/pnr_ram_plan.md``).

Before placement, ``scripts/floorplan.py`` (run by nextpnr's pre-place hook) binds the block RAMs of the shell and of the matcher to sites given in ``constraints/ram_plan.csv``:

.. list-table:: Block-RAM plan
   :header-rows: 1

   * - Row
     - Compute image
     - Service image
   * - 22
     - link port 0 (sites 0 to 5), descriptor and free-slot RAMs (6 to 23), channel A (24, 25), link port 1 (46 to 51)
     - the same, with the smaller descriptor RAM
   * - 46
     - posted banks 6 and 7, unexpected banks 2 and 3 (sites 0 to 49), channel B (50, 51)
     - posted bank 3, unexpected bank 3, channel B
   * - 70
     - host port (sites 0 to 3), posted banks 3, 4 and 5, unexpected bank 1
     - host port, unexpected banks 1 and 2, posted bank 2
   * - 82
     - posted banks 0, 1 and 2, unexpected bank 0
     - posted banks 0 and 1, unexpected bank 0

Each shell group keeps the sites next to its pins.
The blocks of one matcher bank take every second site of their stretch, and the banks of a row are spread evenly along it, so that no two banks share one logic area and the sequencer's buses to the banks do not all meet in one place.
Every other engine RAM is left to the placer, which fills the free sites between the banks.
The script fails when a group has no block RAM, a stretch cannot hold its groups, a site is given twice, or a shell or matcher block is missing from the plan, and ``make test-ram-plan-negative`` shows it refusing an overfull row.

Shell and engine regions
""""""""""""""""""""""""

The shell is placed once and then locked, and the engine of either variant is placed around it.
When the shell is placed, each shell unit is held in a rectangle against its pins (``constraints/region_plan.csv``):

.. list-table:: Shell regions
   :header-rows: 1

   * - Region
     - Tiles (X, Y)
     - Cells
     - COMB cells of the frozen placement, used of available
   * - link port 0
     - 2 to 19, 2 to 57
     - ``shell.link0``, its boundary slice
     - 5,688 of 7,488
   * - link port 1
     - 107 to 124, 2 to 57
     - ``shell.link1``, its boundary slice
     - 5,686 of 7,488
   * - SDRAM channel A, pin stages
     - 20 to 106, 2 to 9
     - ``shell.memory_a.pins``
     - 11 of 5,568
   * - SDRAM channel A
     - 46 to 82, 2 to 21
     - the rest of ``shell.memory_a``, its boundary slice
     - 2,677 of 5,624
   * - SDRAM channel B
     - 107 to 124, 59 to 93
     - ``shell.memory_b``, its boundary slice
     - 2,672 of 4,752
   * - host port
     - 2 to 31, 59 to 93
     - ``shell.host``, its two boundary slices
     - 3,598 of 7,920

Channel A's pins span the whole top edge, and a single band along it let the placer spread the channel's scheduler over 70 columns, so one scheduler path of release 1.0 ran 31 tiles out and back.
The channel's core is therefore held in a compact rectangle at the middle of its pin span, over its two block RAMs in row 22, and only the pin stages keep the band.

.. figure:: ../pictures/floorplan_compute.png

   Floorplan of the compute image: the shell rectangles in shades of orange along the pins, the engine's tiles in blue, and the block-RAM rows with the sites of the RAM plan (shell blocks red, matcher blocks dark blue, free sites white).
   Drawn by ``scripts/floorplan_png.py`` from the two plans; the service image has the same drawing.

.. figure:: ../pictures/placement_service.png

   Placement of the service image, seed 2, in the release 1.3 run: link ports orange and yellow, host port green, SDRAM channels blue, the rest of the shell grey, the matcher red and the rest of the engine purple.
   Drawn by ``scripts/placement_png.py``; ``placement_compute.png`` beside it shows the compute image, seed 2.

The rest of the shell (the clock unit, the register interconnect and the shell top's own logic, 1,251 COMB cells) is free, because it talks to every unit and to the engine, and held in the host rectangle it drew nets across the whole die.
The engine is held only by the locked shell: it takes every site that the shell leaves, between and inside the shell rectangles.
The block-RAM rows run across the whole die, and the matcher banks of the RAM plan reach both edges, so the engine needs the RAM sites under the shell rectangles in any case.
We tried an engine rectangle (X 32 to 104 or X 20 to 106, Y 11 to 93, 54 to 63% of its COMB sites) with the shell at 41 to 73% in its rectangles, and router2 stalled at 9,000 to 17,000 overused wires after 8 to 14 iterations on every seed, where with a free engine the same iterations were at 500 to 6,700 and falling (``runs/pnr_frozen_shell.md``).

nextpnr places a carry chain, a distributed RAM and a LUT with the flop that it feeds through DI as one cluster, and a cluster split between two regions can never be placed (both nextpnr placers then legalised without end).
``scripts/floorplan.py`` therefore joins the cells of each cluster into one group and gives the group the region that most of its cells would have alone.
The packer adds feed-in and feed-out cells to some carry chains under names from a counter of its own, which differ between the images, so such a cell belongs to the shell when its chain does and is named by the nearest shell cell of its chain and its distance from it (``scripts/shell_cells.py``).
A LUT that feeds a shell flop through DI belongs to the shell for its region, but the frozen placement does not list it, because it may be engine logic or one of the packer's constant cells, which differ between the images. It is bound to the LUT site of its flop's slice half instead.

Frozen shell
""""""""""""

The shell netlist is the same in both images (``make check-shell-variant-free``), but a shell synthesized inside each chip netlist gets different generated cell names in the two images.
The flow therefore synthesizes each chip netlist with the shell as a kept module and then puts the one shell netlist in its place (``scripts/merge_shell.py``), so the 36,578 shell cells after packing have the same names in both images.

* ``make shell-placement`` places and routes one image with the shell free in its rectangles (``make pnr-free``, ``SHELL_PLACEMENT=free``) and writes the site of every shell cell into ``constraints/shell_placement.csv`` with ``scripts/freeze_shell.py``. The file is generated and says from which run.
  The committed file comes from the compute image, seed 2, on the netlist of a5cc824, whose route met every clock and every crossing bound (``runs/pnr_shell_1_4.md``). The compute image is the source because it has the larger matcher and the fuller block-RAM rows, so the service image, which routes with more room, closes against it.
  The placement is final. It and the shell netlist that it was written for are checked against these sums (``make check-shell-hashes``, in CI):

  .. list-table::
     :header-rows: 1

     * - File
       - SHA-256
     * - ``shell placement``
       - ``592c494cb43d847b138dc220362a933baf88c2a9cff349b62cfadc8dee00af33``
     * - ``shell netlist``
       - ``ddb58414e6a23907132577d7f776227ef1de5735553f12e4c38064752f7d5612``

  The shell netlist is ``build/flow/shell/shell_top.json`` from yosys 0.69 on this flow. Any change to the shell's RTL, its file list or its synthesis changes the second sum and needs a new placement.
* ``make pnr`` of either image binds every shell cell to its site with a locked strength before placement. It stops when a shell cell of the design is missing from the file, a listed cell is missing from the design, or a site is taken.
* ``make check-shell-placement SEED=n`` reads the two routed images and fails unless every shell cell sits on the same site in both (``scripts/compare_shell.py``). ``make test-compare-shell-negative`` shows it failing on a moved, a missing and an unplaced cell.

A shell cell is every cell named under ``shell.``, every cell that is not fabric logic (I/O cells, I/O registers, PLLs, clock dividers, edge-clock buffers and the global buffers) and the added cells of shell carry chains.
The routing is not frozen, so a shell path can differ between the images by its routing alone, and the release record gives every clock of every run.

nextpnr puts a flop into one slice half with the LUT that alone drives its DI pin, and otherwise moves the flop's data to M.
Across the shell boundary that choice depends on the engine (in the first frozen trial a shell flop needed the LUT site of its own slice half, which its shell neighbour held), and where one LUT feeds several shell flops the packer pairs it with a different flop in each image (25 flops of the link layers differed, and the compute image then could not route a DI arc).
Place and route therefore read ``nic_top_pnr.json``, in which ``scripts/boundary_flops.py`` gives these flops their data on M with SD 0, the packer's own form of an unpaired flop: the 586 shell and 462 engine flops fed across the boundary, and on each net of a flop listed in ``constraints/paired_flops.txt`` every flop except the one that sits beside the LUT in the shell placement.
``make paired-flops`` writes that list (``scripts/paired_flops.py``) by packing both images without it and naming the shell flops that are paired in one image only. With the flat shell of release 1.0 these were 24 of 14,206, with the kept units of release 1.1 none of 14,234, and at releases 1.2 and 1.3 66 of 14,248, all in link port 1.
Moving every flop on shared data to M (1,977 flops) made the nextpnr packer crash, so only the flops whose pairing really differs are moved, and ``scripts/floorplan.py`` stops with a message when a locked flop's LUT is not in its slice half.
Simulation and the netlist smoke test read ``nic_top.json``, because the yosys cell model takes a flop's data on DI only.
A flop fed by a constant cannot take M, because the packer stops on a constant M.
Each shell flop fed by a constant therefore gets a LUT of its own in ``nic_top_pnr.json`` and ``nic_top_free.json`` (named after the flop with ``$constant``, INIT all zeros or all ones), which the packer pairs with it in both images and the frozen placement lists with the shell (84 flops).
The packer's own constant cells, one for 0 and one for 1, are each paired with one flop chosen by netlist order, which differs between the images, and with these LUTs that flop is always an engine flop.
A constant cell and its flop form one cluster whose root is the constant cell, and nextpnr 0.11 moves a locked flop with a free root and can stop on an assertion (``slot == nullptr``) in the annealing refinement.
``scripts/floorplan.py`` therefore still binds a constant cell that the packer paired with a locked shell flop to the LUT site of that flop's slice half, and stops if the site is taken.
The two flops of release 1.0 also take their data from logic now (the command reset takes ``reset_memory``, which is already low when the flop's preset releases, and the lost-lock flag is written as a function of itself), with the same behaviour.
