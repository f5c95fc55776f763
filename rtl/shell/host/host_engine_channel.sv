// Boundary side of the host request streams and the register bus master.
module host_engine_channel (
  input  logic        clk,                    // clk_engine
  // Reset by the board only, so that a host-domain reset never leaves a
  // request half sent or a response or acknowledge unclaimed.
  input  logic        chip_reset,
  input  logic        host_in_reset,          // reset_host, asserted on a clock edge
  input  logic        engine_in_reset,        // reset_engine, asserted on a clock edge

  // executor side
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [63:0] request_data,
  input  logic [7:0]  request_keep,
  input  logic        request_last,
  output logic        stream_idle,
  input  logic        abandon,                // the executor gave up waiting
  output logic        response_valid,
  output logic [63:0] response_data,
  output logic        response_last,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [15:0] command_address,
  input  logic [31:0] command_data,
  output logic        command_done,
  output logic [31:0] command_read_data,
  output logic        command_error,
  output logic        command_busy,
  output logic        bus_idle,

  // boundary
  output logic        host_request_valid,
  input  logic        host_request_ready,
  output logic [63:0] host_request_data,
  output logic [7:0]  host_request_keep,
  output logic        host_request_last,
  input  logic        host_response_valid,
  output logic        host_response_ready,
  input  logic [63:0] host_response_data,
  input  logic        host_response_last,

  output logic        master_request,
  output logic        master_write,
  output logic [15:0] master_address,
  output logic [31:0] master_write_data,
  input  logic        master_acknowledge,
  input  logic [31:0] master_read_data,
  input  logic        master_error,
  input  logic        master_busy
);

  // REQUEST STREAM
  logic       outstanding;                    // a response is owed
  logic       orphaned;                       // its executor was reset
  logic [7:0] beats_left;
  logic       slot_free;
  logic       accept;
  logic       pad;
  logic [7:0] data_beats;

  assign slot_free     = !host_request_valid || host_request_ready;
  assign request_ready = slot_free && !host_in_reset && !engine_in_reset && !orphaned
                         && (!outstanding || beats_left != 8'd0);
  assign accept        = request_valid && request_ready;
  assign pad           = orphaned && beats_left != 8'd0 && slot_free && !engine_in_reset;
  assign stream_idle   = !outstanding && !host_request_valid;

  // data beats after beat 0 (memory write and doorbell only)
  assign data_beats = (request_data[2:0] == 3'd4 || request_data[2:0] == 3'd5)
                      ? 8'((12'(request_data[5:3]) + 12'(request_data[40:30]) + 12'd7) >> 3) : 8'd0;

  assign host_response_ready = outstanding && beats_left == 8'd0 && !host_in_reset && !engine_in_reset;

  always_ff @(posedge clk or posedge chip_reset) begin
    if (chip_reset) begin
      host_request_valid <= 1'b0;
      host_request_data  <= '0;
      host_request_keep  <= '0;
      host_request_last  <= 1'b0;
      outstanding        <= 1'b0;
      orphaned           <= 1'b0;
      beats_left         <= '0;
      response_valid     <= 1'b0;
      response_data      <= '0;
      response_last      <= 1'b0;
    end else if (engine_in_reset) begin
      host_request_valid <= 1'b0;
      outstanding        <= 1'b0;
      orphaned           <= 1'b0;
      beats_left         <= '0;
      response_valid     <= 1'b0;
    end else begin
      if (host_request_valid && host_request_ready) host_request_valid <= 1'b0;

      if (accept) begin
        host_request_valid <= 1'b1;
        host_request_data  <= request_data;
        host_request_keep  <= request_keep;
        host_request_last  <= request_last;
        if (!outstanding) begin
          outstanding <= 1'b1;
          beats_left  <= data_beats;
        end else begin
          beats_left  <= beats_left - 8'd1;
        end
      end

      // Beats of a cut request go out with clear byte enables, so no byte of
      // them is written or taken as a work-queue entry.
      if (pad) begin
        host_request_valid <= 1'b1;
        host_request_data  <= '0;
        host_request_keep  <= '0;
        host_request_last  <= beats_left == 8'd1;
        beats_left         <= beats_left - 8'd1;
      end

      if ((host_in_reset || abandon) && outstanding) orphaned <= 1'b1;

      response_valid <= host_response_valid && host_response_ready && !orphaned;
      response_data  <= host_response_data;
      response_last  <= host_response_last;
      if (host_response_valid && host_response_ready && host_response_last) begin
        outstanding <= 1'b0;
        orphaned    <= 1'b0;
      end
    end
  end

  // REGISTER BUS MASTER
  assign bus_idle = !master_request;

  always_ff @(posedge clk or posedge chip_reset) begin
    if (chip_reset) begin
      master_request    <= 1'b0;
      master_write      <= 1'b0;
      master_address    <= '0;
      master_write_data <= '0;
      command_done      <= 1'b0;
      command_read_data <= '0;
      command_error     <= 1'b0;
      command_busy      <= 1'b0;
    end else begin
      command_done <= 1'b0;
      if (!master_request && command_valid && !host_in_reset) begin
        master_request    <= 1'b1;
        master_write      <= command_write;
        master_address    <= command_address;
        master_write_data <= command_data;
      end
      if (master_request && master_acknowledge) begin
        master_request    <= 1'b0;
        command_done      <= 1'b1;
        command_read_data <= master_read_data;
        command_error     <= master_error;
        command_busy      <= master_busy;
      end
    end
  end

endmodule
