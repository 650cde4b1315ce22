// Power-up bench, txenc

`timescale 1ns/1ps

module powerup_txenc_tb;

  // Start the clock high, so that edge e falls at e ns. Verilator rounds the
  // time of a failed assertion to whole ns, which then names the edge.
  logic         clk_core = 1'b1;
  logic         clk_up = 1'b0;
  logic         rst_core_n = 1'b0;

  logic         dtu_valid = 1'b0;
  logic [31:0]  dtu_data = '0;
  logic [2:0]   dtu_line = '0;
  logic         dtu_last = 1'b0;
  logic         dtu_ready;
  logic [7:0]   dtu_room;
  logic         rtx_valid = 1'b0;
  logic [31:0]  rtx_data = '0;
  logic [2:0]   rtx_line = '0;
  logic         rtx_last = 1'b0;
  logic         rtx_ready;
  logic [7:0]   rtx_room;
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = '0;
  logic         cfg_last = 1'b0;
  logic         cfg_ready;
  logic [7:0]   cfg_status;
  logic         sym_strobe = 1'b0;
  logic [15:0]  sym_count = '0;
  logic         pre_valid;
  logic [191:0] pre_data;
  logic         pre_ready = 1'b1;
  logic [255:0] up_in = '0;
  logic [255:0] up_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  // The ports take a transfer again at edge r+8, so they read open after edge r+7.
  localparam int OPEN_AFTER = 7;
  localparam int PRINTED_MISMATCHES = 10;

  int  reset_cycles = 12;
  int  run_cycles = 1000;
  int  edge_number = 0;
  int  first_high = 0;
  int  checked = 0;
  int  mismatches = 0;
  bit  released = 1'b0;

  txenc dut (.*);

  always #0.5 clk_core = !clk_core;
  always #0.625 clk_up = !clk_up;

  always @(posedge clk_core) begin
    edge_number <= edge_number + 1;
  end

  // Report one port that differs from its wanted value
  task automatic mismatch(input string port, input logic [7:0] seen, input logic [7:0] wanted);
    int offset = edge_number - first_high;
    mismatches++;
    if (mismatches <= PRINTED_MISMATCHES) begin
      $display("powerup: after edge %0d (r%s%0d): %s %h, wanted %h", edge_number, (offset < 0) ? "-" : "+",
               (offset < 0) ? -offset : offset, port, seen, wanted);
    end
  endtask

  // Sample the ports half a cycle after each edge from the release on
  always @(negedge clk_core) begin
    if (released) begin
      checked++;
      if (pre_valid != 1'b0) mismatch("pre_valid", 8'(pre_valid), 8'h00);
      if (edge_number < first_high + OPEN_AFTER) begin
        if (dtu_ready != 1'b0) mismatch("dtu_ready", 8'(dtu_ready), 8'h00);
        if (rtx_ready != 1'b0) mismatch("rtx_ready", 8'(rtx_ready), 8'h00);
        if (cfg_ready != 1'b0) mismatch("cfg_ready", 8'(cfg_ready), 8'h00);
        if (dtu_room != 8'h00) mismatch("dtu_room", dtu_room, 8'h00);
        if (rtx_room != 8'h00) mismatch("rtx_room", rtx_room, 8'h00);
      end else begin
        if (dtu_ready != 1'b1) mismatch("dtu_ready", 8'(dtu_ready), 8'h01);
        if (rtx_ready != 1'b1) mismatch("rtx_ready", 8'(rtx_ready), 8'h01);
        if (cfg_ready != 1'b1) mismatch("cfg_ready", 8'(cfg_ready), 8'h01);
        if (dtu_room != 8'hff) mismatch("dtu_room", dtu_room, 8'hff);
        if (rtx_room != 8'hff) mismatch("rtx_room", rtx_room, 8'hff);
        if (cfg_status != 8'h00) mismatch("cfg_status", cfg_status, 8'h00);
      end
    end
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    // Hold reset from time 0 with every input idle
    repeat (reset_cycles) @(posedge clk_core);

    // Release a quarter cycle after the edge, so the next edge is r
    #0.25;
    rst_core_n = 1'b1;
    first_high = edge_number + 1;
    released = 1'b1;

    // Run idle past the opening edge
    repeat (run_cycles) @(posedge clk_core);
    #0.75;
    $display("powerup: end: reset of %0d cycles, r = edge %0d, %0d samples, %0d mismatches",
             reset_cycles, first_high, checked, mismatches);
    $finish;
  end

endmodule
