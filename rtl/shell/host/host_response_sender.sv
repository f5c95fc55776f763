// Two response slots that are filled by the executor and streamed to the transmit MAC.
module host_response_sender
  import host_pkg::*;
(
  input  logic        clk,                    // clk_engine
  input  logic        reset,                  // host domain

  // executor side
  input  logic        store_enable,
  input  logic        store_slot,
  input  logic [7:0]  store_word,
  input  logic [63:0] store_data,
  input  logic        hand_over,              // the slot is complete
  input  logic        hand_slot,
  input  logic [7:0]  hand_words,
  input  logic [2:0]  hand_first_lane,
  input  logic [2:0]  hand_last_lane,
  output logic [1:0]  slot_full,

  // transmit crossing
  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [TRANSMIT_ENTRY_BITS-1:0] entry_data,
  input  logic        entry_up,

  output logic        event_sent
);

  // SLOT MEMORY
  (* no_rw_check *) logic [63:0] slots [512];

  logic        read_enable;
  logic [8:0]  read_address;
  logic [63:0] read_data;

  // The executor writes only a slot that is not full, and only full slots are read
  always_ff @(posedge clk) begin
    if (store_enable) slots[{store_slot, store_word}] <= store_data;
    if (read_enable)  read_data <= slots[read_address];
  end

  // SLOT DESCRIPTIONS
  logic [1:0][7:0] words;
  logic [1:0][2:0] first_lane;
  logic [1:0][2:0] last_lane;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      words      <= '0;
      first_lane <= '0;
      last_lane  <= '0;
    end else if (hand_over) begin
      words[hand_slot]      <= hand_words;
      first_lane[hand_slot] <= hand_first_lane;
      last_lane[hand_slot]  <= hand_last_lane;
    end
  end

  // STREAMING
  logic            slot;
  logic            active;
  logic            loaded;                    // read_data holds word index
  logic [7:0]      index;
  logic            push;
  logic            final_word;
  transmit_entry_t entry;

  assign final_word = index == words[slot] - 8'd1;
  assign push       = active && loaded && entry_ready;

  always_comb begin
    entry.first      = index == 8'd0;
    entry.last       = final_word;
    entry.first_lane = (index == 8'(HEADER_WORDS)) ? first_lane[slot] : 3'd0;
    entry.last_lane  = final_word ? ((index == 8'(HEADER_WORDS - 1)) ? 3'd1 : last_lane[slot])
                     : (index == 8'(HEADER_WORDS - 1)) ? 3'd1 : 3'd7;
    entry.data       = read_data;
  end

  assign entry_valid  = active && loaded;
  assign entry_data   = entry;
  assign read_address = {slot, push ? index + 8'd1 : 8'd0};
  assign read_enable  = (push && !final_word) || (!active && slot_full[slot]);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      slot_full  <= '0;
      slot       <= 1'b0;
      active     <= 1'b0;
      loaded     <= 1'b0;
      index      <= '0;
      event_sent <= 1'b0;
    end else begin
      event_sent <= 1'b0;
      if (hand_over) slot_full[hand_slot] <= 1'b1;

      if (!active && slot_full[slot]) begin
        active <= 1'b1;
        loaded <= 1'b1;
        index  <= '0;
      end

      if (push) begin
        index <= index + 8'd1;
        if (final_word) begin
          active          <= 1'b0;
          loaded          <= 1'b0;
          slot_full[slot] <= 1'b0;
          slot            <= !slot;
          event_sent      <= 1'b1;
        end
      end

      // A crossing reset cuts the frame in flight, so its slot is freed. A
      // frame that has not started waits for the crossing instead.
      if (active && !entry_up && index != 8'd0) begin
        active          <= 1'b0;
        loaded          <= 1'b0;
        slot_full[slot] <= 1'b0;
        slot            <= !slot;
      end
    end
  end

endmodule
