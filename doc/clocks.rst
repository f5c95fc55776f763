Clock and reset plan
====================

The chip runs from one 25 MHz board oscillator and from the clocks that arrive with the data of the two peers and the Ethernet PHY.
Three PLLs on one 750 MHz VCO plan make every internal clock.
The lower-left PLL sits on the reference pin and makes the engine clock, the memory clock and the two SDRAM capture clocks.
The upper-left and upper-right PLLs each make the 150 MHz edge clock of one link port, from which a CLKDIVF divides that port's 75 MHz local clock.
Each received link clock is divided the same way.
The PLL settings and their phases are derived in the Clocks and PLLs part of the specification's shell section, and the LPF constrains every clock listed below.

Clocks
------

The table names each clock by its net in the chip netlist, as the LPF and the nextpnr reports do.
The buffer column is taken from the pack log of the compute image (``nextpnr-ecp5 --pack-only``), which promotes ten clocks to global buffers (DCCA) and the four link edge clocks to bank edge clocks.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Source
     - Frequency
     - Buffer
     - Runs
   * - ``clk_reference``
     - pin W2 (LLC_GPLL0T_IN), board oscillator
     - 25 MHz
     - global
     - the three PLL inputs, the soft-reset hold and the request copies of the clock unit
   * - ``clk_engine``
     - lower-left PLL, CLKOP
     - 50 MHz
     - global
     - every engine unit, both link layers, the host protocol, the register bus, the shell-engine boundary, the global registers, the link retrain control and the received-clock monitors
   * - ``shell.clk_memory``
     - lower-left PLL, CLKOS
     - 125 MHz
     - global
     - both SDRAM controllers and the Ethernet transmit MAC, and through ODDRX1F cells the ``sdram_a_clock``, ``sdram_b_clock`` and ``rgmii_tx_clock`` pins
   * - ``shell.clk_capture[0]``, ``shell.clk_capture[1]``
     - lower-left PLL, CLKOS2 and CLKOS3
     - 125 MHz, 1.33 ns after ``clk_memory``
     - global
     - the DQ and DQM I/O registers of SDRAM channel A and B
   * - ``shell.clk_link_edge[p]``
     - upper-left PLL (port 0), upper-right PLL (port 1), CLKOP
     - 150 MHz
     - ECLKSYNCB to ECLK0 of bank 7 (port 0) or bank 2 (port 1)
     - the five ODDRX2F cells of the port (four lanes and ``link<p>_tx_clock``)
   * - ``shell.link<p>.phy.clk_link_local``
     - CLKDIVF, transmit edge clock divided by 2
     - 75 MHz
     - global
     - the ``link_local`` domain of the port
   * - ``link<p>_rx_clock``
     - pin N6 (port 0) or N21 (port 1), forwarded by the peer
     - 150 MHz
     - ECLKSYNCB to ECLK1 of bank 7 or bank 2
     - the four IDDRX2F cells of the port
   * - ``shell.link<p>.phy.clk_link_rx``
     - CLKDIVF, receive edge clock divided by 2
     - 75 MHz
     - global
     - the ``link_rx`` domain of the port
   * - ``rgmii_rx_clock``
     - pin H2 (PCLKT6_0), from the PHY
     - 125 MHz
     - global
     - the Ethernet receive MAC (``clk_ethernet_rx`` inside ``host_port``)

``make check-pin-table`` fails when a clock of the LPF is missing from this table or has another frequency here.

The image uses three of the four PLLs, all four CLKDIVF, four of the ten ECLKSYNCB and ten of the 56 DCCA.
The lower-right PLL stays free, and a new divided clock would need a CLKDIVF that the device does not have.
MDC is not a clock net. It is a 2.08 MHz output toggled by logic on ``clk_engine``.

Related and asynchronous clocks
-------------------------------

Clocks are related when nextpnr times the paths between them, and every other pair is asynchronous and crosses only through a cell.

