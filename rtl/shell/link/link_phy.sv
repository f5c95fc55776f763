// Link physical layer of one port: gearing, training, framing and the crossings to the engine clock.
module link_phy
  import link_phy_pkg::*;
(
  input  logic                  clk_engine,
  input  logic                  reset_engine,
  input  logic                  chip_reset_engine,
  input  logic                  clk_link_edge,
  input  logic                  reset_request_link_rx,
  input  logic                  reset_request_link_local,
  output logic                  link_rx_in_reset,
  output logic                  link_local_in_reset,
  output logic                  link_rx_clock_present,

  output logic [LANES-1:0]      tx_lane,
  output logic                  tx_clock,
  input  logic [LANES-1:0]      rx_lane,
  input  logic                  rx_clock,

  output logic                  phy_rx_valid,
  output logic [63:0]           phy_rx_data,
  output logic                  phy_rx_first,
  output logic                  phy_rx_last,
  output logic                  phy_rx_good,
  input  logic                  phy_tx_valid,
  output logic                  phy_tx_ready,
  input  logic [63:0]           phy_tx_data,
  input  logic                  phy_tx_last,
  output logic                  phy_up,
  input  logic                  phy_retrain,

  input  logic                  force_retrain,      // pulse from the register block
  output logic [31:0]           status_retrains,
  output logic                  status_receiver_locked,
  output logic                  status_elastic_overflow,
  output logic [LANES-1:0][6:0] status_lane_tap,     // valid while locked
  output logic [LANES-1:0][4:0] status_lane_shift
);

  // CLOCKS
  logic clk_link_tx_edge;
  logic clk_link_local;
  logic clk_link_rx_edge;
  logic clk_link_rx;

  ECLKSYNCB transmit_edge_sync (
    .ECLKI (clk_link_edge),
    .STOP  (1'b0),
    .ECLKO (clk_link_tx_edge)
  );

  CLKDIVF #(.DIV("2.0")) transmit_divider (
    .CLKI    (clk_link_tx_edge),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_local)
  );

  ECLKSYNCB receive_edge_sync (
    .ECLKI (rx_clock),
    .STOP  (1'b0),
    .ECLKO (clk_link_rx_edge)
  );

  CLKDIVF #(.DIV("2.0")) receive_divider (
    .CLKI    (clk_link_rx_edge),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_rx)
  );

  // RESETS
  logic retrain_reset;        // clk_engine
  logic engine_request_rx;
  logic engine_request_local;
  logic engine_request_any;
  logic rx_request;           // clk_engine
  logic local_request;        // clk_engine
  logic elastic_request;      // clk_engine, rises with either request above
  logic reset_link_rx;
  logic reset_link_local;
  logic reset_elastic_write;
  logic reset_elastic_read;
  logic chip_reset_local;
  logic chip_reset_rx;

  // Every link reset starts from one request flop on clk_engine (see the
  // retrain control), so that each in-step synchronizer samples a single flop
  // rather than a gate of requests from two clocks. A soft request sets its
  // flops at once and is released on clk_engine.
  reset_sync request_rx_sync (
    .clk       (clk_engine),
    .reset_in  (reset_request_link_rx),
    .reset_out (engine_request_rx)
  );

  reset_sync request_local_sync (
    .clk       (clk_engine),
    .reset_in  (reset_request_link_local),
    .reset_out (engine_request_local)
  );

  assign engine_request_any = engine_request_rx || engine_request_local;

  // The receive clock can be absent, so the receive domain keeps an
  // asynchronous assertion.
  reset_sync rx_reset_sync (
    .clk       (clk_link_rx),
    .reset_in  (rx_request),
    .reset_out (reset_link_rx)
  );

  // The local clock runs whenever the PLL is locked, so its resets assert on
  // a clock edge and the run-on logic of the domain can read them as gates.
  reset_in_step local_reset_sync (
    .clk           (clk_link_local),
    .chip_reset_in (chip_reset_engine),
    .request_in    (local_request),
    .reset_out     (reset_link_local)
  );

  // The elastic buffer is cleared by a reset of either side, so its two
  // pointers always restart together. The request flops of both sides rise
  // together, so the read side is in reset by the time the cleared write
  // pointer has crossed.
  reset_sync elastic_write_reset_sync (
    .clk       (clk_link_rx),
    .reset_in  (rx_request || local_request),
    .reset_out (reset_elastic_write)
  );

  reset_in_step elastic_read_reset_sync (
    .clk           (clk_link_local),
    .chip_reset_in (chip_reset_engine),
    .request_in    (elastic_request),
    .reset_out     (reset_elastic_read)
  );

  reset_sync chip_reset_local_sync (
    .clk       (clk_link_local),
    .reset_in  (chip_reset_engine),
    .reset_out (chip_reset_local)
  );

  reset_sync chip_reset_rx_sync (
    .clk       (clk_link_rx),
    .reset_in  (chip_reset_engine),
    .reset_out (chip_reset_rx)
  );

  // TRANSMIT GEARING
  logic [15:0] tx_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : transmit_lane
    ODDRX2F serializer (
      .SCLK (clk_link_local),
      .ECLK (clk_link_tx_edge),
      .RST  (1'b0),
      .D0   (tx_word[4*lane]),
      .D1   (tx_word[4*lane+1]),
      .D2   (tx_word[4*lane+2]),
      .D3   (tx_word[4*lane+3]),
      .Q    (tx_lane[lane])
    );
  end

  ODDRX2F clock_serializer (
    .SCLK (clk_link_local),
    .ECLK (clk_link_tx_edge),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (tx_clock)
  );

  // RECEIVE GEARING
  logic                  delay_load_n;
  logic [LANES-1:0]      delay_move;
  logic                  delay_direction;
  logic [LANES-1:0][3:0] lane_nibble;

  for (genvar lane = 0; lane < LANES; lane++) begin : receive_lane
    logic delayed;

    // The tap count is kept in the fabric, so CFLAG is not needed.
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (rx_lane[lane]),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F deserializer (
      .D       (delayed),
      .SCLK    (clk_link_rx),
      .ECLK    (clk_link_rx_edge),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (lane_nibble[lane][0]),
      .Q1      (lane_nibble[lane][1]),
      .Q2      (lane_nibble[lane][2]),
      .Q3      (lane_nibble[lane][3])
    );
  end

  // RECEIVE
  logic                  receiver_locked;
  logic                  peer_locked;
  logic                  peer_retrain;
  logic                  elastic_write_valid;
  logic [17:0]           elastic_write_data;
  logic                  elastic_overflow;
  logic [LANES-1:0][6:0] lane_tap;
  logic [LANES-1:0][4:0] lane_shift;

  link_phy_receive receive (
    .clk_link_rx     (clk_link_rx),
    .reset_link_rx   (reset_link_rx),
    .lane_nibble     (lane_nibble),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .locked          (receiver_locked),
    .peer_locked     (peer_locked),
    .peer_retrain    (peer_retrain),
    .lane_tap        (lane_tap),
    .lane_shift      (lane_shift),
    .elastic_valid   (elastic_write_valid),
    .elastic_data    (elastic_write_data)
  );

  logic        elastic_read_valid;
  logic [17:0] elastic_read_data;

  link_phy_elastic #(.WIDTH(18), .DEPTH_LOG2(4)) elastic (
    .write_clk      (clk_link_rx),
    .write_reset    (reset_elastic_write),
    .write_valid    (elastic_write_valid),
    .write_data     (elastic_write_data),
    .write_overflow (elastic_overflow),
    .read_clk       (clk_link_local),
    .read_reset     (reset_elastic_read),
    .read_valid     (elastic_read_valid),
    .read_data      (elastic_read_data)
  );

  logic        deframe_valid;
  logic        deframe_ready;
  logic [66:0] deframe_data;

  // A receive-side reset clears the buffer but not the deframer, so the
  // deframer ignores the buffer while its read side is in reset.
  link_phy_deframe deframe (
    .clk_link_local   (clk_link_local),
    .reset_link_local (reset_link_local),
    .word_valid       (elastic_read_valid && !reset_elastic_read),
    .word_data        (elastic_read_data),
    .frame_valid      (deframe_valid),
    .frame_ready      (deframe_ready),
    .frame_data       (deframe_data)
  );

  logic        receive_fifo_valid;
  logic [66:0] receive_fifo_data;
  logic        receive_fifo_up;

  // Frames cut by a unit reset are closed on the engine side below, so the
  // write-side drop and up flags are not used.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(67), .DEPTH_LOG2(4)) receive_fifo (
    .write_clk        (clk_link_local),
    .write_reset      (reset_link_local),
    .write_chip_reset (chip_reset_local),
    .write_valid      (deframe_valid),
    .write_ready      (deframe_ready),
    .write_data       (deframe_data),
    .write_dropped    (),
    .write_up         (),
    .read_clk         (clk_engine),
    .read_reset       (reset_engine),
    .read_chip_reset  (chip_reset_engine),
    .read_valid       (receive_fifo_valid),
    .read_ready       (1'b1),
    .read_data        (receive_fifo_data),
    .read_up          (receive_fifo_up)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TRANSMIT
  logic        transmit_fifo_valid;
  logic        transmit_fifo_ready;
  logic [64:0] transmit_fifo_data;
  logic        transmit_fifo_up;
  logic        local_receiver_locked;
  logic        local_peer_locked;
  logic        link_running;
  logic        lost_lock;

  // The link layer replays whatever a unit reset drops, so the drop flag is not used.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(65), .DEPTH_LOG2(4)) transmit_fifo (
    .write_clk        (clk_engine),
    .write_reset      (reset_engine),
    .write_chip_reset (chip_reset_engine),
    .write_valid      (phy_tx_valid),
    .write_ready      (phy_tx_ready),
    .write_data       ({phy_tx_last, phy_tx_data}),
    .write_dropped    (),
    .write_up         (),
    .read_clk         (clk_link_local),
    .read_reset       (reset_link_local),
    .read_chip_reset  (chip_reset_local),
    .read_valid       (transmit_fifo_valid),
    .read_ready       (transmit_fifo_ready),
    .read_data        (transmit_fifo_data),
    .read_up          (transmit_fifo_up)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_level #(.WIDTH(2)) receiver_status_local_sync (
    .clk       (clk_link_local),
    .reset     (reset_link_local),
    .level_in  ({receiver_locked, peer_locked}),
    .level_out ({local_receiver_locked, local_peer_locked})
  );

  link_phy_transmit transmit (
    .clk_link_local   (clk_link_local),
    .reset_link_local (reset_link_local),
    .frame_valid      (transmit_fifo_valid),
    .frame_ready      (transmit_fifo_ready),
    .frame_data       (transmit_fifo_data),
    .frame_up         (transmit_fifo_up),
    .receiver_locked  (local_receiver_locked),
    .peer_locked      (local_peer_locked),
    .link_running     (link_running),
    .lost_lock        (lost_lock),
    .tx_word          (tx_word)
  );

  // RECEIVED CLOCK MONITOR
  // The divider runs through link_rx resets, so a stopped clock and a domain
  // in reset look different on the engine side.
  logic [2:0] rx_clock_divider;
  logic       rx_clock_toggle;
  logic       rx_clock_toggle_previous;
  logic [5:0] rx_clock_quiet;
  logic       rx_clock_absent;
  logic       rx_clock_absent_previous;

  always_ff @(posedge clk_link_rx or posedge chip_reset_rx) begin
    if (chip_reset_rx) rx_clock_divider <= '0;
    else               rx_clock_divider <= rx_clock_divider + 3'd1;
  end

  sync_level #(.WIDTH(1)) rx_clock_sync (
    .clk       (clk_engine),
    .reset     (chip_reset_engine),
    .level_in  (rx_clock_divider[2]),
    .level_out (rx_clock_toggle)
  );

  // 50 engine cycles is 1 us.
  assign rx_clock_absent       = rx_clock_quiet >= 6'd50;
  assign link_rx_clock_present = !rx_clock_absent;

  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine) begin
      rx_clock_toggle_previous <= 1'b0;
      rx_clock_quiet           <= 6'd50;
      rx_clock_absent_previous <= 1'b1;
    end else begin
      rx_clock_toggle_previous <= rx_clock_toggle;
      rx_clock_absent_previous <= rx_clock_absent;
      if (rx_clock_toggle != rx_clock_toggle_previous) rx_clock_quiet <= '0;
      else if (!rx_clock_absent)                       rx_clock_quiet <= rx_clock_quiet + 6'd1;
    end
  end

  // RETRAIN CONTROL
  logic       engine_peer_retrain;
  logic       engine_lost_lock;
  logic       engine_link_running;
  logic       engine_receiver_locked;
  logic       engine_elastic_overflow;
  logic       retrain_trigger;
  logic       retrain_active;
  logic [3:0] retrain_timer;

  // link_running is a decode of the transmit state, so it is registered
  // before it crosses to keep a decoding glitch out of the first stage.
  logic link_running_local;

  always_ff @(posedge clk_link_local or posedge reset_link_local) begin
    if (reset_link_local) link_running_local <= 1'b0;
    else                  link_running_local <= link_running;
  end

  sync_level #(.WIDTH(5)) status_engine_sync (
    .clk       (clk_engine),
    .reset     (chip_reset_engine),
    .level_in  ({peer_retrain, lost_lock, link_running_local, receiver_locked, elastic_overflow}),
    .level_out ({engine_peer_retrain, engine_lost_lock, engine_link_running, engine_receiver_locked,
                 engine_elastic_overflow})
  );

  sync_level #(.WIDTH(2)) reset_engine_sync (
    .clk       (clk_engine),
    .reset     (chip_reset_engine),
    .level_in  ({reset_link_rx, reset_link_local}),
    .level_out ({link_rx_in_reset, link_local_in_reset})
  );

  // The retrain control runs on through an engine reset, so the link layer's
  // request is refused while reset_engine is high.
  assign retrain_trigger = (phy_retrain && !reset_engine) || force_retrain || engine_peer_retrain || engine_lost_lock
                           || (rx_clock_absent && !rx_clock_absent_previous);
  assign retrain_active  = retrain_trigger || retrain_timer != '0;

  // Both link domains are reset for at least 16 engine cycles on every trigger.
  // The receive domain also stays in reset while its clock is absent, but the
  // local domain does not, so the peer keeps getting training words.
  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine) begin
      retrain_timer   <= '0;
      retrain_reset   <= 1'b0;
      status_retrains <= '0;
    end else begin
      if (retrain_trigger)            retrain_timer <= 4'd15;
      else if (retrain_timer != '0)   retrain_timer <= retrain_timer - 4'd1;
      retrain_reset <= retrain_active;
      if (retrain_trigger && !retrain_reset) status_retrains <= status_retrains + 32'd1;
    end
  end

  // RESET REQUESTS
  // A soft request sets these at once, and the retrain control drives them
  // between requests.
  always_ff @(posedge clk_engine or posedge engine_request_rx) begin
    if (engine_request_rx) rx_request <= 1'b1;
    else                   rx_request <= retrain_active || rx_clock_absent;
  end

  always_ff @(posedge clk_engine or posedge engine_request_local) begin
    if (engine_request_local) local_request <= 1'b1;
    else                      local_request <= retrain_active;
  end

  always_ff @(posedge clk_engine or posedge engine_request_any) begin
    if (engine_request_any) elastic_request <= 1'b1;
    else                    elastic_request <= retrain_active || rx_clock_absent;
  end

  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine) phy_up <= 1'b0;
    else                   phy_up <= engine_link_running && !link_rx_in_reset && !link_local_in_reset;
  end

  assign status_receiver_locked  = engine_receiver_locked;
  assign status_elastic_overflow = engine_elastic_overflow;

  // Taps and shifts are written before the receiver reports lock and then
  // stay still, so a two-flop crossing is enough while locked is seen.
  sync_level #(.WIDTH(LANES * 12)) lane_setting_sync (
    .clk       (clk_engine),
    .reset     (chip_reset_engine),
    .level_in  ({lane_tap, lane_shift}),
    .level_out ({status_lane_tap, status_lane_shift})
  );

  // RECEIVED FRAMES
  // A crossing FIFO reset can cut a frame that the link layer has begun, so
  // the frame is closed with one bad word to keep every frame ending in last.
  logic frame_open;

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      phy_rx_valid <= 1'b0;
      phy_rx_data  <= '0;
      phy_rx_first <= 1'b0;
      phy_rx_last  <= 1'b0;
      phy_rx_good  <= 1'b0;
      frame_open   <= 1'b0;
    end else begin
      phy_rx_valid <= 1'b0;
      if (receive_fifo_valid) begin
        phy_rx_valid <= 1'b1;
        {phy_rx_first, phy_rx_last, phy_rx_good, phy_rx_data} <= receive_fifo_data;
        frame_open <= !receive_fifo_data[65];
      end else if (!receive_fifo_up && frame_open) begin
        phy_rx_valid <= 1'b1;
        phy_rx_data  <= '0;
        phy_rx_first <= 1'b0;
        phy_rx_last  <= 1'b1;
        phy_rx_good  <= 1'b0;
        frame_open   <= 1'b0;
      end
    end
  end

endmodule
