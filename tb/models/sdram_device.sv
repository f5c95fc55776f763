// Behavioural 512 Mb x32 SDR SDRAM with protocol checks.
`timescale 1ns / 1ps
module sdram_device #(
  parameter real T_RCD     = 20.0,            // ns
  parameter real T_RP      = 20.0,
  parameter real T_RAS     = 42.0,
  parameter real T_RAS_MAX = 100_000.0,
  parameter real T_RC      = 63.0,
  parameter real T_RRD     = 14.0,
  parameter real T_WR      = 15.0,
  parameter real T_RFC     = 70.0,
  parameter real T_LZ      = 1.0,
  parameter real T_AC      = 5.4,
  parameter real T_OH      = 2.5,
  parameter real T_HZ      = 5.4,
  parameter real POWER_UP  = 200_000.0,       // with CKE high
  parameter real REFRESH_PERIOD    = 64_000_000.0,
  parameter int  REFRESH_ROWS      = 8192,
  parameter int  REFRESH_POSTPONED = 8,
  parameter int  MODE_CYCLES       = 2,       // tMRD in clocks
  parameter int  REPORT_LIMIT      = 5,
  parameter string NAME = "sdram"
) (
  input  logic        clock,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int CAS_LATENCY = 3;
  localparam int BURST       = 8;
  localparam int PIPE        = CAS_LATENCY + BURST + 1;

  // VIOLATION KINDS
  localparam int V_CLOSED_BANK   = 0;
  localparam int V_OPEN_BANK     = 1;
  localparam int V_RCD           = 2;
  localparam int V_RP            = 3;
  localparam int V_RAS           = 4;
  localparam int V_RC            = 5;
  localparam int V_WR            = 6;
  localparam int V_RFC           = 7;
  localparam int V_REFRESH_RATE  = 8;
  localparam int V_CONTENTION    = 9;
  localparam int V_RRD           = 10;
  localparam int V_MRD           = 11;
  localparam int V_INITIALIZE    = 12;
  localparam int V_WRITE_DATA    = 13;
  localparam int KINDS           = 14;

  int violation_count [KINDS];
  int violations = 0;

  function automatic string kind_name(input int kind);
    case (kind)
      V_CLOSED_BANK:  return "command to a bank without an open row";
      V_OPEN_BANK:    return "ACTIVE, REFRESH or LOAD MODE with the bank open";
      V_RCD:          return "tRCD";
      V_RP:           return "tRP";
      V_RAS:          return "tRAS";
      V_RC:           return "tRC";
      V_WR:           return "tWR";
      V_RFC:          return "tRFC";
      V_REFRESH_RATE: return "refresh rate";
      V_CONTENTION:   return "DQ driven by both sides";
      V_RRD:          return "tRRD";
      V_MRD:          return "tMRD";
      V_INITIALIZE:   return "initialization or mode";
      default:        return "write data not driven";
    endcase
  endfunction

  task automatic violation(input int kind, input string detail);
    violation_count[kind]++;
    violations++;
    if (violation_count[kind] <= REPORT_LIMIT)
      $display("%s: VIOLATION %s at %0.1f ns: %s", NAME, kind_name(kind), $realtime, detail);
  endtask

  // STORAGE
  // The word index is {row, bank, column}, which is the channel byte address
  // without its two low bits.
  logic [31:0] cells [0:(1 << 24) - 1];

  // Backdoor access for testbenches
  function automatic logic [31:0] peek(input logic [23:0] index);
    return cells[index];
  endfunction

  task automatic flip(input logic [23:0] index, input int bit_index);
    cells[index][bit_index] = ~cells[index][bit_index];
  endtask

  function automatic logic [23:0] cell_index(input logic [12:0] row, input logic [1:0] bank_number,
                                             input logic [8:0] column);
    return {row, bank_number, column};
  endfunction

  // BANK STATE
  bit          bank_open      [4];
  logic [12:0] bank_row       [4];
  realtime     activate_time  [4];
  realtime     precharge_time [4];
  realtime     write_time     [4];
  realtime     last_activate;
  realtime     last_refresh;
  realtime     first_edge;
  realtime     refresh_start;
  int          refresh_count   = 0;
  int          refresh_epoch   = 0;           // refreshes since the last mode load
  bit          refresh_behind  = 1'b0;
  bit          refresh_check   = 1'b1;
  bit          retention_exempt [4];
  bit          mode_set        = 1'b0;
  bit          powered         = 1'b0;
  int          mode_wait       = 0;
  int          read_beats      = 0;
  int          write_beats     = 0;
  int          commands        = 0;
  int          bursts_cut      = 0;
  int          read_commands   = 0;
  int          write_commands  = 0;
  int          activates       = 0;
  bit          command_trace;

  initial command_trace = $test$plusargs("sdram_trace");
  bit          cke_previous    = 1'b0;

  initial begin
    for (int kind = 0; kind < KINDS; kind++) violation_count[kind] = 0;
    for (int b = 0; b < 4; b++) begin
      bank_open[b]      = 1'b0;
      bank_row[b]       = '0;
      activate_time[b]  = -1.0e9;
      precharge_time[b] = -1.0e9;
      write_time[b]     = -1.0e9;
    end
    last_activate = -1.0e9;
    last_refresh  = -1.0e9;
    refresh_start = 0.0;
    first_edge    = -1.0;
  end

  // READ PIPELINE
  // Slot d holds the beat due at the d-th edge from now.
  bit          read_due   [PIPE];
  logic [31:0] read_word  [PIPE];
  logic [3:0]  dqm_history [3];               // dqm at this edge and the two before
  bit          write_active = 1'b0;
  int          write_beat   = 0;
  logic [1:0]  write_bank;
  logic [1:0]  read_bank = '0;
  logic [12:0] write_row;
  logic [8:0]  write_column;
  bit          write_auto_precharge;
  bit          read_auto_precharge [4];
  longint      read_precharge_edge [4];
  longint      edge_count = 0;

  initial begin
    for (int slot = 0; slot < PIPE; slot++) read_due[slot] = 1'b0;
    for (int slot = 0; slot < 3; slot++) dqm_history[slot] = 4'hF;
    for (int b = 0; b < 4; b++) read_auto_precharge[b] = 1'b0;
  end

  // DQ DRIVER
  logic        drive_enable = 1'b0;
  logic [31:0] drive_value  = '0;
  logic [3:0]  drive_lanes  = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
    assign dq[lane*8 +: 8] = (drive_enable && drive_lanes[lane]) ? drive_value[lane*8 +: 8] : 8'hzz;
  end

  // A resolved value that differs from our own drive means a second driver.
  // The comparison is repeated 10 ps later, because our own drive reaches the
  // net one delta after drive_value changes. Unknown bits are found by
  // reduction, because $isunknown misreports selects in Icarus.
  logic [3:0] lane_conflict;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_check
    assign lane_conflict[lane] = drive_enable && drive_lanes[lane] && (^drive_value[lane*8 +: 8]) !== 1'bx
                                 && dq[lane*8 +: 8] !== drive_value[lane*8 +: 8];
  end

  always @(posedge (|lane_conflict)) begin
    #(0.01);
    if (|lane_conflict)
      violation(V_CONTENTION, $sformatf("lanes %b read %h while driving %h", lane_conflict, dq, drive_value));
  end

  // SUMMARY
  task automatic report();
    $display("%s: %0d violations, %0d refreshes, %0d read beats, %0d write beats, %0d write bursts cut",
             NAME, violations, refresh_count, read_beats, write_beats, bursts_cut);
    for (int kind = 0; kind < KINDS; kind++)
      if (violation_count[kind] != 0) $display("%s:   %0d x %s", NAME, violation_count[kind], kind_name(kind));
  endtask

  // The contents are not kept across a reset of the controller, so the
  // testbench stops the retention checks (refresh rate and the longest
  // tRAS of the rows open now) until the next mode load.
  task automatic controller_reset();
    refresh_check = 1'b0;
    for (int b = 0; b < 4; b++) retention_exempt[b] = bank_open[b];
  endtask

  // HELPERS
  function automatic realtime since(input realtime then_time);
    return $realtime - then_time;
  endfunction

  task automatic close_bank(input int b, input realtime at_time, input string reason);
    if (bank_open[b]) begin
      if (at_time - activate_time[b] < T_RAS - 0.001)
        violation(V_RAS, $sformatf("%s of bank %0d %0.1f ns after ACTIVE", reason, b, at_time - activate_time[b]));
      if (at_time - activate_time[b] > T_RAS_MAX && !retention_exempt[b])
        violation(V_RAS, $sformatf("bank %0d open for %0.1f ns", b, at_time - activate_time[b]));
      if (at_time - write_time[b] < T_WR - 0.001)
        violation(V_WR, $sformatf("%s of bank %0d %0.1f ns after write data", reason, b, at_time - write_time[b]));
    end
    bank_open[b]        = 1'b0;
    retention_exempt[b] = 1'b0;
    precharge_time[b]   = at_time;
  endtask

  task automatic check_precharged(input int b, input string what);
    if (bank_open[b]) violation(V_OPEN_BANK, $sformatf("%s with bank %0d open", what, b));
    else if (since(precharge_time[b]) < T_RP - 0.001)
      violation(V_RP, $sformatf("%s %0.1f ns after PRECHARGE of bank %0d", what, since(precharge_time[b]), b));
  endtask

  task automatic check_refresh_gap(input string what);
    if (since(last_refresh) < T_RFC - 0.001)
      violation(V_RFC, $sformatf("%s %0.1f ns after REFRESH", what, since(last_refresh)));
  endtask

  task automatic cancel_reads(input int first_slot);
    for (int slot = first_slot; slot < PIPE; slot++) read_due[slot] = 1'b0;
  endtask

  task automatic store_beat();
    logic [23:0] index;
    logic [31:0] merged;
    index  = cell_index(write_row, write_bank, {write_column[8:3], write_column[2:0] + 3'(write_beat)});
    merged = cells[index];
    for (int lane = 0; lane < 4; lane++)
      if (!dqm[lane]) begin
        if ((^dq[lane*8 +: 8]) === 1'bx)
          violation(V_WRITE_DATA, $sformatf("lane %0d reads %h in a write burst", lane, dq[lane*8 +: 8]));
        merged[lane*8 +: 8] = dq[lane*8 +: 8];
      end
    cells[index] = merged;
    write_time[write_bank] = $realtime;
    write_beats++;
    write_beat++;
    if (write_beat == BURST) begin
      write_active = 1'b0;
      if (write_auto_precharge) close_bank(int'(write_bank), $realtime + T_WR, "auto precharge");
    end
  endtask

  // COMMAND DECODE
  always @(posedge clock) begin
    logic [3:0] command;
    int         b;

    if (first_edge < 0.0 && cke) first_edge = $realtime;
    edge_count++;

    for (int slot = 0; slot < PIPE - 1; slot++) begin
      read_due[slot]  = read_due[slot + 1];
      read_word[slot] = read_word[slot + 1];
    end
    read_due[PIPE - 1] = 1'b0;
    dqm_history[2] = dqm_history[1];
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;

    if (read_due[0]) read_beats++;

    for (int r = 0; r < 4; r++)
      if (read_auto_precharge[r] && edge_count >= read_precharge_edge[r]) begin
        read_auto_precharge[r] = 1'b0;
        close_bank(r, $realtime, "auto precharge");
      end

    // Auto refresh rate, counted from the last mode load
    if (mode_set && refresh_check) begin
      if ((since(refresh_start) / (REFRESH_PERIOD / REFRESH_ROWS)) - real'(refresh_epoch) > real'(REFRESH_POSTPONED + 1)) begin
        if (!refresh_behind)
          violation(V_REFRESH_RATE, $sformatf("%0d refreshes in %0.1f ns", refresh_epoch, since(refresh_start)));
        refresh_behind = 1'b1;
      end else refresh_behind = 1'b0;
    end

    command = {cs_n, ras_n, cas_n, we_n};
    b = int'(bank);

    if (cke_previous && !cs_n && command[2:0] != 3'b111) begin
      commands++;
      if (!powered) begin
        if ($realtime - first_edge < POWER_UP)
          violation(V_INITIALIZE, $sformatf("first command %0.1f ns after CKE rose", $realtime - first_edge));
        powered = 1'b1;
      end
      if (mode_wait > 0) violation(V_MRD, "command too soon after LOAD MODE");
    end

    if (mode_wait > 0) mode_wait--;

    // Write data is taken in the edge of the command and the seven after it
    if (write_active && cke_previous) begin
      if (!cs_n && (command[2:0] == 3'b101 || command[2:0] == 3'b100 || command[2:0] == 3'b110
                    || command[2:0] == 3'b010 && (address[10] || bank == write_bank)))
      begin
        write_active = 1'b0;                  // cut by READ, WRITE, BURST TERMINATE or its own PRECHARGE
        bursts_cut++;
        if (bursts_cut <= REPORT_LIMIT)
          $display("%s: write burst to bank %0d cut after %0d beats by command %b at %0.1f ns", NAME, write_bank,
                   write_beat, command, $realtime);
      end
      else store_beat();
    end

    if (command_trace && cke_previous && !cs_n && command[2:0] != 3'b111)
      $display("%s: %0.1f ns command %b bank %0d address %h", NAME, $realtime, command[2:0], bank, address);

    if (cke_previous && !cs_n) begin
      case (command[2:0])
        3'b011: begin                         // ACTIVE
          if (!mode_set) violation(V_INITIALIZE, "ACTIVE before LOAD MODE");
          if (bank_open[b]) violation(V_OPEN_BANK, $sformatf("ACTIVE to open bank %0d", b));
          else if (since(precharge_time[b]) < T_RP - 0.001)
            violation(V_RP, $sformatf("ACTIVE %0.1f ns after PRECHARGE of bank %0d", since(precharge_time[b]), b));
          if (since(activate_time[b]) < T_RC - 0.001)
            violation(V_RC, $sformatf("ACTIVE %0.1f ns after ACTIVE of bank %0d", since(activate_time[b]), b));
          if (since(last_activate) < T_RRD - 0.001)
            violation(V_RRD, $sformatf("ACTIVE %0.1f ns after ACTIVE of another bank", since(last_activate)));
          check_refresh_gap("ACTIVE");
          activates++;
          bank_open[b]     = 1'b1;
          bank_row[b]      = address;
          activate_time[b] = $realtime;
          write_time[b]    = -1.0e9;
          last_activate    = $realtime;
        end

        3'b101, 3'b100: begin                 // READ, WRITE
          if (!mode_set) violation(V_INITIALIZE, "READ or WRITE before LOAD MODE");
          if (!bank_open[b] || read_auto_precharge[b])
            violation(V_CLOSED_BANK, $sformatf("%s to closed bank %0d", command[0] ? "READ" : "WRITE", b));
          else if (since(activate_time[b]) < T_RCD - 0.001)
            violation(V_RCD, $sformatf("%s %0.1f ns after ACTIVE of bank %0d", command[0] ? "READ" : "WRITE",
                                       since(activate_time[b]), b));

          if (command[0]) begin
            read_commands++;
            cancel_reads(CAS_LATENCY);
            read_bank = bank;
            for (int beat = 0; beat < BURST; beat++) begin
              read_due[CAS_LATENCY + beat]  = 1'b1;
              read_word[CAS_LATENCY + beat] = cells[cell_index(bank_row[b], bank,
                                                               {address[8:3], address[2:0] + 3'(beat)})];
            end
            // Auto precharge starts BURST edges after the READ
            if (address[10]) begin
              read_auto_precharge[b] = 1'b1;
              read_precharge_edge[b] = edge_count + longint'(BURST);
            end
          end else begin
            // A read beat still due at this edge collides with the write data
            cancel_reads(1);
            if (read_due[0] && dqm_history[2] != 4'hF)
              violation(V_CONTENTION, "read data due at the edge of a WRITE without DQM");
            write_commands++;
            write_active         = 1'b1;
            write_beat           = 0;
            write_bank           = bank;
            write_row            = bank_row[b];
            write_column         = address[8:0];
            write_auto_precharge = address[10];
            store_beat();
          end
        end

        3'b010: begin                         // PRECHARGE
          if (address[10] || bank == read_bank) cancel_reads(CAS_LATENCY);
          if (address[10]) begin
            for (int p = 0; p < 4; p++) close_bank(p, $realtime, "PRECHARGE");
          end else close_bank(b, $realtime, "PRECHARGE");
        end

        3'b001: begin                         // AUTO REFRESH
          for (int p = 0; p < 4; p++) check_precharged(p, "REFRESH");
          check_refresh_gap("REFRESH");
          last_refresh = $realtime;
          refresh_count++;
          refresh_epoch++;
        end

        3'b000: begin                         // LOAD MODE
          for (int p = 0; p < 4; p++) check_precharged(p, "LOAD MODE");
          check_refresh_gap("LOAD MODE");
          if (address[2:0] != 3'b011 || address[3] || address[6:4] != 3'd3 || address[9] || address[8:7] != 2'b00)
            violation(V_INITIALIZE, $sformatf("mode %h is not burst 8, sequential, CAS latency 3", address));
          mode_set      = 1'b1;
          mode_wait     = MODE_CYCLES - 1;
          refresh_start = $realtime;
          refresh_epoch = 0;
          refresh_check = 1'b1;
        end

        3'b110: cancel_reads(CAS_LATENCY);    // BURST TERMINATE

        default: ;
      endcase
    end

    cke_previous = cke;
  end

  // OUTPUT TIMING
  // After each edge the beat of the next edge is driven. The old beat holds
  // for tOH, the bus goes unknown from tLZ and the new data settles at tAC.
  // After the last beat the bus stays unknown until tHZ.
  always @(posedge clock) begin
    bit          next_due;
    logic [31:0] next_word;
    logic [3:0]  next_lanes;
    #0;
    next_due   = read_due[1];
    next_word  = read_word[1];
    next_lanes = ~dqm_history[1];
    if (next_due && next_lanes != 4'h0) begin
      #(T_LZ);
      if (!drive_enable) begin
        drive_lanes  = next_lanes;
        drive_value  = 'x;
        drive_enable = 1'b1;
      end
      #(T_OH - T_LZ);
      drive_lanes = next_lanes;
      drive_value = 'x;
      #(T_AC - T_OH);
      drive_value = next_word;
    end else if (drive_enable) begin
      #(T_OH);
      drive_value = 'x;
      #(T_HZ - T_OH);
      drive_enable = 1'b0;
      drive_lanes  = '0;
    end
  end

endmodule
