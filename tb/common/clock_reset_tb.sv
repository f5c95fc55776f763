// Testbench for the clock and reset unit with the behavioural PLL model.
`timescale 1ns / 1ps
module clock_reset_tb;

  import nic_pkg::*;

  // REFERENCE AND BOARD RESET
  logic clk_reference  = 1'b0;
  logic reset_button_n = 1'b1;
  bit   reference_on   = 1'b1;

  // The button is pressed after time zero so that the asynchronous resets see an edge.
  initial #1 reset_button_n = 1'b0;

  always #20.0 if (reference_on) clk_reference = ~clk_reference;

  // DEVICE UNDER TEST
  logic        clk_engine, clk_memory;
  logic [1:0]  clk_capture, clk_link_edge;
  logic        reset_engine, reset_host, reset_memory, reset_ethernet_tx;
  logic        reset_request_ethernet_rx;
  logic [1:0]  reset_request_memory, chip_reset_request_memory, reset_request_capture;
  logic [1:0]  reset_request_link_rx, reset_request_link_local;
  logic        chip_reset_engine, chip_reset_memory, chip_reset_request_ethernet_rx, ethernet_tx_in_reset, plls_locked;
  logic [8:0]  domain_in_reset;
  logic [1:0]  link_rx_clock_present     = 2'b10;
  logic        ethernet_rx_clock_present = 1'b1;
  logic [31:0] variant_word              = 32'h0086_0800;
  logic        register_request          = 1'b0;
  logic        register_write            = 1'b0;
  logic [15:0] register_address          = '0;
  logic [31:0] register_write_data       = '0;
  logic        register_acknowledge, register_error, register_busy;
  logic [31:0] register_read_data;

  clock_reset dut (.*);

  // The SDRAM channel synchronizes its memory reset request itself.
  reset_sync channel_memory_sync (.clk(clk_memory), .reset_in(reset_request_memory[0]), .reset_out(reset_memory));

  // ETHERNET RECEIVE DOMAIN
  // As in the host port: the domain reset asserts on a PHY receive clock edge
  // and is reported on clk_engine. The PHY clock can be stopped.
  logic clk_ethernet_rx = 1'b0;
  bit   rx_clock_on     = 1'b1;
  logic reset_ethernet_rx;
  logic rx_running;

  always #4.0 if (rx_clock_on) clk_ethernet_rx = ~clk_ethernet_rx;

  reset_in_step rx_reset_sync (
    .clk(clk_ethernet_rx), .chip_reset_in(chip_reset_request_ethernet_rx), .request_in(reset_request_ethernet_rx),
    .reset_out(reset_ethernet_rx)
  );

  sync_level #(.WIDTH(1)) rx_status_sync (
    .clk(clk_engine), .reset(chip_reset_engine), .level_in(!reset_ethernet_rx), .level_out(rx_running)
  );

  assign domain_in_reset = 9'h0A5 | (9'(!rx_running) << RESET_ETHERNET_RX);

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

  // REGISTER ACCESS
  logic [31:0] read_value;
  bit          read_error;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int cycles;
    @(posedge clk_engine);
    register_request    <= 1'b1;
    register_write      <= write;
    register_address    <= address;
    register_write_data <= data;
    cycles = 0;
    do begin
      @(posedge clk_engine);
      cycles++;
    end while (!register_acknowledge && cycles < 100);
    check(register_acknowledge, $sformatf("no acknowledge for address %h", address));
    check(!register_busy, "global block answered busy");
    read_value = register_read_data;
    read_error = register_error;
    register_request <= 1'b0;
    @(posedge clk_engine);
    check(!register_acknowledge, "second acknowledge for one request");
  endtask

  // CLOCK MEASUREMENT

  real last_engine, last_memory, last_capture, last_link;
  real engine_period, memory_period, capture_period, link_period, capture_lag;

  always @(posedge clk_engine)       begin engine_period  = $realtime - last_engine;  last_engine  = $realtime; end
  always @(posedge clk_memory)       begin memory_period  = $realtime - last_memory;  last_memory  = $realtime; end
  always @(posedge clk_capture[0])   begin capture_period = $realtime - last_capture; last_capture = $realtime;
                                           capture_lag    = $realtime - last_memory; end
  always @(posedge clk_link_edge[1]) begin link_period    = $realtime - last_link;    last_link    = $realtime; end

  function automatic bit near(input real value, input real target);
    return value > target - 0.01 && value < target + 0.01;
  endfunction

  // RESET PULSE MEASUREMENT
  real        rise_time, pulse_length;
  logic [4:0] watched;

  assign watched = {ethernet_tx_in_reset, reset_memory, reset_engine, reset_request_ethernet_rx,
                    reset_request_link_rx[0]};

  task automatic measure_soft_reset(input int bit_number, input int index);
    access(1'b1, 16'h0010, 32'(1) << bit_number);
    wait (watched[index] === 1'b1);
    rise_time = $realtime;
    wait (watched[index] === 1'b0);
    pulse_length = $realtime - rise_time;
  endtask

  // SEQUENCE
  initial begin
    #500;
    reset_button_n = 1'b1;
    wait (chip_reset_engine === 1'b0 && reset_engine === 1'b0 && reset_memory === 1'b0);
    repeat (20) @(posedge clk_engine);

    check(near(engine_period, 20.0),  $sformatf("engine period %0.3f ns", engine_period));
    check(near(memory_period, 8.0),   $sformatf("memory period %0.3f ns", memory_period));
    check(near(capture_period, 8.0),  $sformatf("capture period %0.3f ns", capture_period));
    check(near(capture_lag, 1.333),     $sformatf("capture lag %0.3f ns", capture_lag));
    check(near(link_period, 20.0 / 3.0), $sformatf("link edge period %0.3f ns", link_period));
    check(plls_locked && !reset_host && !reset_ethernet_tx && !chip_reset_memory,
          "resets released after lock");
    check(reset_request_link_rx == 2'b00 && reset_request_link_local == 2'b00 && !reset_request_ethernet_rx
          && reset_request_capture == 2'b00 && reset_request_memory == 2'b00 && chip_reset_request_memory == 2'b00
          && !chip_reset_request_ethernet_rx, "reset requests released after lock");

    // Registers
    access(1'b0, 16'h0000, '0);
    check(read_value == IDENTITY_VALUE && !read_error, $sformatf("IDENTITY %h", read_value));
    access(1'b0, 16'h0004, '0);
    check(read_value == variant_word, $sformatf("VARIANT %h", read_value));
    access(1'b1, 16'h0008, 32'hA5C3_0F96);
    access(1'b0, 16'h0008, '0);
    check(read_value == 32'hA5C3_0F96, $sformatf("SCRATCH %h", read_value));
    access(1'b0, 16'h000C, '0);
    check(read_error, "unmapped offset 0x00C not answered with an error");
    access(1'b0, 16'h0014, '0);
    check(read_value == 32'h0A5, $sformatf("RESET_STATUS %h", read_value));
    access(1'b0, 16'h0018, '0);
    check(read_value == 32'hD, $sformatf("CLOCK_STATUS %h", read_value));
    access(1'b0, 16'h0010, '0);
    check(read_value == 0 && !read_error, "SOFT_RESET reads zero");

    // Soft resets, 64 reference cycles each
    measure_soft_reset(RESET_LINK0_RX, 0);
    check(near(pulse_length, 2560.0), $sformatf("link 0 receive reset held %0.1f ns", pulse_length));
    measure_soft_reset(RESET_ETHERNET_RX, 1);
    check(near(pulse_length, 2560.0), $sformatf("Ethernet receive reset held %0.1f ns", pulse_length));
    measure_soft_reset(RESET_ENGINE, 2);
    check(pulse_length > 2520.0 && pulse_length < 2620.0, $sformatf("engine reset held %0.1f ns", pulse_length));
    check(!reset_host && !reset_memory && reset_request_link_local == 2'b00, "soft reset touched another domain");
    measure_soft_reset(RESET_MEMORY, 3);
    check(pulse_length > 2560.0 && pulse_length < 2600.0, $sformatf("memory reset held %0.1f ns", pulse_length));
    measure_soft_reset(RESET_ETHERNET_TX, 4);
    check(pulse_length > 2520.0 && pulse_length < 2660.0, $sformatf("Ethernet transmit status held %0.1f ns", pulse_length));

    // A soft Ethernet receive reset with the PHY clock stopped waits for the
    // clock and shows in RESET_STATUS from the write until the port reports it.
    wait (!reset_ethernet_rx && rx_running);
    rx_clock_on = 1'b0;
    access(1'b1, 16'h0010, 32'(1) << RESET_ETHERNET_RX);
    access(1'b0, 16'h0014, '0);
    check(read_value == 32'h0AD, $sformatf("RESET_STATUS %h right after the receive reset write", read_value));
    #8000;
    check(reset_request_ethernet_rx && !reset_ethernet_rx, "receive reset request not held for the stopped clock");
    access(1'b0, 16'h0014, '0);
    check(read_value == 32'h0AD, $sformatf("RESET_STATUS %h while the receive clock is stopped", read_value));
    rx_clock_on = 1'b1;
    wait (reset_ethernet_rx === 1'b1);
    rise_time = $realtime;
    wait (reset_request_ethernet_rx === 1'b0);
    check($realtime - rise_time < 400.0, $sformatf("receive reset request released %0.1f ns after the report",
                                                    $realtime - rise_time));
    wait (reset_ethernet_rx === 1'b0);
    repeat (4) @(posedge clk_engine);
    access(1'b0, 16'h0014, '0);
    check(read_value == 32'h0A5, $sformatf("RESET_STATUS %h after the receive reset", read_value));

    access(1'b1, 16'h0010, 32'h1FF);
    #400;
    check(reset_engine && reset_host && reset_memory && reset_ethernet_tx && reset_request_ethernet_rx
          && reset_request_link_rx == 2'b11 && reset_request_link_local == 2'b11,
          "all domains in reset after writing 0x1FF");
    check(!chip_reset_engine && !chip_reset_memory && !chip_reset_request_ethernet_rx, "soft reset reached the chip reset");
    #3000;
    check(!reset_engine && !reset_host && !reset_memory && reset_request_link_rx == 2'b00, "all domains released");

    // Reference loss keeps the global registers
    reference_on = 1'b0;
    #400;
    check(chip_reset_engine && reset_engine && reset_request_link_local == 2'b11,
          "reference loss did not reset the chip");
    reference_on = 1'b1;
    wait (chip_reset_engine === 1'b0 && reset_engine === 1'b0);
    repeat (5) @(posedge clk_engine);
    access(1'b0, 16'h0008, '0);
    check(read_value == 32'hA5C3_0F96, "SCRATCH lost on a reference loss");

    // Board reset clears them
    reset_button_n = 1'b0;
    #10;
    check(reset_engine && reset_memory && chip_reset_engine && reset_request_capture == 2'b11
          && reset_request_memory == 2'b11 && chip_reset_request_memory == 2'b11 && chip_reset_request_ethernet_rx,
          "board reset not applied at once");
    #500;
    reset_button_n = 1'b1;
    wait (chip_reset_engine === 1'b0 && reset_engine === 1'b0);
    repeat (5) @(posedge clk_engine);
    access(1'b0, 16'h0008, '0);
    check(read_value == 0, "SCRATCH kept over a board reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #200_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
