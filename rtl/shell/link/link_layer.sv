// Link layer of one port: go-back-N replay, acknowledgements, credits and the SYNC handshake.
module link_layer
  import nic_pkg::*;
(
  input  logic        clk_engine,
  input  logic        reset_engine,

  input  logic        phy_rx_valid,
  input  logic [63:0] phy_rx_data,
  input  logic        phy_rx_first,
  input  logic        phy_rx_last,
  input  logic        phy_rx_good,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  output logic [63:0] phy_tx_data,
  output logic        phy_tx_last,
  input  logic        phy_up,
  output logic        phy_retrain,

  output logic        link_rx_valid,
  input  logic        link_rx_ready,
  output logic [63:0] link_rx_data,
  output logic        link_rx_first,
  output logic        link_rx_last,
  output logic        link_rx_error,
  input  logic [3:0]  link_rx_free,
  input  logic        link_tx_valid,
  output logic        link_tx_ready,
  input  logic [63:0] link_tx_data,
  input  logic        link_tx_first,
  // Frames are cut from the header's length, so the last flag is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        link_tx_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        link_tx_abort,
  output logic        link_tx_done_valid,
  output logic        link_tx_done_status,
  output logic        link_up,
  output logic        link_event_valid,
  output logic [7:0]  link_event_code,

  output logic [31:0] status_frames_sent,
  output logic [31:0] status_frames_received,
  output logic [31:0] status_frames_replayed,
  output logic [31:0] status_naks_sent,
  output logic [31:0] status_naks_received,
  output logic [31:0] status_crc_errors,
  output logic [31:0] status_sequence_errors,
  output logic [31:0] status_timeouts,
  output logic [3:0]  status_epoch,
  output logic [3:0]  status_peer_epoch,
  output logic [15:0] status_credits_available
);

  // TIMERS, IN ENGINE CYCLES
  localparam int ACK_DELAY       = 32;
  localparam int SYNC_PERIOD     = 1000;
  localparam int REPEAT_PERIOD   = 500;
  localparam int REPLAY_TIMEOUT  = 1000;
  localparam int QUIET_TIME      = 2000;
  localparam int RETRAIN_TIMEOUT = 10000;

  // SIZES
  // A frame is opened only with room for the largest body (33 words) and one
  // word to spare, so a full ring never looks empty.
  localparam logic [8:0]  REPLAY_OPEN_LIMIT  = 9'd478;
  // The receive ring also keeps a word for the cut-message beat.
  localparam logic [8:0]  STAGING_OPEN_LIMIT = 9'd477;
  localparam logic [11:0] WINDOW             = 12'd64;
  localparam logic [11:0] HALF_SEQUENCE      = 12'd2048;
  localparam logic [8:0]  BUFFER_UNITS       = 9'(RECEIVE_BUFFER_UNITS);
  localparam int          ABORT_BIT          = 6;  // link header bit, reserved in nic_pkg

  function automatic logic [5:0] body_words(input logic first, input logic [8:0] payload);
    return 6'(first) + 6'((payload + 9'd7) >> 3);
  endfunction

  function automatic logic [2:0] frame_cost(input logic first, input logic [8:0] payload);
    logic [9:0] bytes;
    bytes = {1'b0, payload} + (first ? 10'd8 : 10'd0);
    return (bytes == 10'd0) ? 3'd1 : 3'((bytes + 10'd63) >> 6);
  endfunction

  // STATE
  logic        quiet;               // after an engine reset, nothing is sent or taken in
  logic        fresh;               // epoch 0, until the peer answers our SYNC
  logic        syncing;
  logic        flushing;            // peer's new epoch, unacknowledged sends are being failed
  logic [3:0]  peer_epoch;
  logic        peer_heard;          // a good frame has arrived since the engine reset
  logic [11:0] peer_acknowledge;

  logic [11:0] oldest_sequence;
  logic [11:0] acknowledged_sequence;
  logic [11:0] send_sequence;
  logic [11:0] high_sequence;       // one past the highest sequence sent
  logic [11:0] written_sequence;
  logic [8:0]  tail_address;        // first word of the oldest frame
  logic [8:0]  write_address;
  logic [8:0]  send_address;
  logic [15:0] units_sent;
  logic [15:0] credit_limit;
  logic        go_back;

  logic [11:0] expected_sequence;
  logic [15:0] received_units;
  logic [7:0]  occupied;
  logic        rx_in_message;
  logic        ack_pending;
  logic        nak_pending;
  logic        nak_sent;
  logic        sync_ack_pending;

  logic [5:0]  ack_age;
  logic [9:0]  sync_timer;
  logic [8:0]  idle_age;
  logic [9:0]  replay_age;
  logic [10:0] quiet_age;
  logic [13:0] retrain_age;

  logic [15:0] credit_offer;
  logic [15:0] credit_available;

  assign credit_offer     = received_units + 16'(BUFFER_UNITS) - 16'(occupied);
  assign credit_available = credit_limit - units_sent;

  // FRAME TABLES
  // Written when a frame closes and read without a clock, so they map to
  // distributed RAM.
  logic [9:0]  retire_table [64];   // last, end address
  logic [11:0] send_table [64];     // first, last, abort, payload length

  // WRITER
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_FRAME,
    WRITE_NEXT
  } write_state_t;

  write_state_t write_state;
  logic [12:0]  message_remaining;  // bytes of the message after the open frame
  logic [5:0]   frame_words_left;
  logic [8:0]   frame_payload;
  logic         frame_first;

  logic         write_opening;
  logic [12:0]  opening_bytes;
  logic [8:0]   opening_payload;
  logic [5:0]   opening_words;
  logic [5:0]   words_after;
  logic [12:0]  remaining_after;
  logic         close_first;
  logic [8:0]   close_payload;
  logic         write_closes;
  logic         frame_room;
  logic         write_beat;
  logic         write_store;

  always_comb begin
    write_opening   = write_state != WRITE_FRAME;
    opening_bytes   = (write_state == WRITE_IDLE) ? link_tx_data[60:48] : message_remaining;
    opening_payload = (opening_bytes > 13'd256) ? 9'd256 : opening_bytes[8:0];
    opening_words   = 6'((opening_payload + 9'd7) >> 3);
    case (write_state)
      WRITE_IDLE: words_after = opening_words;
      WRITE_NEXT: words_after = opening_words - 6'd1;
      default:    words_after = frame_words_left - 6'd1;
    endcase
    remaining_after = write_opening ? opening_bytes - 13'(opening_payload) : message_remaining;
    close_first     = (write_state == WRITE_IDLE) || (write_state == WRITE_FRAME && frame_first);
    close_payload   = write_opening ? opening_payload : frame_payload;
    write_closes    = words_after == 6'd0;
    frame_room      = (written_sequence - oldest_sequence) < WINDOW
                      && (write_address - tail_address) <= REPLAY_OPEN_LIMIT;

    case (write_state)
      WRITE_IDLE: link_tx_ready = frame_room && !quiet && !fresh && !flushing;
      WRITE_NEXT: link_tx_ready = frame_room;
      default:    link_tx_ready = 1'b1;
    endcase
  end

  // A beat outside a message is dropped, so the writer finds the next header.
  assign write_beat  = link_tx_valid && link_tx_ready;
  assign write_store = write_beat && (write_state != WRITE_IDLE || link_tx_first);

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      write_state       <= WRITE_IDLE;
      message_remaining <= '0;
      frame_words_left  <= '0;
      frame_payload     <= '0;
      frame_first       <= 1'b0;
      write_address     <= '0;
    end else if (write_store) begin
      write_address    <= write_address + 9'd1;
      frame_words_left <= words_after;
      if (write_opening) begin
        frame_payload     <= opening_payload;
        frame_first       <= write_state == WRITE_IDLE;
        message_remaining <= remaining_after;
      end
      if (!write_closes)              write_state <= WRITE_FRAME;
      else if (remaining_after != '0) write_state <= WRITE_NEXT;
      else                            write_state <= WRITE_IDLE;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (write_store && write_closes) begin
      retire_table[written_sequence[5:0]] <= {remaining_after == '0, write_address + 9'd1};
      send_table[written_sequence[5:0]]   <= {close_first, remaining_after == '0,
                                              link_tx_abort && remaining_after == '0, close_payload};
    end
  end

  // REPLAY BUFFER
  logic        replay_read;
  logic [8:0]  replay_read_address;
  logic [63:0] replay_read_data;

  link_layer_ram #(.WIDTH(64), .ADDRESS_BITS(9)) replay_buffer (
    .clk           (clk_engine),
    .write_enable  (write_store),
    .write_address (write_address),
    .write_data    (link_tx_data),
    .read_enable   (replay_read),
    .read_address  (replay_read_address),
    .read_data     (replay_read_data)
  );

  // RETIRE
  logic        retire_due;
  logic        retire_hold;
  logic        retire_step;
  logic        retire_acknowledged;
  logic        retire_last;
  logic [8:0]  retire_end;

  // A flush first retires what the peer acknowledged, then fails the rest
  // and drags the acknowledged sequence along. The frame whose body is being
  // read keeps its buffer words until the read ends, so the writer cannot
  // overwrite them.
  assign {retire_last, retire_end} = retire_table[oldest_sequence[5:0]];
  assign retire_acknowledged = oldest_sequence != acknowledged_sequence;
  assign retire_due          = retire_acknowledged || (flushing && oldest_sequence != written_sequence);
  assign retire_step         = retire_due && !retire_hold;

  // RECEIVE FRAME
  link_header_t incoming;
  link_header_t rx_header;
  logic         rx_open;
  logic         rx_store;
  logic [5:0]   rx_words;
  logic [5:0]   rx_words_expected;
  logic [8:0]   staging_write;
  logic [8:0]   staging_commit;
  logic [8:0]   staging_read;

  logic         rx_word;
  logic [5:0]   incoming_words;
  logic         incoming_store;
  logic         body_word;
  logic         body_store;
  logic         frame_end;
  // Reserved header bits are ignored on receipt.
  /* verilator lint_off UNUSEDSIGNAL */
  link_header_t end_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         end_store;
  logic         end_good;
  logic [2:0]   rx_cost;
  logic [2:0]   arriving_cost;
  logic         rx_room;
  logic [11:0]  end_distance;
  logic         end_data;
  logic         new_epoch;
  logic         peer_fresh;
  logic         accept;
  logic         missed;
  logic         ahead;
  logic         behind;
  logic [11:0]  acknowledge_offset;
  logic         acknowledge_valid;
  logic         terminate;
  logic         header_beat;
  logic         abort_beat;
  logic         staging_write_enable;
  logic [8:0]   staging_write_address;
  logic [66:0]  staging_write_data;

  always_comb begin
    rx_word        = phy_rx_valid && phy_up;
    incoming       = link_header_t'(phy_rx_data);
    incoming_words = (incoming.frame_type == FRAME_DATA)
                     ? body_words(incoming.first, incoming.payload_length) : 6'd0;
    incoming_store = incoming.frame_type == FRAME_DATA
                     && incoming.sequence_number == expected_sequence
                     && incoming.epoch != 4'd0 && !fresh && !quiet
                     && (staging_commit - staging_read) <= STAGING_OPEN_LIMIT;

    body_word  = rx_word && !phy_rx_first && rx_open;
    body_store = body_word && rx_store && rx_words < rx_words_expected;
    frame_end  = rx_word && phy_rx_last && (phy_rx_first || rx_open);
    end_header = phy_rx_first ? incoming : rx_header;
    end_store  = phy_rx_first ? 1'b0 : rx_store;
    end_good   = phy_rx_good
                 && (phy_rx_first ? incoming_words == 6'd0 : rx_words + 6'd1 == rx_words_expected);
    arriving_cost = (rx_word && phy_rx_first) ? frame_cost(incoming.first, incoming.payload_length) : rx_cost;

    end_data     = end_header.frame_type == FRAME_DATA && !fresh;
    end_distance = end_header.sequence_number - expected_sequence;
    new_epoch    = frame_end && end_good && !quiet && end_header.epoch == 4'd0 && peer_epoch != 4'd0;
    peer_fresh   = frame_end && end_good && !quiet && end_header.epoch == 4'd0 && !peer_heard;
    accept       = frame_end && end_good && !quiet && end_data && end_store
                   && end_header.sequence_number == expected_sequence && rx_room;
    missed       = frame_end && end_good && !quiet && end_data && end_distance == '0 && !accept;
    ahead        = frame_end && end_good && !quiet && end_data && end_distance != '0
                   && end_distance < HALF_SEQUENCE;
    behind       = frame_end && end_good && !quiet && end_data && end_distance >= HALF_SEQUENCE;

    acknowledge_offset = end_header.acknowledge - oldest_sequence;
    acknowledge_valid  = acknowledge_offset <= high_sequence - oldest_sequence
                         && acknowledge_offset >= acknowledged_sequence - oldest_sequence;

    // The cut-message beat goes in on the last word of a control frame,
    // when no body word is written.
    terminate             = new_epoch && rx_in_message;
    staging_write_enable  = body_store || terminate;
    staging_write_address = terminate ? staging_commit : staging_write;

    // An aborted payload beat is delivered as all ones, because a cut
    // message's closing beat is zero and can fall on the same beat count.
    header_beat        = rx_header.first && rx_words == 6'd0;
    abort_beat         = rx_header.last && phy_rx_last && rx_header[ABORT_BIT];
    staging_write_data = terminate ? {1'b0, 1'b1, 1'b1, 64'd0}
                                   : {header_beat, rx_header.last && phy_rx_last, abort_beat,
                                      (abort_beat && !header_beat) ? 64'hFFFF_FFFF_FFFF_FFFF : phy_rx_data};
  end

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      rx_header         <= '0;
      rx_open           <= 1'b0;
      rx_store          <= 1'b0;
      rx_words          <= '0;
      rx_words_expected <= '0;
      rx_cost           <= '0;
    end else if (!phy_up) begin
      rx_open <= 1'b0;
    end else if (rx_word) begin
      if (phy_rx_first) begin
        rx_header         <= incoming;
        rx_open           <= !phy_rx_last;
        rx_store          <= incoming_store;
        rx_words          <= '0;
        rx_words_expected <= incoming_words;
        rx_cost           <= arriving_cost;
      end else if (rx_open) begin
        rx_words <= rx_words + 6'd1;
        if (phy_rx_last) rx_open <= 1'b0;
      end
    end
  end

  // The room check is registered from the occupancy of the cycle before. The
  // occupancy only falls between frames, and a DATA frame ends at least two
  // cycles after the one before it, so the check can only err low.
  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) rx_room <= 1'b0;
    else              rx_room <= {1'b0, occupied} + 9'(arriving_cost) <= BUFFER_UNITS;
  end

  // STAGING BUFFER
  // Frame words wait here until the CRC result comes with the last word.
  logic        staging_read_enable;
  logic        staging_pending;
  logic [66:0] staging_read_data;
  logic [1:0]  delivery_count;
  logic [66:0] delivery_head;

  link_layer_ram #(.WIDTH(67), .ADDRESS_BITS(9)) staging_buffer (
    .clk           (clk_engine),
    .write_enable  (staging_write_enable),
    .write_address (staging_write_address),
    .write_data    (staging_write_data),
    .read_enable   (staging_read_enable),
    .read_address  (staging_read),
    .read_data     (staging_read_data)
  );

  assign staging_read_enable = staging_read != staging_commit
                               && 2'(delivery_count) + 2'(staging_pending) < 2'd2;

  link_layer_queue #(.WIDTH(67)) delivery_queue (
    .clk       (clk_engine),
    .reset     (reset_engine),
    .clear     (1'b0),
    .push      (staging_pending),
    .push_data (staging_read_data),
    .pop       (link_rx_ready),
    .valid     (link_rx_valid),
    .head      (delivery_head),
    .count     (delivery_count)
  );

  assign {link_rx_first, link_rx_last, link_rx_error, link_rx_data} = delivery_head;

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      staging_write   <= '0;
      staging_commit  <= '0;
      staging_read    <= '0;
      staging_pending <= 1'b0;
    end else begin
      staging_pending <= staging_read_enable;
      if (staging_read_enable) staging_read <= staging_read + 9'd1;

      if (terminate) begin
        staging_commit <= staging_commit + 9'd1;
        staging_write  <= staging_commit + 9'd1;
      end else if (accept) begin
        staging_commit <= staging_write + 9'd1;
        staging_write  <= staging_write + 9'd1;
      end else if (frame_end || !phy_up || (rx_word && phy_rx_first)) begin
        staging_write <= staging_commit;
      end else if (body_store) begin
        staging_write <= staging_write + 9'd1;
      end
    end
  end

  // TRANSMITTER
  typedef enum logic {
    SEND_IDLE,
    SEND_BODY
  } send_state_t;

  send_state_t  send_state;
  logic [8:0]   body_address;
  logic [5:0]   body_sequence;           // frame whose body is being read
  logic [5:0]   body_left;
  logic         read_pending;
  logic         read_last;
  logic [1:0]   transmit_count;
  logic [64:0]  transmit_head;

  logic         sending;
  logic         header_slot;
  logic         data_ready;
  logic         data_unsettled;
  logic         sync_due;
  logic         ack_due;
  logic         repeat_due;
  logic         send_sync_ack;
  logic         send_sync;
  logic         send_nak;
  logic         send_data;
  logic         send_ack;
  logic         header_push;
  link_header_t header;

  // NEXT DATA FRAME
  // The table entry at send_sequence, its credit check and the sequence
  // compares are registered a cycle before the choice. They are used only if
  // neither the send position nor the table changed in that cycle. The credit
  // limit can only grow within an epoch, so a stale credit check errs low.
  logic [11:0]  table_entry;
  logic [2:0]   table_cost;
  logic         send_moved;
  logic         entry_current;
  logic         entry_first;
  logic         entry_last;
  logic         entry_abort;
  logic [8:0]   entry_payload;
  logic [5:0]   entry_words;
  logic [2:0]   entry_cost;
  logic         entry_written;
  logic         entry_new;               // never sent, so it needs credit
  logic         entry_credit;
  logic         entry_behind;            // already acknowledged, so it is skipped

  assign table_entry = send_table[send_sequence[5:0]];
  assign table_cost  = frame_cost(table_entry[11], table_entry[8:0]);

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      entry_current <= 1'b0;
      entry_first   <= 1'b0;
      entry_last    <= 1'b0;
      entry_abort   <= 1'b0;
      entry_payload <= '0;
      entry_words   <= '0;
      entry_cost    <= '0;
      entry_written <= 1'b0;
      entry_new     <= 1'b0;
      entry_credit  <= 1'b0;
      entry_behind  <= 1'b0;
    end else begin
      // Any good frame can move the acknowledged sequence.
      entry_current <= !send_moved && !(write_store && write_closes) && !(frame_end && end_good);
      {entry_first, entry_last, entry_abort, entry_payload} <= table_entry;
      entry_words   <= body_words(table_entry[11], table_entry[8:0]);
      entry_cost    <= table_cost;
      entry_written <= send_sequence != written_sequence;
      entry_new     <= send_sequence == high_sequence;
      entry_credit  <= !credit_available[15] && credit_available >= 16'(table_cost);
      entry_behind  <= acknowledged_sequence - send_sequence - 12'd1 < WINDOW;
    end
  end

  // CHOICE
  always_comb begin
    sending     = phy_up && !quiet && send_state == SEND_IDLE;
    header_slot = sending && !go_back && !read_pending && transmit_count != 2'd2;

    // DATA waits for epoch 1 from the peer's current life. A peer life that
    // ends before this side hears epoch 1 has then taken no DATA that a
    // replay to its next life could deliver again.
    data_ready = entry_current && entry_written && !entry_behind && !syncing && !flushing && !fresh
                 && peer_epoch != 4'd0 && (!entry_new || entry_credit);
    sync_due   = syncing && sync_timer == '0;
    ack_due    = !syncing && ack_pending && ack_age >= 6'(ACK_DELAY);
    repeat_due = !syncing && idle_age >= 9'(REPEAT_PERIOD - 1);

    // A due ACK waits out the cycle in which the copies are not trusted, so
    // that the written frame carries the acknowledgement instead.
    data_unsettled = !entry_current && send_sequence != written_sequence;

    send_sync_ack = header_slot && sync_ack_pending;
    send_sync     = header_slot && !sync_ack_pending && sync_due;
    send_nak      = header_slot && !sync_ack_pending && !sync_due && nak_pending;
    send_data     = header_slot && !sync_ack_pending && !sync_due && !nak_pending && data_ready;
    send_ack      = header_slot && !sync_ack_pending && !sync_due && !nak_pending && !data_ready
                    && ((ack_due && !data_unsettled) || repeat_due);
    header_push   = send_sync_ack || send_sync || send_nak || send_data || send_ack;

    header                 = '0;
    header.acknowledge     = expected_sequence;
    header.credit_limit    = credit_offer;
    header.epoch           = {3'b000, !fresh};
    header.frame_type      = send_sync_ack ? FRAME_SYNC_ACK
                           : send_sync     ? FRAME_SYNC
                           : send_nak      ? FRAME_NAK
                           : send_data     ? FRAME_DATA
                           :                 FRAME_ACK;
    if (send_data) begin
      header.first           = entry_first;
      header.last            = entry_last;
      header[ABORT_BIT]      = entry_abort;
      header.sequence_number = send_sequence;
      header.payload_length  = entry_payload;
    end

    replay_read         = send_state == SEND_BODY && phy_up
                          && 2'(transmit_count) + 2'(read_pending) < 2'd2;
    replay_read_address = body_address;
  end

  link_layer_queue #(.WIDTH(65)) transmit_queue (
    .clk       (clk_engine),
    .reset     (reset_engine),
    .clear     (!phy_up),
    .push      (phy_up && (read_pending || header_push)),
    .push_data (read_pending ? {read_last, replay_read_data} : {!send_data, 64'(header)}),
    .pop       (phy_tx_ready),
    .valid     (phy_tx_valid),
    .head      (transmit_head),
    .count     (transmit_count)
  );

  assign {phy_tx_last, phy_tx_data} = transmit_head;

  // The window holds 64 frames, so six bits tell the oldest frame apart.
  assign retire_hold = send_state == SEND_BODY && oldest_sequence[5:0] == body_sequence;

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      send_state    <= SEND_IDLE;
      body_address  <= '0;
      body_sequence <= '0;
      body_left     <= '0;
      read_pending  <= 1'b0;
      read_last     <= 1'b0;
    end else if (!phy_up) begin
      send_state   <= SEND_IDLE;
      read_pending <= 1'b0;
    end else begin
      read_pending <= replay_read;
      read_last    <= body_left == 6'd1;
      if (send_data) begin
        send_state    <= SEND_BODY;
        body_address  <= send_address;
        body_sequence <= send_sequence[5:0];
        body_left     <= entry_words;
      end else if (replay_read) begin
        body_address <= body_address + 9'd1;
        body_left    <= body_left - 6'd1;
        if (body_left == 6'd1) send_state <= SEND_IDLE;
      end
    end
  end

  // SEQUENCE AND CREDIT STATE
  // A frame retired while it is the next to send is skipped, so the send
  // position never falls behind the oldest frame. No frame behind the
  // acknowledged sequence is chosen, so a skip never meets a send.
  logic send_reload;
  logic send_dragged;
  logic fresh_load;
  logic flush_done;

  always_comb begin
    send_reload  = sending && go_back;
    send_dragged = retire_step && oldest_sequence == send_sequence;
    fresh_load   = fresh && frame_end && end_good && !quiet;
    flush_done   = flushing && !retire_due && write_state == WRITE_IDLE;
    send_moved   = send_reload || send_data || send_dragged || fresh_load || flush_done;
  end

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      oldest_sequence       <= '0;
      acknowledged_sequence <= '0;
      send_sequence         <= '0;
      high_sequence         <= '0;
      written_sequence      <= '0;
      tail_address          <= '0;
      send_address          <= '0;
      units_sent            <= '0;
      credit_limit          <= '0;
      go_back               <= 1'b0;
      flushing              <= 1'b0;
      peer_acknowledge      <= '0;
      link_tx_done_valid    <= 1'b0;
      link_tx_done_status   <= 1'b0;
    end else begin
      link_tx_done_valid  <= retire_step && retire_last;
      link_tx_done_status <= !retire_acknowledged;

      // Retire
      if (retire_step) begin
        oldest_sequence <= oldest_sequence + 12'd1;
        tail_address    <= retire_end;
        if (!retire_acknowledged) acknowledged_sequence <= acknowledged_sequence + 12'd1;
      end

      if (write_store && write_closes) written_sequence <= written_sequence + 12'd1;

      // Send
      if (send_reload) begin
        send_sequence <= retire_step ? oldest_sequence + 12'd1 : oldest_sequence;
        send_address  <= retire_step ? retire_end : tail_address;
        go_back       <= 1'b0;
      end else if (send_data) begin
        send_sequence <= send_sequence + 12'd1;
        send_address  <= send_address + 9'(entry_words);
        if (entry_new) begin
          high_sequence <= high_sequence + 12'd1;
          units_sent    <= units_sent + 16'(entry_cost);
        end
      end else if (send_dragged) begin
        send_sequence <= oldest_sequence + 12'd1;
        send_address  <= retire_end;
      end

      // Received header
      if (frame_end && end_good && !quiet) begin
        credit_limit <= end_header.credit_limit;
        if (flushing || new_epoch) peer_acknowledge <= end_header.acknowledge;
        if (!fresh && !flushing && !new_epoch) begin
          if (acknowledge_valid) acknowledged_sequence <= end_header.acknowledge;
          if (end_header.frame_type == FRAME_SYNC
              || (end_header.frame_type == FRAME_NAK && acknowledge_valid)) go_back <= 1'b1;
        end
      end

      if (replay_age == 10'(REPLAY_TIMEOUT - 1)) go_back <= 1'b1;
      if (!phy_up) go_back <= 1'b1;

      if (new_epoch) begin
        flushing   <= 1'b1;
        units_sent <= '0;
      end

      // A fresh link layer has nothing stored and takes the peer's numbering.
      if (fresh_load) begin
        oldest_sequence       <= end_header.acknowledge;
        acknowledged_sequence <= end_header.acknowledge;
        send_sequence         <= end_header.acknowledge;
        high_sequence         <= end_header.acknowledge;
        written_sequence      <= end_header.acknowledge;
        send_address          <= write_address;
      end

      if (flush_done) begin
        flushing              <= 1'b0;
        oldest_sequence       <= peer_acknowledge;
        acknowledged_sequence <= peer_acknowledge;
        send_sequence         <= peer_acknowledge;
        high_sequence         <= peer_acknowledge;
        written_sequence      <= peer_acknowledge;
        send_address          <= write_address;
      end
    end
  end

  // RECEIVE STATE
  // An ACK follows the handshake at once, so that the peer hears epoch 1
  // before it can take another epoch-0 life of this side for this one.
  logic [8:0] occupied_sum;
  logic       leaving_fresh;

  assign leaving_fresh = fresh && syncing && frame_end && end_good && !quiet
                         && end_header.frame_type == FRAME_SYNC_ACK;

  assign occupied_sum = {1'b0, occupied} + (accept ? 9'(rx_cost) : 9'd0);

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      expected_sequence <= '0;
      received_units    <= '0;
      occupied          <= '0;
      rx_in_message     <= 1'b0;
      ack_pending       <= 1'b0;
      nak_pending       <= 1'b0;
      nak_sent          <= 1'b0;
      sync_ack_pending  <= 1'b0;
      peer_epoch        <= '0;
      peer_heard        <= 1'b0;
    end else begin
      occupied <= (occupied_sum < 9'(link_rx_free)) ? 8'd0 : 8'(occupied_sum - 9'(link_rx_free));

      if (header_push)                            ack_pending <= 1'b0;
      if (accept || behind || link_rx_free != '0 || leaving_fresh) ack_pending <= 1'b1;

      if (send_nak)         nak_pending      <= 1'b0;
      if (send_sync_ack)    sync_ack_pending <= 1'b0;

      if (accept) begin
        expected_sequence <= expected_sequence + 12'd1;
        received_units    <= received_units + 16'(rx_cost);
        nak_sent          <= 1'b0;
        if (end_header.last)       rx_in_message <= 1'b0;
        else if (end_header.first) rx_in_message <= 1'b1;
      end

      if ((ahead || missed || (frame_end && !end_good)) && !fresh && !quiet && !nak_sent) begin
        nak_pending <= 1'b1;
        nak_sent    <= 1'b1;
      end

      if (frame_end && end_good && !quiet) begin
        peer_epoch <= end_header.epoch;
        peer_heard <= 1'b1;
        if (end_header.frame_type == FRAME_SYNC) sync_ack_pending <= 1'b1;
      end

      if (new_epoch) begin
        received_units <= '0;
        rx_in_message  <= 1'b0;
        nak_pending    <= 1'b0;
        nak_sent       <= 1'b0;
      end

      if (!phy_up) begin
        nak_pending      <= 1'b0;
        nak_sent         <= 1'b0;
        sync_ack_pending <= 1'b0;
      end
    end
  end

  // HANDSHAKE AND TIMERS
  logic link_up_next;

  assign link_up_next = phy_up && !syncing;

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      quiet       <= 1'b1;
      fresh       <= 1'b1;
      syncing     <= 1'b1;
      ack_age     <= '0;
      sync_timer  <= '0;
      idle_age    <= '0;
      replay_age  <= '0;
      quiet_age   <= '0;
      retrain_age <= '0;
      phy_retrain <= 1'b0;
    end else begin
      phy_retrain <= 1'b0;

      if (quiet_age == 11'(QUIET_TIME - 1)) quiet <= 1'b0;
      else                                  quiet_age <= quiet_age + 11'd1;

      if (frame_end && end_good && !quiet && end_header.frame_type == FRAME_SYNC_ACK && syncing) begin
        syncing <= 1'b0;
        fresh   <= 1'b0;
      end
      if (!phy_up) syncing <= 1'b1;

      if (!ack_pending || header_push)          ack_age <= '0;
      else if (ack_age != 6'(ACK_DELAY))        ack_age <= ack_age + 6'd1;

      if (header_push || !phy_up)               idle_age <= '0;
      else if (idle_age != 9'(REPEAT_PERIOD - 1)) idle_age <= idle_age + 9'd1;

      if (send_sync)              sync_timer <= 10'(SYNC_PERIOD - 1);
      else if (!phy_up)           sync_timer <= '0;
      else if (sync_timer != '0)  sync_timer <= sync_timer - 10'd1;

      // Acknowledgement progress restarts the replay timer.
      if (retire_step || oldest_sequence == high_sequence || fresh || flushing || !phy_up
          || go_back || replay_age == 10'(REPLAY_TIMEOUT - 1))
        replay_age <= '0;
      else
        replay_age <= replay_age + 10'd1;

      if (!syncing || !phy_up || quiet) begin
        retrain_age <= '0;
      end else if (retrain_age == 14'(RETRAIN_TIMEOUT - 1)) begin
        retrain_age <= '0;
        phy_retrain <= 1'b1;
      end else begin
        retrain_age <= retrain_age + 14'd1;
      end
    end
  end

  // EVENTS AND STATUS
  logic event_up;
  logic event_down;
  logic event_epoch;

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      link_up          <= 1'b0;
      event_up         <= 1'b0;
      event_down       <= 1'b0;
      event_epoch      <= 1'b0;
      link_event_valid <= 1'b0;
      link_event_code  <= '0;
    end else begin
      link_up          <= link_up_next;
      link_event_valid <= 1'b0;

      if (event_epoch) begin
        link_event_valid <= 1'b1;
        link_event_code  <= EVENT_PEER_EPOCH;
        event_epoch      <= 1'b0;
      end else if (event_down) begin
        link_event_valid <= 1'b1;
        link_event_code  <= EVENT_LINK_DOWN;
        event_down       <= 1'b0;
      end else if (event_up) begin
        link_event_valid <= 1'b1;
        link_event_code  <= EVENT_LINK_UP;
        event_up         <= 1'b0;
      end

      if (new_epoch || peer_fresh)    event_epoch <= 1'b1;
      if (link_up && !link_up_next)   event_down  <= 1'b1;
      if (!link_up && link_up_next)   event_up    <= 1'b1;
    end
  end

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      status_frames_sent     <= '0;
      status_frames_received <= '0;
      status_frames_replayed <= '0;
      status_naks_sent       <= '0;
      status_naks_received   <= '0;
      status_crc_errors      <= '0;
      status_sequence_errors <= '0;
      status_timeouts        <= '0;
    end else begin
      if (send_data)                 status_frames_sent     <= status_frames_sent + 32'd1;
      if (send_data && !entry_new)   status_frames_replayed <= status_frames_replayed + 32'd1;
      if (accept)                    status_frames_received <= status_frames_received + 32'd1;
      if (send_nak)                  status_naks_sent       <= status_naks_sent + 32'd1;
      if (frame_end && end_good && !quiet && end_header.frame_type == FRAME_NAK)
                                     status_naks_received   <= status_naks_received + 32'd1;
      if (frame_end && !end_good)    status_crc_errors      <= status_crc_errors + 32'd1;
      if (ahead)                     status_sequence_errors <= status_sequence_errors + 32'd1;
      if (replay_age == 10'(REPLAY_TIMEOUT - 1))
                                     status_timeouts        <= status_timeouts + 32'd1;
    end
  end

  assign status_epoch             = {3'b000, !fresh};
  assign status_peer_epoch        = peer_epoch;
  assign status_credits_available = credit_available;

endmodule
