Link ports
~~~~~~~~~~

Each link port is a physical layer on the link clocks and a link layer on ``clk_engine``.
The physical layer moves 16-bit words over four LVDS lanes (2.5 V banks) per direction at 300 Mb/s, trains and deskews the lanes, delimits frames and checks their CRC.
The link layer numbers the frames, keeps the replay buffer, returns acknowledgements and credits, and turns frames into the message streams of the shell-engine boundary.

The two layers meet at a pair of crossing FIFOs, and the engine side of that meeting point is fixed below.

.. list-table:: Physical layer to link layer (``clk_engine``)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``phy_rx_valid``
     - 1
     - PHY to link layer
     - one frame word, no back-pressure
   * - ``phy_rx_data``
     - 64
     - PHY to link layer
     - link header, message header, payload words in frame order
   * - ``phy_rx_first``
     - 1
     - PHY to link layer
     - the link header word
   * - ``phy_rx_last``
     - 1
     - PHY to link layer
     - last word of the frame
   * - ``phy_rx_good``
     - 1
     - PHY to link layer
     - with ``last``: CRC good and length legal
   * - ``phy_tx_valid``, ``phy_tx_ready``
     - 1
     - link layer to PHY
     - one frame word
   * - ``phy_tx_data``
     - 64
     - link layer to PHY
     - link header first
   * - ``phy_tx_last``
     - 1
     - link layer to PHY
     - last word, the PHY then appends the CRC
   * - ``phy_up``
     - 1
     - PHY to link layer
     - both directions trained and both link domains out of reset
   * - ``phy_retrain``
     - 1
     - link layer to PHY
     - pulse, asks the physical layer to retrain

The physical layer finds the end of a received frame from the link header alone: after the start word it reads the header, and a DATA frame then has ``first`` + ``ceil(payload_length / 8)`` more words before the CRC.
A header with an unknown type or a ``payload_length`` over 256 ends the frame at once with ``phy_rx_good`` low, and the receiver hunts for the next start word.

.. include:: link_phy.rst

.. include:: link_layer.rst
