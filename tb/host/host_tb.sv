// Testbench of the host port with an RGMII host, a register bus and an engine responder.
`timescale 1ns / 1ps
module host_tb;
  import nic_pkg::*;
  import host_pkg::ENGINE_TIMEOUT_CYCLES, host_pkg::HOST_TIMEOUT;

  parameter real ENGINE_PERIOD = 20.0;
  parameter real MEMORY_PERIOD = 8.0;
  parameter real HOST_PERIOD   = 8.0008;      // host oscillator 100 ppm slow
  parameter real RESPONSE_TIMEOUT = 100_000.0;

  // CLOCKS
  logic clk_engine = 1'b0;
  logic clk_memory = 1'b0;

  initial begin
    #(0.7);
    forever #(ENGINE_PERIOD / 2.0) clk_engine = ~clk_engine;
  end

  initial begin
    #(1.3);
    forever #(MEMORY_PERIOD / 2.0) clk_memory = ~clk_memory;
  end

  // RESETS
  logic       chip_reset_engine = 1'b1;
  logic       chip_reset_memory = 1'b1;
  logic       reset_host        = 1'b1;
  logic       reset_ethernet_tx = 1'b1;
  logic       reset_request_ethernet_rx = 1'b1;
  logic       engine_in_reset   = 1'b0;
  logic       memory_in_reset   = 1'b0;
  logic [8:0] domain_in_reset;
  logic       ethernet_rx_in_reset;

  always_comb begin
    domain_in_reset = '0;
    domain_in_reset[RESET_ENGINE]      = engine_in_reset;
    domain_in_reset[RESET_HOST]        = reset_host;
    domain_in_reset[RESET_MEMORY]      = memory_in_reset;
    domain_in_reset[RESET_ETHERNET_RX] = ethernet_rx_in_reset;
    domain_in_reset[RESET_ETHERNET_TX] = reset_ethernet_tx;
  end

  // DEVICE UNDER TEST
  logic        ethernet_rx_clock_present;
  logic        rgmii_rx_clock, rgmii_rx_control, rgmii_tx_clock, rgmii_tx_control;
  logic [3:0]  rgmii_rx_data, rgmii_tx_data;
  logic        phy_reset_n, mdc, mdio_out, mdio_drive;
  logic        mdio_in = 1'b1;
  logic        master_request, master_write;
  logic [15:0] master_address;
  logic [31:0] master_write_data;
  logic        master_acknowledge = 1'b0;
  logic [31:0] master_read_data   = '0;
  logic        master_error       = 1'b0;
  logic        master_busy        = 1'b0;
  logic        register_request   = 1'b0;
  logic        register_write     = 1'b0;
  logic [15:0] register_address   = '0;
  logic [31:0] register_write_data = '0;
  logic        register_acknowledge, register_error, register_busy;
  logic [31:0] register_read_data;
  logic        host_request_valid;
  logic        host_request_ready = 1'b0;
  logic [63:0] host_request_data;
  logic [7:0]  host_request_keep;
  logic        host_request_last;
  logic        host_response_valid = 1'b0;
  logic        host_response_ready;
  logic [63:0] host_response_data  = '0;
  logic        host_response_last  = 1'b0;

  host_port dut (
    .clk_engine, .reset_host, .chip_reset_engine,
    .clk_memory, .reset_ethernet_tx, .chip_reset_memory, .reset_request_ethernet_rx,
    .chip_reset_request_ethernet_rx(chip_reset_engine),
    .domain_in_reset, .ethernet_rx_in_reset, .ethernet_rx_clock_present,
    .rgmii_rx_clock, .rgmii_rx_data, .rgmii_rx_control,
    .rgmii_tx_clock, .rgmii_tx_data, .rgmii_tx_control,
    .phy_reset_n, .mdc, .mdio_out, .mdio_drive, .mdio_in,
    .master_request, .master_write, .master_address, .master_write_data,
    .master_acknowledge, .master_read_data, .master_error, .master_busy,
    .register_request, .register_write, .register_address, .register_write_data,
    .register_acknowledge, .register_read_data, .register_error, .register_busy,
    .host_request_valid, .host_request_ready, .host_request_data, .host_request_keep, .host_request_last,
    .host_response_valid, .host_response_ready, .host_response_data, .host_response_last
  );

  rgmii_host #(.PERIOD(HOST_PERIOD)) host (
    .rx_clock(rgmii_rx_clock), .rx_data(rgmii_rx_data), .rx_control(rgmii_rx_control),
    .tx_clock(rgmii_tx_clock), .tx_data(rgmii_tx_data), .tx_control(rgmii_tx_control)
  );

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

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // REGISTER BUS RESPONDER
  // It stands for the interconnect and every other unit. Each 2 KB block has
  // 64 registers at its start, and the host block 0x2000 goes to the port's
  // own slave. The link and engine blocks answer busy while the engine is in
  // reset, the SDRAM blocks while the memory domain is.
  logic [31:0] register_file [8192];
  int          register_writes [8192];
  int          register_reads  [8192];
  int          register_protocol_errors = 0;
  bit          register_open    = 1'b0;
  bit          register_forward = 1'b0;
  int          register_delay   = 0;
  logic [15:0] open_address;
  logic        open_write;
  logic [31:0] open_data;
  bit          acknowledge_cycle = 1'b0;
  logic [15:0] last_register_written = '0;
  bit          register_order_check  = 1'b0;
  int          register_order_errors = 0;

  // The interconnect answers an access that its unit leaves unanswered with
  // error and busy after its bound, which the responder copies for one
  // silent address.
  localparam int REGISTER_TIMEOUT_CYCLES = 32768;
  logic [15:0] silent_address = 16'hFFFF;

  initial
    for (int index = 0; index < 8192; index++) begin
      register_file[index]   = 32'h1000_0000 + index;
      register_writes[index] = 0;
      register_reads[index]  = 0;
    end

  function automatic bit register_mapped(input logic [15:0] address);
    return address < 16'h8000 && address[10:0] < 11'h100 && address[15:11] != 5'b00101;
  endfunction

  function automatic bit register_in_reset(input logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h2000 || address >= 16'h4000 && address < 16'h8000) return engine_in_reset;
    if (address >= 16'h3000 && address < 16'h4000) return memory_in_reset;
    return 1'b0;
  endfunction

  always @(posedge clk_engine) begin
    master_acknowledge <= 1'b0;
    master_error       <= 1'b0;
    master_busy        <= 1'b0;
    if (chip_reset_engine) begin
      register_open     = 1'b0;
      register_forward  = 1'b0;
      acknowledge_cycle = 1'b0;
      register_request <= 1'b0;
    end else if (acknowledge_cycle) begin
      acknowledge_cycle = 1'b0;
    end else if (!register_open) begin
      if (master_request) begin
        register_open  = 1'b1;
        open_address   = master_address;
        open_write     = master_write;
        open_data      = master_write_data;
        register_delay = master_address == silent_address ? REGISTER_TIMEOUT_CYCLES : int'(random_below(6));
        if (open_address[1:0] != 2'b00) register_protocol_errors++;
        register_forward = open_address[15:11] == 5'b00100;
        if (register_forward) begin
          register_request    <= 1'b1;
          register_write      <= open_write;
          register_address    <= open_address;
          register_write_data <= open_data;
        end
      end
    end else begin
      if (!master_request || master_address != open_address || master_write != open_write) begin
        register_protocol_errors++;
        $display("register bus: request dropped or changed before the acknowledge at %0.1f ns", $realtime);
      end
      if (register_forward) begin
        if (register_acknowledge) begin
          register_request   <= 1'b0;
          master_acknowledge <= 1'b1;
          master_read_data   <= register_read_data;
          master_error       <= register_error;
          master_busy        <= register_busy;
          register_open     = 1'b0;
          acknowledge_cycle = 1'b1;
        end
      end else if (register_delay > 0) register_delay--;
      else begin
        master_acknowledge <= 1'b1;
        master_read_data   <= 32'h0;
        if (open_address == silent_address) begin
          master_error <= 1'b1;
          master_busy  <= 1'b1;
        end else if (!register_mapped(open_address)) master_error <= 1'b1;
        else if (register_in_reset(open_address)) master_busy <= 1'b1;
        else if (open_write) begin
          register_file[open_address / 4] = open_data;
          register_writes[open_address / 4]++;
          if (open_address <= last_register_written && register_order_check) register_order_errors++;
          last_register_written = open_address;
        end else begin
          master_read_data <= register_file[open_address / 4];
          register_reads[open_address / 4]++;
        end
        register_open     = 1'b0;
        acknowledge_cycle = 1'b1;
      end
    end
  end

  // ENGINE RESPONDER
  // Node memory covers the low 256 KB and the top 4 KB of the 128 MB.
  localparam int NODE_BYTES = 32'h4_1000;

  logic [7:0]  node_memory [NODE_BYTES];
  int          write_executions    [65536];
  int          doorbell_executions [65536];
  int          memory_reads = 0;
  int          engine_protocol_errors = 0;
  int          abandoned_requests = 0;
  bit          memory_fault  = 1'b0;        // the next memory write loses its second half
  int          full_queue_pair = 1000;
  bit          corrupt_read = 1'b0;         // negative test: one bad bit in the fifth read
  int          ready_percent   = 70;
  bit          engine_silent   = 1'b0;        // hold back every response
  bit          engine_stalled  = 1'b0;        // take no request beat
  int          stall_beat      = 0;           // stall once this data beat is taken
  logic [9:0]  last_doorbell_queue_pair;
  bit          last_doorbell_receive;
  int          doorbell_count = 0;
  int          execution_order [$];           // write and doorbell ids in execution order

  function automatic int node_index(input logic [26:0] address);
    if (address < 27'h4_0000) return int'(address);
    if (address >= 27'h7FF_F000) return 32'h4_0000 + int'(address - 27'h7FF_F000);
    return -1;
  endfunction

  initial
    for (int index = 0; index < 65536; index++) begin
      write_executions[index]    = 0;
      doorbell_executions[index] = 0;
    end

  typedef enum logic [1:0] {ENGINE_HEADER, ENGINE_DATA, ENGINE_WAIT, ENGINE_RESPOND} engine_state_t;

  engine_state_t engine_state = ENGINE_HEADER;
  logic [2:0]    engine_opcode;
  logic [26:0]   engine_address;
  int            engine_length;
  int            engine_beats;
  int            engine_beat;
  bit            engine_abandoned;
  logic [7:0]    engine_data [1024];
  int            engine_delay;
  logic [7:0]    engine_status;
  int            response_beat;

  function automatic logic [7:0] expected_keep(input logic [26:0] address, input int length, input int beat);
    logic [7:0] keep;
    for (int lane = 0; lane < 8; lane++) begin
      int offset = beat * 8 + lane - int'(address[2:0]);
      keep[lane] = offset >= 0 && offset < length;
    end
    return keep;
  endfunction

  task automatic engine_execute();
    int id;
    engine_status = HOST_OK;
    if ($test$plusargs("trace")) $display("engine: opcode %0d address %h length %0d abandoned %b data %h %h at %0.1f ns",
                                          engine_opcode, engine_address, engine_length, engine_abandoned,
                                          engine_data[0], engine_data[1], $realtime);
    if (engine_abandoned) begin
      abandoned_requests++;
      return;
    end
    if (engine_opcode == 3'd4) begin
      id = engine_length >= 2 ? {engine_data[0], engine_data[1]} : 0;
      for (int offset = 0; offset < engine_length; offset++) begin
        if (memory_fault && offset >= engine_length / 2) break;
        if (node_index(engine_address + 27'(offset)) < 0) engine_protocol_errors++;
        else node_memory[node_index(engine_address + 27'(offset))] = engine_data[offset];
      end
      if (memory_fault) begin
        memory_fault  = 1'b0;
        engine_status = HOST_MEMORY_ERROR;
      end else begin
        write_executions[id]++;
        execution_order.push_back(id);
      end
    end else if (engine_opcode == 3'd5) begin
      id = {engine_data[0], engine_data[1]};
      last_doorbell_queue_pair = engine_address[9:0];
      last_doorbell_receive    = engine_address[16];
      if (int'(engine_address[9:0]) == full_queue_pair) engine_status = HOST_QUEUE_FULL;
      else begin
        doorbell_executions[id]++;
        doorbell_count++;
        execution_order.push_back(32'h1_0000 + id);
      end
    end else memory_reads++;
  endtask

  always @(posedge clk_engine) begin
    logic [63:0] word;
    int          offset;
    if (chip_reset_engine || engine_in_reset) begin
      engine_state = ENGINE_HEADER;
      host_request_ready  <= 1'b0;
      host_response_valid <= 1'b0;
    end else begin
      if (host_request_valid && host_request_ready) begin
        if ($test$plusargs("trace")) $display("engine beat %h keep %b last %b", host_request_data, host_request_keep, host_request_last);
        if (engine_state == ENGINE_HEADER) begin
          engine_opcode    = host_request_data[2:0];
          engine_address   = host_request_data[29:3];
          engine_length    = int'(host_request_data[40:30]);
          engine_abandoned = 1'b0;
          engine_beat      = 0;
          if (engine_opcode < 3'd3 || engine_opcode > 3'd5 || engine_length < 1 || engine_length > 1024
              || host_request_data[63:41] != '0) begin
            engine_protocol_errors++;
            $display("engine: bad request beat %h at %0.1f ns", host_request_data, $realtime);
          end
          engine_beats = engine_opcode == 3'd3 ? 0 : (int'(engine_address[2:0]) + engine_length + 7) / 8;
          if (host_request_last != (engine_beats == 0)) engine_protocol_errors++;
          if (engine_beats == 0) begin
            engine_state = ENGINE_WAIT;
            engine_delay = int'(random_below(40));
          end else engine_state = ENGINE_DATA;
        end else if (engine_state == ENGINE_DATA) begin
          if (host_request_keep == 8'h00) engine_abandoned = 1'b1;
          else if (host_request_keep != expected_keep(engine_address, engine_length, engine_beat)) begin
            engine_protocol_errors++;
            $display("engine: keep %b in beat %0d of a request at %h, %0d bytes", host_request_keep, engine_beat,
                     engine_address, engine_length);
          end
          for (int lane = 0; lane < 8; lane++) begin
            offset = engine_beat * 8 + lane - int'(engine_address[2:0]);
            if (offset >= 0 && offset < engine_length) engine_data[offset] = host_request_data[lane*8 +: 8];
          end
          engine_beat++;
          if (host_request_last != (engine_beat == engine_beats)) begin
            engine_protocol_errors++;
            $display("engine: last %b in beat %0d of %0d", host_request_last, engine_beat, engine_beats);
          end
          if (engine_beat == engine_beats) begin
            engine_state = ENGINE_WAIT;
            engine_delay = int'(random_below(40));
          end
        end else begin
          engine_protocol_errors++;
          $display("engine: request beat while a response is due at %0.1f ns", $realtime);
        end
      end

      if (engine_state == ENGINE_WAIT) begin
        if (engine_delay > 0 || engine_silent) begin
          if (engine_delay > 0) engine_delay--;
        end
        else begin
          engine_execute();
          engine_state  = ENGINE_RESPOND;
          response_beat = -1;
          host_response_valid <= 1'b0;
        end
      end else if (engine_state == ENGINE_RESPOND && host_response_valid && host_response_ready) begin
        response_beat++;
        if (engine_status != HOST_OK || engine_opcode != 3'd3 || response_beat == engine_beats_read())
          engine_state = ENGINE_HEADER;
      end

      if (engine_state == ENGINE_RESPOND) begin
        host_response_valid <= 1'b1;
        if (response_beat < 0) begin
          host_response_data <= {56'h0, engine_status};
          host_response_last <= engine_status != HOST_OK || engine_opcode != 3'd3;
        end else begin
          for (int lane = 0; lane < 8; lane++) begin
            offset = response_beat * 8 + lane - int'(engine_address[2:0]);
            word[lane*8 +: 8] = offset >= 0 && offset < engine_length
                                ? node_memory[node_index(engine_address + 27'(offset))] : 8'h00;
          end
          if (corrupt_read && memory_reads == 5 && response_beat == 0) word[63] = ~word[63];
          host_response_data <= word;
          host_response_last <= response_beat == engine_beats_read() - 1;
        end
      end else host_response_valid <= 1'b0;

      if (stall_beat > 0 && engine_state == ENGINE_DATA && engine_beat >= stall_beat) engine_stalled = 1'b1;
      host_request_ready <= (engine_state == ENGINE_HEADER || engine_state == ENGINE_DATA) && !engine_stalled
                            && random_below(100) < ready_percent;
    end
  end

  function automatic int engine_beats_read();
    return (int'(engine_address[2:0]) + engine_length + 7) / 8;
  endfunction

  // HOST SIDE
  logic [15:0] expected = 16'h0;              // the port's expected number as the host sees it
  int          response_next = 0;
  int          next_id = 1;

  task automatic wait_response(output int index, input realtime timeout);
    realtime start = $realtime;
    while (host.response_count <= response_next && $realtime - start < timeout) @(posedge clk_engine);
    if (host.response_count > response_next) index = response_next++;
    else index = -1;
  endtask

  function automatic string status_name(input logic [7:0] status);
    case (status)
      HOST_OK:            return "OK";
      HOST_BUSY:          return "BUSY";
      HOST_ADDRESS_ERROR: return "ADDRESS_ERROR";
      HOST_OUT_OF_ORDER:  return "OUT_OF_ORDER";
      HOST_MEMORY_ERROR:  return "MEMORY_ERROR";
      HOST_UNSYNCED:      return "UNSYNCED";
      HOST_QUEUE_FULL:    return "QUEUE_FULL";
      HOST_TIMEOUT:       return "TIMEOUT";
      default:            return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string answer_name(input int index);
    if (index < 0) return "nothing";
    return status_name(host.response_status[index]);
  endfunction

  // Data bytes for a write or doorbell start with a 16-bit id
  task automatic make_data(input int length, input int id);
    for (int index = 0; index < length; index++) host.request_data[index] = 8'(random32());
    if (length >= 2) begin
      host.request_data[0] = 8'(id >> 8);
      host.request_data[1] = 8'(id);
    end
  endtask

  // Sends one request and checks the echo and status of its response
  task automatic exchange(input logic [15:0] sequence_number, input logic [7:0] opcode, input logic [31:0] address,
                          input logic [15:0] length, input int data_count, input logic [7:0] status,
                          input string what, output int index);
    host.send_request(sequence_number, opcode, address, length, data_count, 1'b0, 1'b0);
    wait_response(index, RESPONSE_TIMEOUT);
    if (index < 0) begin
      check(1'b0, $sformatf("%s: no response to %0d", what, sequence_number));
      return;
    end
    check(host.response_sequence[index] == sequence_number && host.response_opcode[index] == opcode
          && host.response_address[index] == address && host.response_length[index] == length,
          $sformatf("%s: response echoes %0d/%h/%h/%0d for %0d/%h/%h/%0d", what, host.response_sequence[index],
                    host.response_opcode[index], host.response_address[index], host.response_length[index],
                    sequence_number, opcode, address, length));
    check(host.response_status[index] == status,
          $sformatf("%s: %s, expected %s", what, status_name(host.response_status[index]), status_name(status)));
  endtask

  // A request at the expected number, which then advances on OK or ADDRESS_ERROR
  task automatic transact(input logic [7:0] opcode, input logic [31:0] address, input logic [15:0] length,
                          input int data_count, input logic [7:0] status, input string what, output int index);
    exchange(expected, opcode, address, length, data_count, status, what, index);
    if (status == HOST_OK || status == HOST_ADDRESS_ERROR) expected++;
  endtask

  task automatic memory_write(input logic [26:0] address, input int length, input logic [7:0] status,
                              input string what);
    int index;
    int id = next_id++;
    make_data(length, id);
    transact(HOST_MEMORY_WRITE, {5'h0, address}, 16'(length), length, status, what, index);
    if (index >= 0 && status == HOST_OK) begin
      int mismatches = 0;
      for (int offset = 0; offset < length; offset++)
        if (node_memory[node_index(address + 27'(offset))] !== host.request_data[offset]) mismatches++;
      check(mismatches == 0, $sformatf("%s: %0d bytes differ in node memory", what, mismatches));
      if (length >= 2) check(write_executions[id] == 1, $sformatf("%s: executed %0d times", what, write_executions[id]));
    end
  endtask

  task automatic check_read_data(input int index, input logic [26:0] address, input int length, input string what);
    int mismatches = 0;
    for (int offset = 0; offset < length; offset++)
      if (host.response_bytes[(host.response_data[index] + offset) % (1 << 20)]
          !== node_memory[node_index(address + 27'(offset))]) mismatches++;
    check(mismatches == 0, $sformatf("%s: %0d of %0d read bytes differ", what, mismatches, length));
  endtask

  task automatic memory_read(input logic [26:0] address, input int length, input string what);
    int index;
    transact(HOST_MEMORY_READ, {5'h0, address}, 16'(length), 0, HOST_OK, what, index);
    if (index >= 0 && host.response_status[index] == HOST_OK) check_read_data(index, address, length, what);
  endtask

  task automatic doorbell(input int queue_pair, input bit receive, input int length, input logic [7:0] status,
                          input string what);
    int index;
    int id = next_id++;
    make_data(length, id);
    transact(HOST_DOORBELL, {15'h0, receive, 6'h0, 10'(queue_pair)}, 16'(length), length, status, what, index);
    if (index >= 0 && status == HOST_OK) begin
      check(doorbell_executions[id] == 1 && last_doorbell_queue_pair == 10'(queue_pair)
            && last_doorbell_receive == receive,
            $sformatf("%s: executed %0d times on queue pair %0d/%0d", what, doorbell_executions[id],
                      last_doorbell_queue_pair, last_doorbell_receive));
    end
  endtask

  function automatic logic [31:0] response_word(input int index, input int word);
    int base = host.response_data[index] + 4 * word;
    return {host.response_bytes[base % (1 << 20)], host.response_bytes[(base + 1) % (1 << 20)],
            host.response_bytes[(base + 2) % (1 << 20)], host.response_bytes[(base + 3) % (1 << 20)]};
  endfunction

  task automatic read_registers(input logic [15:0] address, input int count, output logic [31:0] value,
                               input string what);
    int index;
    transact(HOST_REGISTER_READ, {16'h0, address}, 16'(4 * count), 0, HOST_OK, what, index);
    value = index >= 0 ? response_word(index, 0) : 32'hx;
    if (index >= 0 && address[15:11] != 5'b00100)
      for (int word = 0; word < count; word++)
        check(response_word(index, word) == register_file[address / 4 + word],
              $sformatf("%s: register %h reads %h, holds %h", what, address + 16'(4 * word),
                        response_word(index, word), register_file[address / 4 + word]));
  endtask

  task automatic write_registers(input logic [15:0] address, input int count, input logic [7:0] status,
                                input string what);
    int index;
    for (int word = 0; word < count; word++) begin
      logic [31:0] value = {16'hC0DE, 16'(next_id++)};
      {host.request_data[4*word], host.request_data[4*word+1], host.request_data[4*word+2],
       host.request_data[4*word+3]} = value;
    end
    transact(HOST_REGISTER_WRITE, {16'h0, address}, 16'(4 * count), 4 * count, status, what, index);
  endtask

  task automatic write_registers_value(input logic [15:0] address, input logic [31:0] value, input string what);
    int index;
    {host.request_data[0], host.request_data[1], host.request_data[2], host.request_data[3]} = value;
    transact(HOST_REGISTER_WRITE, {16'h0, address}, 16'd4, 4, HOST_OK, what, index);
  endtask

  // Polls MDIO_STATUS until the access ends
  task automatic wait_mdio(input string what);
    logic [31:0] value = 32'h8000_0000;
    realtime     start = $realtime;
    while (value[31] && $realtime - start < 100_000.0) read_registers(16'h2014, 1, value, "MDIO_STATUS");
    check(!value[31], $sformatf("%s still busy after 100 us", what));
  endtask

  task automatic expect_silence(input realtime duration, input string what);
    int index;
    wait_response(index, duration);
    check(index < 0, $sformatf("%s: unexpected response %0d", what, index >= 0 ? host.response_sequence[index] : 0));
  endtask

  task automatic sync(input string what);
    int index;
    expected = 16'(random32());
    exchange(expected, HOST_SYNC, 32'h0, 16'h0, 0, HOST_OK, what, index);
    expected++;
  endtask

  int cut_frames_base;                        // bad response frames before the cuts

  // MDIO PHY
  // It samples on the rising edge of MDC and, in a read, drives the second
  // turnaround bit and the data after the rising edges before them.
  logic [15:0] phy_registers [32];
  logic [31:0] mdio_command;                  // ST, OP, PHYAD, REGAD, TA, data
  int          mdio_bits   = 0;
  int          mdio_frames = 0;
  int          mdio_errors = 0;
  realtime     mdc_rise_time = 0.0;
  realtime     mdc_period    = 0.0;
  logic [15:0] mdio_read_value;

  initial for (int index = 0; index < 32; index++) phy_registers[index] = 16'h7000 + 16'(index);

  always @(mdio_out)
    if (mdc && mdio_drive) begin
      mdio_errors++;
      $display("MDIO changed while MDC was high at %0.1f ns", $realtime);
    end

  always @(posedge mdc) begin
    int position;
    mdc_period    = $realtime - mdc_rise_time;
    mdc_rise_time = $realtime;
    if (mdio_bits < 32) begin
      if (mdio_drive && mdio_out) mdio_bits++;
      else mdio_bits = 0;
    end else begin
      position = mdio_bits - 32;
      mdio_command[31 - position] = mdio_drive ? mdio_out : mdio_in;
      mdio_bits++;
      if (position >= 14 && mdio_command[29:28] == 2'b10 && mdio_drive) begin
        mdio_errors++;
        $display("MDIO driven by the port in bit %0d of a read", position);
      end
      if (position == 14 && mdio_command[29:28] == 2'b10) begin
        mdio_read_value = phy_registers[mdio_command[22:18]];
        mdio_in <= 1'b0;
      end else if (position >= 15 && position < 31 && mdio_command[29:28] == 2'b10)
        mdio_in <= mdio_read_value[30 - position];
      else if (position == 31) begin
        if (mdio_command[29:28] == 2'b01) begin
          if (mdio_command[17:16] != 2'b10) mdio_errors++;
          phy_registers[mdio_command[22:18]] = mdio_command[15:0];
        end
        mdio_frames++;
        mdio_bits = 0;
        mdio_in <= 1'b1;
      end
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Only the four-state simulator can see these. The reduction stands in
  // for $isunknown, which Icarus misreports on a concatenation.
  int unknown_outputs = 0;

  always @(posedge clk_engine)
    if (!chip_reset_engine && (^{master_request, host_request_valid, host_response_ready, register_acknowledge,
                                 phy_reset_n, mdc, mdio_drive}) === 1'bx) begin
      unknown_outputs++;
      if (unknown_outputs <= 3)
        $display("unknown control output at %0.1f ns: master_request %b, host_request_valid %b, host_response_ready %b, register_acknowledge %b, phy_reset_n %b, mdc %b, mdio_drive %b",
                 $realtime, master_request, host_request_valid, host_response_ready, register_acknowledge,
                 phy_reset_n, mdc, mdio_drive);
    end

  always @(posedge clk_memory)
    if (!chip_reset_memory && !reset_ethernet_tx && (^{rgmii_tx_clock, rgmii_tx_control}) === 1'bx) begin
      unknown_outputs++;
      if (unknown_outputs <= 3)
        $display("unknown control output at %0.1f ns: rgmii_tx_clock %b, rgmii_tx_control %b", $realtime,
                 rgmii_tx_clock, rgmii_tx_control);
    end

  // Engine reset while the engine holds a whole request
  task automatic engine_reset_in_flight(input logic [7:0] opcode, input string what);
    int index;
    make_data(1024, next_id++);
    ready_percent = 100;
    fork
      host.send_request(expected, opcode, opcode == HOST_MEMORY_READ ? 32'h0C00 : 32'd17, 16'd1024,
                        opcode == HOST_MEMORY_READ ? 0 : 1024, 1'b0, 1'b0);
      begin
        while (engine_state != ENGINE_WAIT) @(posedge clk_engine);
        engine_delay = 200;
        repeat (20) @(posedge clk_engine);
        engine_in_reset = 1'b1;
      end
    join
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_BUSY,
          $sformatf("engine reset while the engine works on a %s: not answered BUSY", what));
    repeat (50) @(posedge clk_engine);
    engine_in_reset = 1'b0;
    ready_percent = 70;
  endtask

  // WATCHDOG
  initial begin
    #(60_000_000.0);
    $display("FAIL: time-out at %0.1f ns", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  // RANDOM TRAFFIC WITH RETRANSMISSION
  // The host keeps up to eight requests in flight, loses some requests and
  // responses on purpose and resends everything unanswered from the oldest
  // one after a silence. Reads use a region that this traffic never writes,
  // so a read executed twice still returns the same bytes.
  localparam int STRESS_SLOTS  = 64;
  localparam int STRESS_WINDOW = 8;

  int          stress_kind    [STRESS_SLOTS];
  logic [26:0] stress_address [STRESS_SLOTS];
  int          stress_length  [STRESS_SLOTS];
  int          stress_id      [STRESS_SLOTS];
  bit          stress_answered [STRESS_SLOTS];
  int          stress_write_ids    [$];
  int          stress_doorbell_ids [$];
  int          stress_registers    [$];
  int          stress_register_next = 0;
  int          stress_resends = 0;
  int          stress_fault_percent = 4;

  task automatic stress_send(input logic [15:0] sequence_number, input bit first_time);
    int  slot = sequence_number % STRESS_SLOTS;
    int  dice = int'(random_below(100));
    bit  drop = dice < stress_fault_percent;
    bit  corrupt = dice >= stress_fault_percent && dice < 2 * stress_fault_percent;
    if (dice >= 2 * stress_fault_percent && dice < 3 * stress_fault_percent) host.drop_responses++;
    if (first_time) begin
      logic [7:0]  opcode;
      logic [31:0] address;
      case (stress_kind[slot])
        0: begin
          make_data(stress_length[slot], stress_id[slot]);
          opcode = HOST_MEMORY_WRITE;
          address = {5'h0, stress_address[slot]};
        end
        1: begin
          opcode = HOST_MEMORY_READ;
          address = {5'h0, stress_address[slot]};
        end
        2: begin
          make_data(stress_length[slot], stress_id[slot]);
          opcode = HOST_DOORBELL;
          address = 32'(stress_id[slot] % 1000);
        end
        default: begin
          {host.request_data[0], host.request_data[1], host.request_data[2], host.request_data[3]} =
            {16'hC0DE, 16'(stress_id[slot])};
          opcode = HOST_REGISTER_WRITE;
          address = {5'h0, stress_address[slot]};
        end
      endcase
      host.send_request(sequence_number, opcode, address, 16'(stress_length[slot]),
                        stress_kind[slot] == 1 ? 0 : stress_length[slot], corrupt, drop);
    end else begin
      stress_resends++;
      if (!drop) host.retransmit(sequence_number);
    end
  endtask

  task automatic stress_create(input logic [15:0] sequence_number);
    int slot = sequence_number % STRESS_SLOTS;
    stress_kind[slot]     = int'(random_below(4));
    stress_answered[slot] = 1'b0;
    stress_id[slot]       = next_id++;
    case (stress_kind[slot])
      0: begin
        stress_length[slot]  = 2 + int'(random_below(255));
        stress_address[slot] = 27'h3_0000 + 27'(random_below(32'hFE00));
        stress_write_ids.push_back(stress_id[slot]);
      end
      1: begin
        stress_length[slot]  = 1 + int'(random_below(256));
        stress_address[slot] = 27'h2_0000 + 27'(random_below(32'hF00));
      end
      2: begin
        stress_length[slot]  = 32 * (1 + int'(random_below(4)));
        stress_doorbell_ids.push_back(stress_id[slot]);
      end
      default: begin
        stress_length[slot]  = 4;
        stress_address[slot] = 27'(16'h4000 + 16'(stress_register_next / 64) * 16'h800
                                   + 16'(4 * (stress_register_next % 64)));
        stress_registers.push_back(int'(stress_address[slot]) / 4);
        stress_register_next = (stress_register_next + 1) % 512;
      end
    endcase
    stress_send(sequence_number, 1'b1);
  endtask

  task automatic stress(input int requests, input string what);
    logic [15:0] oldest = expected;
    logic [15:0] next   = expected;
    int          created = 0;
    int          index;
    int          slot;
    realtime     progress = $realtime;
    realtime     start    = $realtime;
    bit          stuck    = 1'b0;
    while ((created < requests || oldest != next) && !stuck) begin
      if (created < requests && 16'(next - oldest) < 16'(STRESS_WINDOW)) begin
        stress_create(next);
        next++;
        created++;
      end
      while (host.response_count > response_next) begin
        index = response_next++;
        slot  = host.response_sequence[index] % STRESS_SLOTS;
        if (16'(host.response_sequence[index] - oldest) < 16'(next - oldest)) begin
          if (host.response_status[index] == HOST_OK && !stress_answered[slot]) begin
            stress_answered[slot] = 1'b1;
            progress = $realtime;
            if (stress_kind[slot] == 1) check_read_data(index, stress_address[slot], stress_length[slot], what);
          end else if (host.response_status[index] != HOST_OK && host.response_status[index] != HOST_OUT_OF_ORDER)
            check(1'b0, $sformatf("%s: %0d answered %s", what, host.response_sequence[index],
                                  status_name(host.response_status[index])));
        end else if (host.response_status[index] != HOST_OK)
          check(1'b0, $sformatf("%s: answered request %0d refused as %s", what, host.response_sequence[index],
                                status_name(host.response_status[index])));
      end
      while (oldest != next && stress_answered[oldest % STRESS_SLOTS]) oldest++;
      if ($realtime - progress > 40_000.0) begin
        for (logic [15:0] resend = oldest; resend != next; resend++)
          if (!stress_answered[resend % STRESS_SLOTS]) stress_send(resend, 1'b0);
        progress = $realtime;
      end
      if ($realtime - start > 20_000_000.0) stuck = 1'b1;
      @(posedge clk_engine);
    end
    check(!stuck, $sformatf("%s: %0d requests unanswered after 20 ms", what, 16'(next - oldest)));
    expected = next;
    $display("%s: %0d requests, %0d resent, in %0.1f us", what, requests, stress_resends, ($realtime - start) / 1000.0);
  endtask

  task automatic check_exactly_once(input string what);
    int wrong = 0;
    foreach (stress_write_ids[entry]) if (write_executions[stress_write_ids[entry]] != 1) wrong++;
    foreach (stress_doorbell_ids[entry]) if (doorbell_executions[stress_doorbell_ids[entry]] != 1) wrong++;
    foreach (stress_registers[entry]) if (register_writes[stress_registers[entry]] != 1) wrong++;
    check(wrong == 0, $sformatf("%s: %0d of %0d state-changing requests not executed exactly once", what, wrong,
                                stress_write_ids.size() + stress_doorbell_ids.size() + stress_registers.size()));
    stress_write_ids.delete();
    stress_doorbell_ids.delete();
    for (int index = 0; index < 8192; index++) register_writes[index] = 0;
    stress_registers.delete();
  endtask

  // RESET HELPERS
  task automatic release_resets();
    @(posedge clk_engine);
    reset_host <= 1'b0;
    @(posedge clk_memory);
    reset_ethernet_tx <= 1'b0;
    reset_request_ethernet_rx = 1'b0;
  endtask

  int slow_register = 0;                      // cycles added to the next register access

  always @(posedge clk_engine)
    if (slow_register > 0 && register_open && !register_forward && register_delay < slow_register) begin
      register_delay = slow_register;
      slow_register  = 0;
    end

  function automatic int total_writes();
    int total = 0;
    for (int id = 0; id < 65536; id++) total += write_executions[id];
    return total;
  endfunction

  function automatic int total_register_accesses();
    int total = 0;
    for (int index = 0; index < 8192; index++) total += register_writes[index] + register_reads[index];
    return total;
  endfunction

  // PHASES
  // Each phase runs in a process of its own, because Verilator 5.046 splits
  // a long process and loses the fork state of its later forks.
  task automatic opcodes();
    int          index;
    logic [31:0] value;
    logic [15:0] sequence_number;

    // Synchronization
    exchange(16'd7, HOST_REGISTER_READ, 32'h0000_0000, 16'd4, 0, HOST_UNSYNCED, "request before SYNC", index);
    sync("first SYNC");
    sequence_number = expected - 16'd1;
    host.retransmit(sequence_number);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK, "retransmitted SYNC not answered OK");
    make_data(32, next_id++);
    exchange(sequence_number, HOST_MEMORY_WRITE, 32'h0100, 16'd32, 32, HOST_OUT_OF_ORDER,
             "write at the number of the cached SYNC", index);
    read_registers(16'h200C, 1, value, "STATUS");
    check(value[0] && value[31:16] == expected - 16'd1,
          $sformatf("STATUS %h with the expected number %h", value, expected - 16'd1));
    read_registers(16'h2000, 2, value, "MAC_HIGH and MAC_LOW");
    index = response_next - 1;
    check(response_word(index, 0) == 32'h0000_0257 && response_word(index, 1) == 32'h4E49_4300,
          $sformatf("own address registers %h %h", response_word(index, 0), response_word(index, 1)));

    // Every opcode
    write_registers(16'h0008, 1, HOST_OK, "register write");
    read_registers(16'h0008, 1, value, "register read");
    last_register_written = '0;
    register_order_check  = 1'b1;
    write_registers(16'h4010, 4, HOST_OK, "four-register write");
    register_order_check  = 1'b0;
    check(register_order_errors == 0 && register_writes[16'h401C / 4] == 1,
          "four-register write not made one register at a time in address order");
    read_registers(16'h4010, 4, value, "four-register read");
    memory_write(27'h0100, 1, HOST_OK, "memory write of 1 byte");
    memory_write(27'h0201, 7, HOST_OK, "memory write of 7 bytes at 1");
    memory_write(27'h0307, 9, HOST_OK, "memory write of 9 bytes at 7");
    memory_write(27'h0400, 8, HOST_OK, "memory write of 8 bytes");
    memory_write(27'h1003, 100, HOST_OK, "memory write of 100 bytes at 3");
    memory_write(27'h2000, 1024, HOST_OK, "memory write of 1 KB");
    memory_write(27'h3005, 1024, HOST_OK, "memory write of 1 KB at 5");
    memory_write(27'h7FF_FC00, 1024, HOST_OK, "memory write up to the top of node memory");
    memory_read(27'h0100, 1, "memory read of 1 byte");
    memory_read(27'h0201, 7, "memory read of 7 bytes at 1");
    memory_read(27'h0307, 9, "memory read of 9 bytes at 7");
    memory_read(27'h1003, 100, "memory read of 100 bytes at 3");
    memory_read(27'h3005, 1024, "memory read of 1 KB at 5");
    memory_read(27'h7FF_FC00, 1024, "memory read up to the top of node memory");
    doorbell(5, 1'b0, 64, HOST_OK, "send doorbell");
    doorbell(7, 1'b1, 1024, HOST_OK, "receive doorbell of 1 KB");
    doorbell(full_queue_pair, 1'b0, 32, HOST_QUEUE_FULL, "doorbell to a full queue");
    doorbell(9, 1'b0, 32, HOST_OK, "doorbell after QUEUE_FULL at the same number");
  endtask

  task automatic window_and_cache();
    int          index;
    int          first;
    int          writes_before;
    int          reads_before;
    int          registers_before;
    int          write_id;
    int          doorbell_id;
    int          ids [16];

    // Window of 16 requests in flight
    first = expected;
    for (int step = 0; step < 16; step++) begin
      ids[step] = next_id++;
      make_data(64, ids[step]);
      host.send_request(expected + 16'(step), HOST_MEMORY_WRITE, 32'h8000 + 32'(64 * step), 16'd64, 64, 1'b0, 1'b0);
    end
    for (int step = 0; step < 16; step++) begin
      wait_response(index, RESPONSE_TIMEOUT);
      check(index >= 0 && host.response_sequence[index] == 16'(first + step) && host.response_status[index] == HOST_OK,
            $sformatf("window: response %0d of 16 is %0d %s", step, index >= 0 ? host.response_sequence[index] : -1,
                      answer_name(index)));
    end
    expected = 16'(first + 16);

    // Status cache
    for (int step = 0; step < 16; step++) begin
      host.retransmit(16'(first + step));
      wait_response(index, RESPONSE_TIMEOUT);
      check(index >= 0 && host.response_status[index] == HOST_OK,
            $sformatf("cache: retransmission %0d answered %s", first + step,
                      answer_name(index)));
      check(write_executions[ids[step]] == 1,
            $sformatf("cache: write %0d executed %0d times", first + step, write_executions[ids[step]]));
    end
    host.retransmit(16'(first - 1));
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OUT_OF_ORDER,
          "cache: a request 17 before the expected number is not OUT_OF_ORDER");

    memory_read(27'h8000, 64, "read before its retransmission");
    reads_before = memory_reads;
    host.retransmit(expected - 16'd1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK && memory_reads == reads_before + 1,
          "cache: a retransmitted read is not executed again");
    if (index >= 0) check_read_data(index, 27'h8000, 64, "retransmitted read");

    registers_before = total_register_accesses();
    write_registers(16'h2800, 1, HOST_ADDRESS_ERROR, "register write to an unmapped address");
    host.retransmit(expected - 16'd1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_ADDRESS_ERROR,
          "cache: ADDRESS_ERROR not returned from the cache");
    check(total_register_accesses() == registers_before, "cache: unmapped register accessed again");

    // Gap and dropped requests
    writes_before = total_writes();
    make_data(32, next_id++);
    exchange(expected + 16'd1, HOST_MEMORY_WRITE, 32'h9000, 16'd32, 32, HOST_OUT_OF_ORDER, "gap of one", index);
    check(total_writes() == writes_before, "gap: a request after a gap was executed");
    write_id = next_id++;
    make_data(32, write_id);
    host.send_request(expected, HOST_MEMORY_WRITE, 32'h9100, 16'd32, 32, 1'b0, 1'b1);
    doorbell_id = next_id++;
    make_data(32, doorbell_id);
    exchange(expected + 16'd1, HOST_DOORBELL, 32'd11, 16'd32, 32, HOST_OUT_OF_ORDER, "request after a dropped one",
             index);
    host.retransmit(expected);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK, "dropped request: resent write not OK");
    host.retransmit(expected + 16'd1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK, "dropped request: resent doorbell not OK");
    check(write_executions[write_id] == 1 && doorbell_executions[doorbell_id] == 1,
          "dropped request: write or doorbell not executed exactly once");
    expected += 16'd2;

    // Dropped responses
    write_id = next_id++;
    make_data(64, write_id);
    host.drop_responses = 1;
    host.send_request(expected, HOST_MEMORY_WRITE, 32'h9200, 16'd64, 64, 1'b0, 1'b0);
    expect_silence(30_000.0, "dropped response");
    host.retransmit(expected);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK && write_executions[write_id] == 1,
          "dropped response: write not answered from the cache");
    expected++;
    reads_before = memory_reads;
    host.drop_responses = 1;
    host.send_request(expected, HOST_MEMORY_READ, 32'h9200, 16'd64, 0, 1'b0, 1'b0);
    expect_silence(30_000.0, "dropped read response");
    host.retransmit(expected);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK && memory_reads == reads_before + 2,
          "dropped response: read not executed again");
    if (index >= 0) check_read_data(index, 27'h9200, 64, "read after a dropped response");
    expected++;
  endtask

  task automatic frames_and_registers();
    int          index;
    int          first;
    int          writes_before;
    int          write_id;
    int          ids [16];
    logic [31:0] value;
    logic [31:0] fcs_errors;
    logic [31:0] ignored_before;
    logic [31:0] size_errors;
    logic [31:0] counters_before [9];
    logic [31:0] change;
    logic [31:0] wanted;

    // Frame errors
    read_registers(16'h2024, 1, fcs_errors, "FCS_ERRORS");
    write_id = next_id++;
    make_data(64, write_id);
    host.send_request(expected, HOST_MEMORY_WRITE, 32'h9300, 16'd64, 64, 1'b1, 1'b0);
    expect_silence(30_000.0, "bad FCS");
    host.build_request(expected, HOST_MEMORY_WRITE, 32'h9300, 16'd64, 64, host.PORT_ADDRESS);
    host.send_frame(7, 1'b0, 40);
    expect_silence(30_000.0, "RX_ER in a frame");
    check(write_executions[write_id] == 0, "frame errors: a bad frame was executed");
    read_registers(16'h2024, 1, value, "FCS_ERRORS");
    check(value == fcs_errors + 2, $sformatf("FCS_ERRORS went from %0d to %0d after two bad frames", fcs_errors, value));
    read_registers(16'h202C, 1, ignored_before, "FRAMES_IGNORED");
    make_data(64, write_id);
    host.build_request(expected, HOST_MEMORY_WRITE, 32'h9300, 16'd64, 64, 48'h02_00_00_00_00_99);
    host.send_frame(7, 1'b0, -1);
    expect_silence(30_000.0, "frame for another address");
    read_registers(16'h202C, 1, value, "FRAMES_IGNORED");
    check(value == ignored_before + 1, "FRAMES_IGNORED did not count a frame for another address");
    make_data(64, write_id);
    host.build_request(expected, HOST_MEMORY_WRITE, 32'h9300, 16'd64, 64, 48'hFF_FF_FF_FF_FF_FF);
    host.send_frame(3, 1'b0, -1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK && write_executions[write_id] == 1,
          "broadcast frame with a 3-byte preamble not executed");
    expected++;
    host.build_request(expected, HOST_REGISTER_READ, 32'h0000, 16'd4, 0, host.PORT_ADDRESS);
    host.send_frame(0, 1'b0, -1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK, "frame without preamble not executed");
    expected++;
    read_registers(16'h202C, 1, ignored_before, "FRAMES_IGNORED");
    host.build_request(expected, HOST_REGISTER_READ, 32'h0000, 16'd4, 0, host.PORT_ADDRESS);
    {host.frame_bytes[12], host.frame_bytes[13]} = 16'h0800;
    host.send_frame(7, 1'b0, -1);
    expect_silence(30_000.0, "frame with another EtherType");
    read_registers(16'h202C, 1, value, "FRAMES_IGNORED");
    check(value == ignored_before + 1, "FRAMES_IGNORED did not count a frame with another EtherType");
    writes_before = host.other_frames;
    host.build_request(expected, HOST_REGISTER_READ, 32'h0000, 16'd4, 0, host.PORT_ADDRESS);
    {host.frame_bytes[6], host.frame_bytes[7], host.frame_bytes[8], host.frame_bytes[9], host.frame_bytes[10],
     host.frame_bytes[11]} = 48'h02_48_4F_53_54_02;
    host.send_frame(7, 1'b0, -1);
    expect_silence(30_000.0, "request from a second host");
    check(host.other_frames == writes_before + 1 && host.last_other_destination == 48'h02_48_4F_53_54_02,
          $sformatf("response to a second host went to %h", host.last_other_destination));
    expected++;

    // Size errors
    read_registers(16'h2028, 1, size_errors, "SIZE_ERRORS");
    make_data(64, next_id++);
    host.build_request(expected, HOST_REGISTER_READ, 32'h0000, 16'd4, 0, host.PORT_ADDRESS);
    host.frame_length = 40;
    host.send_frame(7, 1'b0, -1);
    host.build_request(expected, HOST_MEMORY_WRITE, 32'h9400, 16'd1024, 1024, host.PORT_ADDRESS);
    for (int extra = 0; extra < 8; extra++) host.frame_bytes[host.frame_length++] = 8'hA5;
    host.send_frame(7, 1'b0, -1);
    expect_silence(30_000.0, "frames of 44 and 1,058 bytes");
    read_registers(16'h2028, 1, value, "SIZE_ERRORS");
    check(value == size_errors + 2, $sformatf("SIZE_ERRORS went from %0d to %0d after two bad sizes", size_errors,
                                              value));

    // Counters over four requests with known outcomes
    read_registers(16'h2020, 9, value, "counters before");
    index = response_next - 1;
    for (int word = 0; word < 9; word++) counters_before[word] = response_word(index, word);
    memory_write(27'h9500, 16, HOST_OK, "write counted as OK");
    make_data(16, next_id++);
    exchange(expected + 16'd3, HOST_MEMORY_WRITE, 32'h9500, 16'd16, 16, HOST_OUT_OF_ORDER, "gap counted as refused",
             index);
    host.retransmit(expected - 16'd1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK, "retransmission counted not answered OK");
    transact(HOST_MEMORY_READ, 32'h9500, 16'd0, 0, HOST_ADDRESS_ERROR, "address error counted as refused", index);
    read_registers(16'h2020, 9, value, "counters after");
    index = response_next - 1;
    for (int word = 0; word < 9; word++) begin
      change = response_word(index, word) - counters_before[word];
      case (word)
        0:       wanted = 5;                  // FRAMES_RECEIVED
        5:       wanted = 5;                  // REQUESTS
        6:       wanted = 2;                  // REQUESTS_REFUSED
        7:       wanted = 1;                  // RETRANSMISSIONS
        8:       wanted = 5;                  // FRAMES_SENT
        default: wanted = 0;                  // error and drop counters
      endcase
      check(change == wanted, $sformatf("counter %h moved by %0d over four requests, expected %0d",
                                        16'h2020 + 16'(4 * word), change, wanted));
    end

    // Receive clock stopped between frames
    host.clock_running = 1'b0;
    #(2_000.0);
    check(ethernet_rx_clock_present, "receive clock reported lost 2 us after it stopped, before 127 engine cycles");
    #(1_500.0);
    check(!ethernet_rx_clock_present, "receive clock still reported present 3.5 us after it stopped");
    host.clock_running = 1'b1;
    #(5_000.0);
    check(ethernet_rx_clock_present, "receive clock not reported again 5 us after it returned");
    memory_read(27'h9500, 16, "read after the receive clock returned");

    // MDIO read and write
    write_registers_value(16'h2010, {5'h0, 1'b1, 5'd5, 5'd2, 16'h0}, "MDIO read command");
    write_registers_value(16'h2010, {5'h0, 1'b0, 5'd5, 5'd9, 16'hBEEF}, "MDIO command while one runs");
    wait_mdio("MDIO read");
    read_registers(16'h2014, 1, value, "MDIO_STATUS after the read");
    check(value[31] == 1'b0 && value[15:0] == 16'h7002 && mdio_frames == 1 && mdio_command[27:18] == {5'd5, 5'd2},
          $sformatf("MDIO read: status %h after %0d frames to %0d/%0d", value, mdio_frames, mdio_command[27:23],
                    mdio_command[22:18]));
    check(mdc_period > 479.0 && mdc_period < 481.0, $sformatf("MDC period %0.1f ns", mdc_period));
    write_registers_value(16'h2010, {5'h0, 1'b0, 5'd5, 5'd4, 16'h1234}, "MDIO write command");
    wait_mdio("MDIO write");
    check(mdio_frames == 2 && phy_registers[4] == 16'h1234 && phy_registers[9] == 16'h7009,
          $sformatf("MDIO write: %0d frames, register 4 holds %h", mdio_frames, phy_registers[4]));
    check(mdio_errors == 0, $sformatf("%0d MDIO timing or direction errors", mdio_errors));

    // PHY reset bit and an unmapped host register
    write_registers_value(16'h2008, 32'h1, "CONTROL with PHY_RESET");
    check(!phy_reset_n, "phy_reset_n not low with PHY_RESET set");
    read_registers(16'h2008, 1, value, "CONTROL");
    check(value == 32'h1, $sformatf("CONTROL reads %h", value));
    write_registers_value(16'h2008, 32'h0, "CONTROL cleared");
    check(phy_reset_n, "phy_reset_n not high with PHY_RESET clear");
    transact(HOST_REGISTER_READ, 32'h2018, 16'd4, 0, HOST_ADDRESS_ERROR, "unmapped host-port register", index);

    // A preamble byte other than 0x55 drops the carrier
    make_data(64, next_id++);
    host.build_request(expected, HOST_MEMORY_WRITE, 32'h9600, 16'd64, 64, host.PORT_ADDRESS);
    host.third_preamble_byte = 8'hAA;
    host.send_frame(7, 1'b0, -1);
    host.third_preamble_byte = 8'h55;
    expect_silence(30_000.0, "frame with a bad preamble byte");
    memory_read(27'h9500, 16, "read after a frame with a bad preamble byte");

    // Receive ring overflow while the engine is slow
    ready_percent = 2;
    read_registers(16'h2030, 1, value, "FRAMES_DROPPED");
    read_registers(16'h202C, 1, ignored_before, "FRAMES_IGNORED");
    first = expected;
    for (int step = 0; step < 6; step++) begin
      ids[step] = next_id++;
      make_data(1024, ids[step]);
      host.send_request(expected + 16'(step), HOST_MEMORY_WRITE, 32'hA000 + 32'(1024 * step), 16'd1024, 1024,
                        1'b0, 1'b0);
    end
    ready_percent = 70;
    for (int round = 0; round < 4; round++) begin
      wait_response(index, 60_000.0);
      while (index >= 0) begin
        if (host.response_status[index] == HOST_OK && host.response_sequence[index] == expected) expected++;
        wait_response(index, 30_000.0);
      end
      for (logic [15:0] resend = expected; resend != first + 16'd6; resend++) host.retransmit(resend);
    end
    check(expected == first + 16'd6, $sformatf("ring overflow: %0d of 6 writes done", expected - first));
    for (int step = 0; step < 6; step++)
      check(write_executions[ids[step]] == 1,
            $sformatf("ring overflow: write %0d executed %0d times", step, write_executions[ids[step]]));
    read_registers(16'h2030, 1, fcs_errors, "FRAMES_DROPPED");
    check(fcs_errors > value, "FRAMES_DROPPED did not count the frames lost to a full ring");
    read_registers(16'h202C, 1, value, "FRAMES_IGNORED");
    check(value == ignored_before, $sformatf("ring overflow: FRAMES_IGNORED went from %0d to %0d", ignored_before,
                                             value));

    // A frame that finds the ring exactly full. Three 1,024-byte writes and
    // an 896-byte write take 512 words while the engine takes nothing, and
    // the fifth frame finds no room at its first word.
    read_registers(16'h2030, 1, value, "FRAMES_DROPPED");
    read_registers(16'h202C, 1, ignored_before, "FRAMES_IGNORED");
    ready_percent = 0;
    first = expected;
    for (int step = 0; step < 5; step++) begin
      ids[step] = next_id++;
      make_data(step < 3 ? 1024 : step == 3 ? 896 : 64, ids[step]);
      host.send_request(expected + 16'(step), HOST_MEMORY_WRITE, 32'hC000 + 32'(1024 * step),
                        step < 3 ? 16'd1024 : step == 3 ? 16'd896 : 16'd64, step < 3 ? 1024 : step == 3 ? 896 : 64,
                        1'b0, 1'b0);
    end
    ready_percent = 70;
    for (int round = 0; round < 4; round++) begin
      wait_response(index, 60_000.0);
      while (index >= 0) begin
        if (host.response_status[index] == HOST_OK && host.response_sequence[index] == expected) expected++;
        wait_response(index, 30_000.0);
      end
      for (logic [15:0] resend = expected; resend != first + 16'd5; resend++) host.retransmit(resend);
    end
    check(expected == first + 16'd5, $sformatf("full ring: %0d of 5 writes done", expected - first));
    for (int step = 0; step < 5; step++)
      check(write_executions[ids[step]] == 1,
            $sformatf("full ring: write %0d executed %0d times", step, write_executions[ids[step]]));
    read_registers(16'h2030, 1, fcs_errors, "FRAMES_DROPPED");
    read_registers(16'h202C, 1, change, "FRAMES_IGNORED");
    check(fcs_errors == value + 1 && change == ignored_before,
          $sformatf("full ring: FRAMES_DROPPED up by %0d and FRAMES_IGNORED by %0d, 1 and 0 expected",
                    fcs_errors - value, change - ignored_before));
  endtask

  task automatic refusals();
    int          index;
    int          writes_before;
    int          reads_before;
    int          doorbells_before;
    int          registers_before;

    // Address errors
    writes_before           = total_writes();
    reads_before     = memory_reads;
    doorbells_before = doorbell_count;
    registers_before = total_register_accesses();
    transact(HOST_REGISTER_READ, 32'h0002, 16'd4, 0, HOST_ADDRESS_ERROR, "unaligned register read", index);
    transact(HOST_REGISTER_READ, 32'h0008, 16'd6, 0, HOST_ADDRESS_ERROR, "register read of 6 bytes", index);
    make_data(8, 0);
    transact(HOST_REGISTER_WRITE, 32'h07FC, 16'd8, 8, HOST_ADDRESS_ERROR, "register write across 2 KB", index);
    transact(HOST_MEMORY_READ, 32'h0100, 16'd0, 0, HOST_ADDRESS_ERROR, "memory read of 0 bytes", index);
    transact(HOST_MEMORY_READ, 32'h0100, 16'd1025, 0, HOST_ADDRESS_ERROR, "memory read of 1,025 bytes", index);
    make_data(32, next_id++);
    transact(HOST_MEMORY_WRITE, 32'h7FF_FFF0, 16'd32, 32, HOST_ADDRESS_ERROR, "memory write over the top", index);
    transact(HOST_MEMORY_READ, 32'h800_0000, 16'd4, 0, HOST_ADDRESS_ERROR, "memory read above node memory", index);
    make_data(48, next_id++);
    transact(HOST_DOORBELL, 32'd5, 16'd48, 48, HOST_ADDRESS_ERROR, "doorbell of 48 bytes", index);
    for (int bit_number = 10; bit_number < 32; bit_number++)
      if (bit_number != 16) begin
        make_data(32, next_id++);
        transact(HOST_DOORBELL, 32'd5 | (32'd1 << bit_number), 16'd32, 32, HOST_ADDRESS_ERROR,
                 $sformatf("doorbell with address bit %0d", bit_number), index);
      end
    transact(8'h09, 32'h0, 16'd0, 0, HOST_ADDRESS_ERROR, "unknown opcode", index);
    host.retransmit(expected - 16'd1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_ADDRESS_ERROR,
          "unknown opcode not cached as a state-changing ADDRESS_ERROR");
    make_data(100, next_id++);
    transact(HOST_MEMORY_WRITE, 32'h9400, 16'd100, 50, HOST_ADDRESS_ERROR, "write with half its data", index);
    check(total_writes() == writes_before && memory_reads == reads_before && doorbell_count == doorbells_before
          && total_register_accesses() == registers_before, "address errors: a refused request was executed");
    exchange(expected - 16'd3, HOST_MEMORY_READ, 32'h0100, 16'd0, 0, HOST_ADDRESS_ERROR, "bad read in the window",
             index);
    memory_read(27'h0100, 1, "read at the expected number after a bad read in the window");
    make_data(8, next_id++);
    exchange(expected - 16'd1, HOST_MEMORY_WRITE, 32'h0100, 16'd8, 8, HOST_OUT_OF_ORDER,
             "write at the number of a read in the window", index);
    write_registers(16'h00F8, 4, HOST_ADDRESS_ERROR, "register write running into an unmapped register");
    check(register_writes[16'h00F8 / 4] == 1 && register_writes[16'h00FC / 4] == 1
          && register_writes[16'h0104 / 4] == 0, "registers before the failing one not written, or after it written");
  endtask

  task automatic target_resets();
    int          index;
    int          reads_before;
    int          registers_before;
    int          write_id;
    int          doorbell_id;

    // Target domains in reset
    engine_in_reset = 1'b1;
    reads_before = memory_reads;
    transact(HOST_MEMORY_READ, 32'h0100, 16'd8, 0, HOST_BUSY, "memory read with the engine in reset", index);
    make_data(32, next_id++);
    exchange(expected + 16'd1, HOST_MEMORY_WRITE, 32'h0100, 16'd32, 32, HOST_OUT_OF_ORDER, "request after BUSY", index);
    make_data(32, next_id++);
    transact(HOST_DOORBELL, 32'd3, 16'd32, 32, HOST_BUSY, "doorbell with the engine in reset", index);
    registers_before = total_register_accesses();
    write_registers(16'h4000, 1, HOST_BUSY, "engine register with the engine in reset");
    write_registers(16'h1000, 1, HOST_BUSY, "link register with the engine in reset");
    check(total_register_accesses() == registers_before, "register of a domain in reset accessed");
    write_registers(16'h0008, 1, HOST_OK, "global register with the engine in reset");
    check(memory_reads == reads_before, "BUSY: a request was executed");
    @(posedge clk_engine);
    engine_in_reset = 1'b0;
    memory_read(27'h0100, 8, "memory read in the first cycle after the engine reset");
    write_id = next_id++;
    make_data(256, write_id);
    memory_in_reset = 1'b1;
    transact(HOST_MEMORY_WRITE, 32'h0A00, 16'd256, 256, HOST_BUSY, "memory write with the memory in reset", index);
    transact(HOST_MEMORY_READ, 32'h0A00, 16'd8, 0, HOST_BUSY, "memory read with the memory in reset", index);
    transact(HOST_REGISTER_READ, 32'h3000, 16'd4, 0, HOST_BUSY, "SDRAM register with the memory in reset", index);
    doorbell(13, 1'b0, 32, HOST_OK, "doorbell with the memory in reset");
    @(posedge clk_engine);
    memory_in_reset = 1'b0;
    make_data(256, write_id);
    transact(HOST_MEMORY_WRITE, 32'h0A00, 16'd256, 256, HOST_OK, "resent write after the memory reset", index);
    check(write_executions[write_id] == 1, "BUSY was cached or the resent write not executed");

    // Engine reset with a request in flight
    write_id = next_id++;
    make_data(1024, write_id);
    fork
      host.send_request(expected, HOST_MEMORY_WRITE, 32'h0C00, 16'd1024, 1024, 1'b0, 1'b0);
      begin
        while (engine_state != ENGINE_DATA) @(posedge clk_engine);
        repeat (20) @(posedge clk_engine);
        engine_in_reset = 1'b1;
      end
    join
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_BUSY,
          "engine reset in flight: request not answered BUSY");
    repeat (50) @(posedge clk_engine);
    engine_in_reset = 1'b0;
    make_data(1024, write_id);
    transact(HOST_MEMORY_WRITE, 32'h0C00, 16'd1024, 1024, HOST_OK, "write resent after an engine reset", index);
    check(write_executions[write_id] == 1, "engine reset in flight: write not executed exactly once");

    engine_reset_in_flight(HOST_MEMORY_READ, "read");
    engine_reset_in_flight(HOST_DOORBELL, "doorbell");

    // Memory reset between a payload write and its doorbell
    write_id = next_id++;
    make_data(512, write_id);
    host.send_request(expected, HOST_MEMORY_WRITE, 32'h0E00, 16'd512, 512, 1'b0, 1'b0);
    doorbell_id = next_id++;
    make_data(64, doorbell_id);
    host.send_request(expected + 16'd1, HOST_DOORBELL, 32'd21, 16'd64, 64, 1'b0, 1'b0);
    memory_fault = 1'b1;
    while (memory_fault) @(posedge clk_engine);
    memory_in_reset = 1'b1;
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_sequence[index] == expected && host.response_status[index] == HOST_MEMORY_ERROR,
          "memory reset: payload write not answered MEMORY_ERROR");
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OUT_OF_ORDER && doorbell_executions[doorbell_id] == 0,
          "memory reset: doorbell behind a failed write not refused");
    host.retransmit(expected);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_BUSY, "memory reset: resent write not BUSY");
    host.retransmit(expected + 16'd1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OUT_OF_ORDER && doorbell_executions[doorbell_id] == 0,
          "memory reset: doorbell executed before its write");
    repeat (100) @(posedge clk_engine);
    memory_in_reset = 1'b0;
    execution_order.delete();
    host.retransmit(expected);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK, "memory reset: write not executed after the reset");
    host.retransmit(expected + 16'd1);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK, "memory reset: doorbell not executed after its write");
    check(execution_order.size() == 2 && execution_order[0] == write_id
          && execution_order[1] == 32'h1_0000 + doorbell_id && doorbell_executions[doorbell_id] == 1,
          "memory reset: doorbell not executed once after its write");
    expected += 16'd2;
  endtask

  task automatic port_resets();
    int          index;
    int          writes_before;
    int          reads_before;
    int          registers_before;
    int          write_id;
    int          error_frames_before;
    int          bad_frames_before;

    // Host-domain reset with a request in flight to the engine and a register access open
    write_id = next_id++;
    make_data(1024, write_id);
    writes_before = abandoned_requests;
    fork
      host.send_request(expected, HOST_MEMORY_WRITE, 32'h1400, 16'd1024, 1024, 1'b0, 1'b0);
      begin
        ready_percent = 20;
        while (engine_state != ENGINE_DATA) @(posedge clk_engine);
        repeat (10) @(posedge clk_engine);
        reset_host = 1'b1;
        #(1_000.0);
        @(posedge clk_engine);
        reset_host <= 1'b0;
        ready_percent = 70;
      end
    join
    exchange(expected + 16'd1, HOST_REGISTER_READ, 32'h0000, 16'd4, 0, HOST_UNSYNCED,
             "request sent as the host reset ends", index);
    for (int cycle = 0; cycle < 1000 && abandoned_requests == writes_before; cycle++) @(posedge clk_engine);
    check(write_executions[write_id] == 0 && abandoned_requests == writes_before + 1,
          "host reset: the request being sent was not finished with empty byte enables");
    sync("SYNC after a host reset");
    slow_register = 300;
    registers_before = register_writes[16'h0010 / 4];
    {host.request_data[0], host.request_data[1], host.request_data[2], host.request_data[3]} = 32'h0000_0001;
    fork
      host.send_request(expected, HOST_REGISTER_WRITE, 32'h0010, 16'd4, 4, 1'b0, 1'b0);
      begin
        while (!register_open) @(posedge clk_engine);
        repeat (20) @(posedge clk_engine);
        reset_host = 1'b1;
        #(500.0);
        @(posedge clk_engine);
        reset_host <= 1'b0;
      end
    join
    expect_silence(30_000.0, "host reset: response of the open register access");
    check(!register_open && register_writes[16'h0010 / 4] == registers_before + 1,
          "host reset: the open register access was not finished");
    sync("SYNC in the first frame after a host reset");
    memory_read(27'h1400, 64, "read after a host reset");
    error_frames_before = host.error_frames;
    bad_frames_before   = host.bad_frames;
    fork
      host.send_request(expected, HOST_MEMORY_READ, 32'h2000, 16'd1024, 0, 1'b0, 1'b0);
      begin
        while (!host.receiving) @(posedge clk_memory);
        #(1_000.0);
        reset_host = 1'b1;
        #(500.0);
        @(posedge clk_engine);
        reset_host <= 1'b0;
      end
    join
    expect_silence(30_000.0, "host reset: the response being sent");
    check(host.error_frames == error_frames_before + 1 && host.bad_frames == bad_frames_before,
          "host reset: the response being sent did not end as one frame with TX_ER");
    sync("SYNC after a host reset in mid-response");

    // Receive-domain reset in mid-frame
    write_id = next_id++;
    make_data(1024, write_id);
    fork
      host.send_request(expected, HOST_MEMORY_WRITE, 32'h1800, 16'd1024, 1024, 1'b0, 1'b0);
      begin
        #(3_000.0);
        reset_request_ethernet_rx = 1'b1;
        #(200.0);
        check(ethernet_rx_in_reset, "ethernet_rx_in_reset not set during the receive reset");
      end
    join
    reset_request_ethernet_rx = 1'b0;
    host.retransmit(expected);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_sequence[index] == expected && host.response_status[index] == HOST_OK,
          "receive reset: the frame sent as the reset ends was not executed");
    check(write_executions[write_id] == 1, "receive reset: the cut frame was executed, or the resent one twice");
    expected++;

    // Transmit-domain reset in mid-response
    cut_frames_base = host.error_frames + host.bad_frames;
    reads_before = memory_reads;
    fork
      host.send_request(expected, HOST_MEMORY_READ, 32'h2000, 16'd1024, 0, 1'b0, 1'b0);
      begin
        while (!host.receiving) @(posedge clk_memory);
        #(2_000.0);
        reset_ethernet_tx = 1'b1;
        #(200.0);
        @(posedge clk_memory);
        reset_ethernet_tx <= 1'b0;
      end
    join
    host.retransmit(expected);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_sequence[index] == expected && host.response_status[index] == HOST_OK
          && memory_reads == reads_before + 2, "transmit reset: the read sent as the reset ends was not executed again");
    check(host.error_frames + host.bad_frames == cut_frames_base + 1,
          "transmit reset: the cut response did not end as one bad frame");
    if (index >= 0) check_read_data(index, 27'h2000, 1024, "read after a transmit reset");
    expected++;
    write_id = next_id++;
    make_data(1024, write_id);
    fork
      host.send_request(expected, HOST_MEMORY_WRITE, 32'h2400, 16'd1024, 1024, 1'b0, 1'b0);
      begin
        while (write_executions[write_id] == 0) @(posedge clk_memory);
        while (!host.receiving) @(posedge clk_memory);
        reset_ethernet_tx = 1'b1;
        #(100.0);
        @(posedge clk_memory);
        reset_ethernet_tx <= 1'b0;
      end
    join
    host.retransmit(expected);
    wait_response(index, RESPONSE_TIMEOUT);
    check(index >= 0 && host.response_status[index] == HOST_OK && write_executions[write_id] == 1,
          "transmit reset: the write was not answered from the cache");
    expected++;
    memory_read(27'h2400, 16, "read after a transmit reset");
  endtask

  task automatic random_traffic();
    int          index;

    // Random traffic, then again across a receive and a transmit reset
    for (int offset = 0; offset < 32'h1000; offset += 256) memory_write(27'h2_0000 + 27'(offset), 256, HOST_OK,
                                                                        "read region for random traffic");
    check(host.error_frames + host.bad_frames == cut_frames_base + 2,
          $sformatf("%0d bad response frames where two were cut", host.error_frames + host.bad_frames
                    - cut_frames_base));
    for (int index = 0; index < 8192; index++) register_writes[index] = 0;
    cut_frames_base = host.error_frames + host.bad_frames;
    stress(400, "random traffic");
    check_exactly_once("random traffic");
    fork
      stress(400, "random traffic across receive and transmit resets");
      begin
        #(40_000.0 + real'(random_below(10_000)));
        reset_request_ethernet_rx = 1'b1;
        #(300.0);
        reset_request_ethernet_rx = 1'b0;
        #(60_000.0 + real'(random_below(10_000)));
        reset_ethernet_tx = 1'b1;
        #(300.0);
        @(posedge clk_memory);
        reset_ethernet_tx <= 1'b0;
      end
    join
    check_exactly_once("random traffic across receive and transmit resets");
  endtask

  logic [31:0] value_scratch;

  // Requests whose unit never answers. The answer must come after the bound
  // and within two frame times of it.
  localparam realtime TIMEOUT_LENGTH = 20.0 * ENGINE_TIMEOUT_CYCLES;

  task automatic expect_timeout(input logic [7:0] opcode, input logic [31:0] address, input logic [15:0] length,
                                input int data_count, input string what);
    int      index;
    realtime start;
    host.send_request(expected, opcode, address, length, data_count, 1'b0, 1'b0);
    start = $realtime;
    wait_response(index, TIMEOUT_LENGTH + 100_000.0);
    check(index >= 0 && host.response_status[index] == HOST_TIMEOUT && host.response_sequence[index] == expected,
          $sformatf("%s: %s, expected TIMEOUT", what, answer_name(index)));
    if (index >= 0)
      check($realtime - start > TIMEOUT_LENGTH && $realtime - start < TIMEOUT_LENGTH + 40_000.0,
            $sformatf("%s: answered after %0.1f us", what, ($realtime - start) / 1000.0));
  endtask

  task automatic timeouts();
    int index;
    int write_id;
    int doorbell_id;
    int writes_before;
    int reads_before;
    int abandoned_before;

    sync("before the time-outs");
    ready_percent = 100;

    // A read whose response never comes, and the late response dropped
    memory_write(27'h3000, 64, HOST_OK, "data for the time-out reads");
    engine_silent = 1'b1;
    reads_before  = memory_reads;
    expect_timeout(HOST_MEMORY_READ, 32'h3000, 16'd64, 0, "read without a response");
    write_id = next_id++;
    make_data(64, write_id);
    writes_before = total_writes();
    exchange(expected, HOST_MEMORY_WRITE, 32'h3100, 16'd64, 64, HOST_BUSY, "write while the read is owed", index);
    check(total_writes() == writes_before && write_executions[write_id] == 0, "write executed while a read is owed");
    make_data(32, next_id++);
    exchange(expected, HOST_DOORBELL, 32'd3, 16'd32, 32, HOST_BUSY, "doorbell while the read is owed", index);
    read_registers(16'h0010, 2, value_scratch, "register read while the read is owed");
    engine_silent = 1'b0;
    repeat (200) @(posedge clk_engine);
    check(memory_reads == reads_before + 1 && engine_state == ENGINE_HEADER, "late read response not taken");
    memory_read(27'h3000, 64, "read after the late response");

    // A write whose engine stops taking beats half way
    write_id = next_id++;
    make_data(1024, write_id);
    abandoned_before = abandoned_requests;
    stall_beat = 40;
    expect_timeout(HOST_MEMORY_WRITE, 32'h3400, 16'd1024, 1024, "write stalled half way");
    check(engine_stalled, "write not stalled");
    stall_beat     = 0;
    engine_stalled = 1'b0;
    repeat (400) @(posedge clk_engine);
    check(abandoned_requests == abandoned_before + 1 && write_executions[write_id] == 0,
          "stalled write not finished with clear byte enables, or executed");
    memory_write(27'h3400, 1024, HOST_OK, "write resent after its time-out");

    // A doorbell whose status never comes
    doorbell_id = next_id++;
    make_data(64, doorbell_id);
    engine_silent = 1'b1;
    expect_timeout(HOST_DOORBELL, 32'd9, 16'd64, 64, "doorbell without a status");
    exchange(expected, HOST_MEMORY_READ, 32'h3000, 16'd8, 0, HOST_BUSY, "read while the doorbell is owed", index);
    engine_silent = 1'b0;
    repeat (200) @(posedge clk_engine);
    check(doorbell_executions[doorbell_id] == 1, "timed-out doorbell not run once by the engine");
    sync("after the doorbell time-out");

    // An engine reset clears a request that is still owed
    engine_silent = 1'b1;
    expect_timeout(HOST_MEMORY_READ, 32'h3000, 16'd16, 0, "read owed across an engine reset");
    engine_in_reset = 1'b1;
    repeat (20) @(posedge clk_engine);
    engine_in_reset = 1'b0;
    engine_silent   = 1'b0;
    repeat (20) @(posedge clk_engine);
    memory_read(27'h3000, 16, "read after the engine reset");

    // A register whose block never answers stops its request
    silent_address = 16'h1008;
    for (int word = 0; word < 4; word++) register_writes[16'h1000 / 4 + word] = 0;
    make_data(16, next_id++);
    expect_timeout(HOST_REGISTER_WRITE, 32'h1000, 16'd16, 16, "register write into a silent register");
    check(register_writes[16'h1000 / 4] == 1 && register_writes[16'h1004 / 4] == 1
          && register_writes[16'h1008 / 4] == 0 && register_writes[16'h100C / 4] == 0,
          "registers around the silent one");
    expect_timeout(HOST_REGISTER_READ, 32'h1008, 16'd4, 0, "register read of a silent register");
    silent_address = 16'hFFFF;
    write_registers(16'h1000, 4, HOST_OK, "register write resent");
    ready_percent = 70;
  endtask

  int phase = 0;
  bit timeouts_only;                          // run the time-out phase alone

  initial begin wait (phase == 1); opcodes();              phase = 2; end
  initial begin wait (phase == 2); window_and_cache();     phase = 3; end
  initial begin wait (phase == 3); frames_and_registers(); phase = 4; end
  initial begin wait (phase == 4); refusals();             phase = 5; end
  initial begin wait (phase == 5); target_resets();        phase = 6; end
  initial begin wait (phase == 6); port_resets();          phase = 7; end
  initial begin wait (phase == 7); random_traffic();       phase = 8; end
  initial begin wait (phase == 8); timeouts();             phase = 9; end

  initial begin
    int seed;

    // Power-up
    if ($value$plusargs("seed=%d", seed)) random_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    corrupt_read = $test$plusargs("corrupt");
    #(300.0);
    chip_reset_engine = 1'b0;
    chip_reset_memory = 1'b0;
    release_resets();
    #(2_000.0);

    timeouts_only = $test$plusargs("timeouts_only");
    phase = timeouts_only ? 8 : 1;
    wait (phase == 9);

    // Bus and line checks
    check(engine_protocol_errors == 0, $sformatf("%0d errors on the host request stream", engine_protocol_errors));
    check(register_protocol_errors == 0, $sformatf("%0d errors on the register bus", register_protocol_errors));
    check(unknown_outputs == 0, $sformatf("unknown control outputs in %0d cycles", unknown_outputs));
    check(host.gap_errors == 0 && host.other_frames == (timeouts_only ? 0 : 1),
          "transmit gaps, or frames for another host beside the one answer to a second host");
    check(host.error_frames + host.bad_frames <= cut_frames_base + 1,
          $sformatf("%0d bad response frames where at most one was cut",
                    host.error_frames + host.bad_frames - cut_frames_base));
    $display("host: %0d frames sent, %0d good responses, %0d memory reads, %0d doorbells", host.frames_sent,
             host.good_frames, memory_reads, doorbell_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host_tb failed");
    $finish;
  end

endmodule