- ``clk_memory`` and the two capture clocks come from one PLL with a defined phase. The SDRAM write data passes from the falling edge of ``clk_memory`` to the capture clock, and read data from the capture clock back to ``clk_memory``, as timed paths.
- Each edge clock and the clock divided from it form a gearing pair. The transfer inside IDDRX2F and ODDRX2F is not timed by nextpnr, and its margin is argued in the physical layer part of the specification's link section.
- ``clk_engine`` shares the lower-left PLL with ``clk_memory``, but we treat the pair as asynchronous, so the engine and memory sides meet only in crossing FIFOs and bridges.
- The upper PLLs take the reference through the fabric, because their dedicated input pairs (C2/C1 and C25/C26) carry transmit lane 0 of the link ports. The link edge clocks therefore have an unknown phase against the lower-left PLL and are asynchronous to it.
- The received link clocks drift with the peer's oscillator, and ``rgmii_rx_clock`` with the PHY's, so both are asynchronous to every internal clock.
- ``clk_reference`` is asynchronous to every PLL output.

Crossings
---------

Every crossing is one of the cells named in the Clock crossings part of the specification's shell section, which also lists each crossing and states the rule that bounds it.
``scripts/check_crossings.py`` reads the routed delay of each clock pair from the nextpnr report and compares it with ``constraints/crossings.csv``, where each bound is one period of the faster clock of the pair.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Crossings
     - Bound
   * - ``clk_engine``
     - ``clk_memory``, ``rgmii_rx_clock`` and back
     - crossing FIFOs of the SDRAM controllers and the host port, register bridges, status synchronizers
     - 8.00 ns
   * - ``clk_engine``
     - link local and receive clocks and back
     - crossing FIFOs of each physical layer, status synchronizers, the link reset request flops
     - 13.33 ns
   * - ``clk_engine``
     - ``clk_reference`` and back
     - soft-reset bridge, Ethernet receive reset report
     - 20.00 ns
   * - ``clk_reference``
     - every other clock
     - request copies into reset synchronizers
     - 8.00 ns (125 MHz clocks), 13.33 ns (link clocks), 20.00 ns (``clk_engine``)
   * - link receive clock
     - link local clock of the same port, and back
     - elastic buffer, training synchronizers
     - 13.33 ns
   * - falling ``clk_memory``
     - capture clock
     - SDRAM write data, DQM and DQ release
     - 5.03 ns
   * - capture clock
     - ``clk_memory``
     - SDRAM read data
     - 6.37 ns
   * - reset requests and input pins
     - every clock
     - set inputs of the request copies, the board-reset synchronizers, the MDIO input synchronizer
     - one period of the destination clock
   * - every clock
     - output pins
     - LEDs, MDC and PHY reset on ``clk_engine``, SDRAM and RGMII pins on ``clk_memory``
     - one period of the source clock

Hold
----

nextpnr analyses hold after routing, on paths within one clock and on paths between clocks that it finds related (two clock nets traced back through combinational cells to one driver).
It prints a count line (``N Hold/min time violations``) and one error per path only when it finds a violation, so a clean run shows no hold line at all.
``scripts/check_timing.py`` therefore fails a run on any hold line, and also when the post-route report is missing or cut short.
After the last ``Routing complete.`` it requires, in this order, the critical path of every clock with its logic and routing total, an Fmax line for each of those clocks, the 20 bins of the slack histogram and ``Program finished normally.``
``make test-timing-check`` runs it on a trimmed routed log, which passes, and on copies with a hold violation, a cut in the Fmax lines, a cut in the histogram and no route, which fail.

Every clock of the image comes from a PLL, a CLKDIVF or a pin through its own buffer, so nextpnr relates no pair of them, and the release runs print no clock-to-clock line.
Hold is therefore analysed by nextpnr within each clock only.

Within one clock
~~~~~~~~~~~~~~~~

