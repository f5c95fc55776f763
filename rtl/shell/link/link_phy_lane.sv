// One receive lane: bit history, eye record, delay tap and bit shift.
module link_phy_lane
  import link_phy_pkg::*;
(
  input  logic       clk_link_rx,
  input  logic       reset_link_rx,
  input  logic [3:0] nibble,             // IDDRX2F outputs, Q0 in bit 0

  input  logic       scan_restart,
  input  logic       scan_clear,
  input  logic       scan_count,
  input  logic       scan_record,
  input  logic       scan_move,
  input  logic [6:0] tap_index,          // scan point while scanning, tap while centring
  input  logic       centre_set,
  input  logic       centre_step,
  input  logic       align_clear,
  input  logic       align_check,
  input  logic [3:0] align_expected,
  input  logic       align_record,
  input  logic       unwrap_apply,
  input  logic [4:0] reference_shift,    // lane 0

  output logic       eye_found,
  output logic       settled,            // matching throughout this trial
  output logic       slipped,            // matched in the last trial and not in this one
  output logic       unwrap_fits,
  output logic       move,
  output logic [3:0] window,
  output logic [6:0] tap,
  output logic [4:0] shift
);

  // HISTORY
  // Datapath only, no reset: training waits long enough for it to fill.
  logic [HISTORY_BITS-1:0] history;
  logic                    nibble_changed;

  always_ff @(posedge clk_link_rx) begin
    history        <= {nibble, history[HISTORY_BITS-1:4]};
    window         <= history[(HISTORY_BITS - 4 - int'(shift)) +: 4];
    nibble_changed <= history[HISTORY_BITS-1 -: 4] != history[7:4];
  end

  // EYE RECORD
  logic [1:0] changes;
  logic [7:0] run_length;
  logic [5:0] run_start;
  logic [7:0] best_length;
  logic [5:0] best_start;
  logic       tap_pass;

  assign tap_pass  = changes <= 2'(SCAN_TOLERANCE);
  assign eye_found = best_length >= 8'(MIN_EYE_POINTS);

  // ALIGNMENT
  logic       match;
  logic       aligned;
  logic [4:0] shift_difference;
  logic [6:0] unwrapped;

  assign settled = match;
  assign slipped = aligned && !match;

  // Lane 0 goes to the middle of the shift range in whole words, and every
  // lane keeps its distance to lane 0 taken the shortest way round.
  assign shift_difference = shift - reference_shift;
  assign unwrapped        = 7'd16 + 7'(reference_shift[1:0]) + {{2{shift_difference[4]}}, shift_difference};
  assign unwrap_fits      = unwrapped <= 7'd31;

  always_ff @(posedge clk_link_rx or posedge reset_link_rx) begin
    if (reset_link_rx) begin
      changes     <= '0;
      run_length  <= '0;
      run_start   <= '0;
      best_length <= '0;
      best_start  <= '0;
      match       <= 1'b0;
      aligned     <= 1'b0;
      move        <= 1'b0;
      tap         <= '0;
      shift       <= '0;
    end else begin
      move <= scan_move || (centre_step && tap_index < tap);

      if (scan_restart) begin
        run_length  <= '0;
        best_length <= '0;
        aligned     <= 1'b0;
        shift       <= '0;
      end

      if (scan_clear) changes <= '0;
      else if (scan_count && nibble_changed && changes != 2'd3) changes <= changes + 2'd1;

      if (scan_record) begin
        if (tap_pass) begin
          run_length <= run_length + 8'd1;
          if (run_length == 8'd0) run_start <= tap_index[5:0];
          if (run_length + 8'd1 > best_length) begin
            best_length <= run_length + 8'd1;
            best_start  <= (run_length == 8'd0) ? tap_index[5:0] : run_start;
          end
        end else begin
          run_length <= '0;
        end
      end

      if (centre_set) tap <= {best_start + best_length[6:1], 1'b0};

      if (align_clear) match <= 1'b1;
      else if (align_check && window != align_expected) match <= 1'b0;

      // A lane holds its shift only while it keeps matching. Lock needs every
      // lane to match in one trial, which puts all of them on one block phase.
      if (align_record) begin
        aligned <= match;
        if (!match) shift <= shift + 5'd1;
      end

      if (unwrap_apply) shift <= unwrapped[4:0];
    end
  end

endmodule
