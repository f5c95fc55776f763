// Testbench for the register interconnect with slaves of different latency.
`timescale 1ns / 1ps
module register_interconnect_tb;

  localparam int SLAVES = 7;

  logic clk_engine = 1'b0;
  logic reset_host = 1'b1;

  always #10 clk_engine = ~clk_engine;

  // DEVICE UNDER TEST
  logic                    master_request = 1'b0;
  logic                    master_write   = 1'b0;
  logic [15:0]             master_address = '0;
  logic [31:0]             master_write_data = '0;
  logic                    master_acknowledge, master_error, master_busy;
  logic [31:0]             master_read_data;
  logic [SLAVES-1:0]       slave_request;
  logic                    slave_write;
  logic [15:0]             slave_address;
  logic [31:0]             slave_write_data;
  logic [SLAVES-1:0]       slave_acknowledge;
  logic [SLAVES-1:0][31:0] slave_read_data;
  logic [SLAVES-1:0]       slave_error, slave_busy;

  register_interconnect #(.SLAVES(SLAVES)) dut (.*);

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // SLAVES
  // Slave s answers after s cycles with its number in the top byte. Slave 3
  // is in reset and answers busy at once, slave 5 flags every address above
  // 0x3C00 as unmapped. Each slave acknowledges on the first cycle its
  // countdown expires, the way a simple unit does, so a request held too
  // long shows up as a second acknowledge.
  int countdown [SLAVES];
  int accesses  [SLAVES];

  for (genvar slave = 0; slave < SLAVES; slave++) begin : model
    always @(posedge clk_engine) begin
      slave_acknowledge[slave] <= 1'b0;
      if (slave_request[slave] && !slave_acknowledge[slave]) begin
        if (countdown[slave] == 0) begin
          slave_acknowledge[slave] <= 1'b1;
          slave_read_data[slave]   <= {8'(slave), 8'h00, slave_address};
          slave_error[slave]       <= slave == 5 && slave_address >= 16'h3C00;
          slave_busy[slave]        <= slave == 3;
          accesses[slave]++;
          countdown[slave] = slave == 3 ? 0 : slave;
        end else begin
          countdown[slave]--;
        end
      end
    end
  end

  // MASTER
  logic [31:0] read_value;
  bit          read_error, read_busy;

  task automatic access(input bit write, input logic [15:0] address);
    int cycles;
    @(posedge clk_engine);
    master_request    <= 1'b1;
    master_write      <= write;
    master_address    <= address;
    master_write_data <= {address, address};
    cycles = 0;
    do begin
      @(posedge clk_engine);
      cycles++;
      if (slave_request != '0) check($onehot(slave_request), "request to more than one slave");
    end while (!master_acknowledge && cycles < 50);
    check(master_acknowledge, $sformatf("no acknowledge for %h", address));
    read_value = master_read_data;
    read_error = master_error;
    read_busy  = master_busy;
    master_request <= 1'b0;
  endtask

  // SEQUENCE
  int          expected_slave;
  logic [15:0] addresses [9] = '{16'h0000, 16'h0FFC, 16'h1004, 16'h1800, 16'h2010, 16'h3000,
                                  16'h3C04, 16'h4000, 16'h7FFC};
  int          slaves    [9] = '{0, 0, 1, 2, 3, 4, 5, 6, 6};

  initial begin
    for (int slave = 0; slave < SLAVES; slave++) begin
      countdown[slave] = slave == 3 ? 0 : slave;
      accesses[slave]  = 0;
    end
    slave_read_data = '0;
    slave_error     = '0;
    slave_busy      = '0;
    repeat (3) @(posedge clk_engine);
    reset_host = 1'b0;

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 9; i++) begin
        access(round == 1, addresses[i]);
        check(read_value == {8'(slaves[i]), 8'h00, addresses[i]},
              $sformatf("read %h from %h, slave %0d expected", read_value, addresses[i], slaves[i]));
        check(read_busy == (slaves[i] == 3), $sformatf("busy flag for %h", addresses[i]));
        check(read_error == (addresses[i] == 16'h3C04), $sformatf("error flag for %h", addresses[i]));
      end
    end

    access(1'b0, 16'h8000);
    check(read_error && read_value == 0, "0x8000 not answered with an error");
    access(1'b1, 16'hFFFC);
    check(read_error, "0xFFFC not answered with an error");

    // Back-to-back accesses with the request held high between them
    @(posedge clk_engine);
    master_request <= 1'b1;
    master_write   <= 1'b0;
    master_address <= 16'h1004;
    do @(posedge clk_engine); while (!master_acknowledge);
    master_address <= 16'h1808;
    do @(posedge clk_engine); while (!master_acknowledge);
    check(master_read_data == {8'd2, 8'h00, 16'h1808}, "second back-to-back access");
    master_request <= 1'b0;
    repeat (10) @(posedge clk_engine);

    check(accesses[0] == 4 && accesses[1] == 3 && accesses[2] == 3 && accesses[3] == 2 && accesses[4] == 2
          && accesses[5] == 2 && accesses[6] == 4,
          $sformatf("access counts %0d %0d %0d %0d %0d %0d %0d", accesses[0], accesses[1], accesses[2],
                    accesses[3], accesses[4], accesses[5], accesses[6]));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