The figures below are the speed grade 7 entries of the Trellis timing database on this machine (``database/ECP5/timing/speed_7``, ``cells.json`` and ``interconnect.json``).
Clock-to-output takes the fast column and hold the slow one, as nextpnr does in its hold analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Entry
   * - least clock-to-output of a slice flop
     - 0.378 ns
     - ``SLOGICB``, CLK to Q1
   * - largest hold time of a slice input
     - 0.269 ns
     - ``SLOGICB``, M1 (DI0 and DI1 0.268 ns, CE 0.133 ns)
   * - largest hold time of a block RAM input
     - 0.357 ns
     - ``DP16KD``, WEB to CLKB
   * - largest hold time of a distributed RAM write input
     - 0.320 ns
     - ``SDPRAME``, WAD1 to WCK
   * - largest hold time of an output or tristate register
     - 0.066 ns
     - ``IOLOGIC`` in ``OREG`` and ``TSREG`` mode, CE
   * - least clock-to-output of a block RAM
     - 0.781 ns
     - ``DP16KD`` with the output register, CLKB to DOB0
   * - least routing delay
     - 0 ns
     - several span wires of ``interconnect.json`` have no delay

A slice flop driving any of these inputs over a route of no delay keeps a hold margin of 0.109 ns to a slice flop, 0.021 ns to a block RAM, 0.058 ns to a distributed RAM and 0.312 ns to an I/O register.
A block RAM output starts 0.781 ns after its clock, which is above every hold time in the table.
These margins leave no room for clock skew.
The Trellis database has no delay for the global or edge clock networks, and nextpnr, which adds each clock pin's routed delay to the analysis, shows no clock-skew term in any critical path of the release runs.
The argument is therefore complete in nextpnr's model only. On the device it also needs the skew between two sinks of one global clock to stay below 21 ps on block RAM write-enable paths, a figure we have no source for.

Between clocks
~~~~~~~~~~~~~~

- Every asynchronous pair crosses only through a synchronizer, a Gray-pointer FIFO or a bridge. A hold miss at the first flop is a metastable capture like any other, and the crossing table bounds only the maximum delay.
- The SDRAM I/O transfers run between ``clk_memory`` and a capture clock 1.33 ns later from the same PLL, and nextpnr reports them as maximum delays only. Write data leaves on the falling edge of ``clk_memory`` at 4.00 ns, so the capture edge before it (at 1.33 ns) is 2.67 ns earlier. Read data leaves the capture register at 1.33 ns, 1.33 ns after the ``clk_memory`` edge before it. Both margins exceed every hold time above by more than 1 ns before the path delay is added, and they rest on the PLL phase and not on a routed figure.
- The transfer from an edge clock to its divided clock inside the gearing cells is not timed by nextpnr (see Related and asynchronous clocks).
- Hold at the pins belongs to the I/O budgets of the specification.

Demonstration
~~~~~~~~~~~~~

``make hold-demo`` routes ``tests/cases/hold_demo.sv`` alone with ``tests/cases/hold_demo.lpf``.
Two flop pairs cross between a global clock and ``clock_chain[12]``, which is the same clock passed through twelve LUT4 cells in the fabric, so nextpnr sees a related pair with a clock-to-clock delay of 2.50 ns.
The target fails unless nextpnr prints its hold-violation line and ``scripts/check_timing.py`` fails on it, and CI runs it.
Note that nextpnr flags the path from ``clock_chain[12]`` to the global clock, with a clock-to-clock term of -2.50 ns, and passes the path the other way.
By the usual hold arithmetic the second path is the one at risk, because its capture clock arrives after twelve LUT delays and their routing (2.11 to 2.50 ns of cell delay alone), while its data takes under 1.1 ns.
We take the demonstration as proof that the check reads nextpnr's hold report, not as evidence for nextpnr's hold arithmetic between related clocks, which the image does not use.

Resets
------

Every clock domain has a reset of its own, released on two edges of the domain's clock.
A chip reset (the board pin or a loss of lock) asserts every domain reset at once.
A soft reset or a retrain asserts a domain reset on an edge of the domain's own clock wherever that clock runs while the PLLs are locked, which covers the engine, host, memory and Ethernet transmit domains, the local domain of each link port and the read side of its elastic buffer.
The Ethernet receive domain asserts on an edge of the PHY receive clock, and because that clock can be absent, its soft request is held until the host port reports the domain in reset.
The receive domain of each link port and the write side of its elastic buffer are the exception and assert asynchronously, because their clock comes from the peer and can stop, and no logic on that clock runs on through their reset.

