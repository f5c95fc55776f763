// Status and message counters of the DMA channels and packet buffers.
module dma_registers
  import nic_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [1:0]  link_up,
  input  logic        host_busy,
  input  logic        copy_busy,
  input  logic [1:0][10:0] receive_level,
  input  logic [1:0][10:0] transmit_level,
  input  logic [1:0]  message_received,
  input  logic [1:0]  message_unexpected,
  input  logic [1:0]  message_sent,
  input  logic        copy_done,
  input  logic        host_request_done,
  input  logic [12:0] posted_count,
  input  logic [11:0] unexpected_count,
  input  logic [1:0]  waiting,

  // REGISTERS 0x6000
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error
);

  logic [1:0][31:0] received, unexpected, sent;
  logic [31:0] copies, host_requests;
  logic [7:0]  pulses;                 // counted a cycle late, away from their sources
  logic register_armed, register_bad;
  logic [31:0] register_value;

  always_comb begin
    register_bad = 1'b0;
    register_value = '0;
    case (register_address[11:0])
      12'h000: register_value = {26'd0, link_up, 2'b00, copy_busy, host_busy};
      12'h004: register_value = {5'd0, receive_level[1], 5'd0, receive_level[0]};
      12'h008: register_value = {5'd0, transmit_level[1], 5'd0, transmit_level[0]};
      12'h00C: register_value = 32'(DMA_CHANNELS);
      12'h010: register_value = received[0];
      12'h014: register_value = received[1];
      12'h018: register_value = unexpected[0];
      12'h01C: register_value = unexpected[1];
      12'h020: register_value = sent[0];
      12'h024: register_value = sent[1];
      12'h028: register_value = copies;
      12'h02C: register_value = host_requests;
      12'h030: register_value = {2'd0, waiting, unexpected_count, 3'd0, posted_count};
      default: register_bad = 1'b1;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pulses <= '0;
      received <= '0;
      unexpected <= '0;
      sent <= '0;
      copies <= '0;
      host_requests <= '0;
      register_armed <= 1'b1;
      register_acknowledge <= 1'b0;
      register_read_data <= '0;
      register_error <= 1'b0;
    end else begin
      pulses <= {message_received, message_unexpected, message_sent, copy_done, host_request_done};
      for (int p = 0; p < 2; p++) begin
        received[p]   <= received[p] + 32'(pulses[6 + p]);
        unexpected[p] <= unexpected[p] + 32'(pulses[4 + p]);
        sent[p]       <= sent[p] + 32'(pulses[2 + p]);
      end
      copies <= copies + 32'(pulses[1]);
      host_requests <= host_requests + 32'(pulses[0]);

      register_acknowledge <= 1'b0;
      if (!register_request)
        register_armed <= 1'b1;
      if (register_request && register_armed) begin
        register_armed <= 1'b0;
        register_acknowledge <= 1'b1;
        register_error <= register_bad;
        register_read_data <= register_write || register_bad ? 32'd0 : register_value;
      end
    end
  end

endmodule