Logic that runs on through a domain reset and takes work or data from the domain (board-reset logic, the far side of a crossing FIFO, the register interconnect) reads the domain's in-step reset flop itself and refuses the domain's work while it is high.
It therefore sees the reset in the cycle in which the domain's flops clear, and never loads a value that is partly cleared.
A local copy of a domain reset only clears flops of its unit, and no such logic reads it.
The domains, their register bits and what each one clears are listed in the Resets section of the specification.
What a reset of one domain alone does to the others and to transfers in flight is given in its Reset behaviour section.

Sources
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Source
     - Domains
     - Notes
   * - board reset pin (``reset_button_n``, active low)
     - every domain, the PLLs, the reference-clock logic and the global registers
     - the only reset of the PLLs and of the global registers, so ``SCRATCH`` survives every other reset
   * - loss of lock of any PLL
     - every domain
     - the chip reset request
   * - ``SOFT_RESET`` bit of a domain
     - that domain
     - held for 64 reference cycles (2.56 us), and the ``ethernet_rx`` bit also until the host port reports that domain in reset
   * - retrain trigger of a link port (lost lock, loss of the received clock, peer retrain, ``LINK_CONTROL``, a link-layer request)
     - ``link_rx[p]`` and ``link_local[p]``
     - at least 16 ``clk_engine`` cycles, from the retrain control of the physical layer
   * - absent received clock of a link port
     - ``link_rx[p]``
     - held while the clock monitor sees no clock

Request path
~~~~~~~~~~~~

The clock unit forms the chip reset request from the board pin and the three lock outputs, and every domain or chip reset synchronizer takes its request from a copy of its own on ``clk_reference``.
A domain reset that asserts on an edge comes from a ``reset_in_step``.
The chip request of its clock sets both of its flops at once, and the domain's request enters through the first of them, so a soft reset asserts and releases on edges of the domain clock.
In the clock unit the host synchronizer has a chip copy of its own, the engine synchronizer shares the ``clk_engine`` chip copy with ``engine_chip_sync``, and the Ethernet transmit synchronizer shares the ``clk_memory`` chip copy with ``memory_chip_sync``.
The copies, the outputs of the clock unit and the local synchronizers of the SDRAM controllers are described in the Reset controller part of the specification's shell section.
The release of each copy is bounded by the ``clk_reference`` rows of the crossing table.
The reset requests of a link port (``rx_request``, ``local_request`` and ``elastic_request``) are registers on ``clk_engine`` inside the physical layer, set at once by a soft request through ``request_rx_sync`` and ``request_local_sync`` and otherwise following the retrain control, and ``chip_reset_engine`` feeds the chip-reset synchronizers of the link ports and of the Ethernet receive side, so those releases are bounded by the ``clk_engine`` rows.

The clock unit's own synchronizers and those of the other units are listed below.
A synchronizer that asserts on an edge asserts at once for a chip reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synchronizer
     - Request
     - Clock
     - Asserts
     - Clears
   * - ``clock_reset``
     - ``reference_reset_sync``
     - board reset pin
     - ``clk_reference``
     - at once
     - soft-reset hold counters and the reference side of the soft-reset bridge
   * - ``clock_reset``
     - ``global_reset_sync``
     - board reset pin
     - ``clk_engine``
     - at once
     - global registers, lock synchronizers, the engine side of the soft-reset bridge
   * - ``clock_reset``
     - ``engine_reset_sync``, ``host_reset_sync``
     - ``engine`` and ``host`` copies
     - ``clk_engine``
     - on an edge
     - the roots ``reset_engine`` and ``reset_host``
   * - ``clock_reset``
     - ``ethernet_tx_reset_sync``
     - ``ethernet_tx`` copy
     - ``clk_memory``
     - on an edge
     - the root ``reset_ethernet_tx``
   * - ``clock_reset``
     - ``engine_chip_sync``, ``memory_chip_sync``
     - chip copies
     - ``clk_engine``, ``clk_memory``
     - at once
     - the roots ``chip_reset_engine`` and ``chip_reset_memory``
   * - ``engine_top``
     - ``reset_stages``
     - ``reset_engine``
     - ``clk_engine``
     - with ``reset_engine``
     - every engine unit
   * - ``sdram_controller``, each channel
     - ``memory_reset``
     - ``memory`` copy of the channel
     - ``clk_memory``
     - on an edge
     - the memory side of the channel
   * - ``link_phy``, each port
     - ``request_rx_sync``, ``request_local_sync``
     - ``link_rx[p]`` and ``link_local[p]`` copies
     - ``clk_engine``
     - at once
     - the link reset request flops
   * - ``link_phy``, each port
     - ``rx_reset_sync``
     - ``rx_request``
     - ``clk_link_rx``
     - at once
     - the ``link_rx`` domain
   * - ``link_phy``, each port
     - ``local_reset_sync``
     - ``local_request``
     - ``clk_link_local``
     - on an edge
     - the ``link_local`` domain
   * - ``link_phy``, each port
     - ``elastic_write_reset_sync``
     - ``rx_request`` or ``local_request``
     - ``clk_link_rx``
     - at once
     - the write pointer of the elastic buffer
   * - ``link_phy``, each port
     - ``elastic_read_reset_sync``
     - ``elastic_request``
     - ``clk_link_local``
     - on an edge
     - the read pointer of the elastic buffer, so both pointers restart together
   * - ``link_phy``, each port
     - ``chip_reset_rx_sync``, ``chip_reset_local_sync``
     - ``chip_reset_engine``
     - ``clk_link_rx``, ``clk_link_local``
     - at once
     - the received-clock divider and the chip-reset inputs of the crossing FIFOs
   * - ``host_port``
     - ``u_rx_reset``
     - ``ethernet_rx`` copy
     - ``clk_ethernet_rx``
     - on an edge
     - the write side of the receive crossing FIFO, which reads it as its gate, and the receive MAC through ``reset_mac_rx``, one flop later
   * - ``host_port``
     - ``u_rx_chip_reset``
     - chip ``ethernet_rx`` copy
     - ``clk_ethernet_rx``
     - at once
     - the receive-clock divider and the chip-reset input of the receive crossing FIFO

Power-up and lock
~~~~~~~~~~~~~~~~~

The domains leave reset together, and no order between them is needed.
Every crossing FIFO and bridge holds ``ready`` low until both of its sides are out of reset, and every port keeps ``ready`` low while the logic behind it is in reset.
After configuration, or after the board reset pin is released, the sequence is as follows:

#. The PLLs leave reset with the pin. The chip reset request stays asserted until all three report lock, and ``led[0]`` lights once they do.
#. Every request copy releases on the second reference edge after lock, within 80 ns.
#. Each root synchronizer releases on the second edge of its own clock after its copy, and a local synchronizer behind a root two edges later again.
#. The SDRAM controllers wait 25,000 ``clk_memory`` cycles (200 us), precharge, refresh and load the mode register before the first request reaches the device. Requests are taken and queued in that time.
#. Each link port trains with its peer (about 42 us a pass) and then synchronizes its link layer. The engine sees ``link_up`` and a ``PEER_EPOCH`` event.
#. The host port answers ``UNSYNCED`` until the host sends ``SYNC``.

A loss of lock later repeats the sequence from the second step without resetting the PLLs or the global registers.
A soft reset of one domain holds that domain's copies for 64 reference cycles and then releases its synchronizers in the same way, while every other domain keeps running.
A soft Ethernet receive reset is held longer when the PHY receive clock is stopped, until the clock returns and the port reports the domain in reset, and ``RESET_STATUS`` shows the domain in reset from the write until then.
