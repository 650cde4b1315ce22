// Line-pair partition

module line_pair
  import txenc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // symbol control from the swap controller
  input  logic        sym_start,
  input  logic        sym_swap,

  // shadow table writes
  input  logic        tbl_valid,
  input  logic        tbl_line,
  input  logic [8:0]  tbl_addr,
  input  logic [63:0] tbl_data,

  // queue words and FIFO credits
  input  logic        dtu_valid,
  input  logic        dtu_line,
  input  logic [31:0] dtu_data,
  output logic [1:0]  dtu_credit,

  // output entries and merger credits
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_credit,

  // status pulses
  output logic [1:0]  sts_underrun,
  output logic        sts_copy_done,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [PAIR_CHAINS-1:0] scan_in,
  output logic [PAIR_CHAINS-1:0] scan_out
);

  // Output buffer entries, enough to cover the pipeline behind a stall
  localparam int OUTPUT_DEPTH = 8;

  // Capture reset and the inputs
  logic        reset;
  logic        start_in;
  logic        swap_in;
  logic        table_valid_in;
  logic        table_line_in;
  logic [8:0]  table_address_in;
  logic [63:0] table_data_in;
  logic        dtu_valid_in;
  logic        dtu_line_in;
  logic [31:0] dtu_data_in;
  logic        out_credit_in;

  always_ff @(posedge clk_core) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      start_in <= 1'b0;
      swap_in <= 1'b0;
      table_valid_in <= 1'b0;
      dtu_valid_in <= 1'b0;
      out_credit_in <= 1'b0;
    end else begin
      start_in <= sym_start;
      swap_in <= sym_swap;
      table_valid_in <= tbl_valid;
      dtu_valid_in <= dtu_valid;
      out_credit_in <= out_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    table_line_in <= tbl_line;
    table_address_in <= tbl_addr;
    table_data_in <= tbl_data;
    dtu_line_in <= dtu_line;
    dtu_data_in <= dtu_data;
  end

  logic swap;

  assign swap = start_in & swap_in;

  // Issue tones and open the tone clock for the symbol
  logic        issue_valid;
  logic        issue_line;
  logic [10:0] issue_tone;
  logic        tables_busy;
  logic        symbol_begin;
  logic        tone_run;
  logic        tone_clk;

  tone_sequencer #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_sequencer (
    .clk          (clk_core),
    .reset        (reset),
    .symbol_start (start_in),
    .out_credit   (out_credit_in),
    .issue_valid  (issue_valid),
    .issue_line   (issue_line),
    .issue_tone   (issue_tone),
    .tables_busy  (tables_busy),
    .symbol_begin (symbol_begin),
    .tone_run     (tone_run)
  );

  // Keep the tone clock running in reset so that the pipeline state clears
  clock_gate u_tone_gate (
    .clk         (clk_core),
    .enable      (tone_run | reset),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  // Copy the new active tables into the shadow after a swap
  logic       copy_read;
  logic [8:0] copy_word;
  logic       copy_write;
  logic [8:0] copy_write_word;

  table_copy u_copy (
    .clk             (clk_core),
    .reset           (reset),
    .swap            (swap),
    .tables_busy     (tables_busy),
    .copy_read       (copy_read),
    .copy_word       (copy_word),
    .copy_write      (copy_write),
    .copy_write_word (copy_write_word),
    .copy_done       (sts_copy_done)
  );

  // Read the tone entries
  logic        entry_valid;
  logic        entry_line;
  logic        entry_odd;
  logic [3:0]  entry_bits;
  logic [11:0] entry_gain;

  pair_tables u_tables (
    .clk             (clk_core),
    .tone_clk        (tone_clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .swap            (swap),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .issue_tone      (issue_tone),
    .copy_read       (copy_read),
    .copy_word       (copy_word),
    .copy_write      (copy_write),
    .copy_write_word (copy_write_word),
    .table_valid     (table_valid_in),
    .table_line      (table_line_in),
    .table_address   (table_address_in),
    .table_data      (table_data_in),
    .entry_valid     (entry_valid),
    .entry_line      (entry_line),
    .entry_odd       (entry_odd),
    .entry_bits      (entry_bits),
    .entry_gain      (entry_gain)
  );

  // Queue each line's DTU words
  logic [1:0][31:0] fifo_head;
  logic [1:0]       fifo_nonempty;
  logic [1:0]       fifo_read;

  dtu_fifo u_fifo_a (
    .clk         (clk_core),
    .reset       (reset),
    .test_enable (scan_en),
    .write_valid (dtu_valid_in & !dtu_line_in),
    .write_data  (dtu_data_in),
    .read        (fifo_read[0]),
    .head        (fifo_head[0]),
    .nonempty    (fifo_nonempty[0]),
    .credit      (dtu_credit[0])
  );

  dtu_fifo u_fifo_b (
    .clk         (clk_core),
    .reset       (reset),
    .test_enable (scan_en),
    .write_valid (dtu_valid_in & dtu_line_in),
    .write_data  (dtu_data_in),
    .read        (fifo_read[1]),
    .head        (fifo_head[1]),
    .nonempty    (fifo_nonempty[1]),
    .credit      (dtu_credit[1])
  );

  // Take each pair's bits from the stream
  logic        shift_valid;
  logic        shift_line;
  logic        shift_coded;
  logic [23:0] shift_data;
  logic [3:0]  shift_amount;
  logic [3:0]  shift_bits_even;
  logic [3:0]  shift_bits_odd;
  logic [11:0] shift_gain_even;
  logic [11:0] shift_gain_odd;

  bit_shifter u_shifter (
    .clk             (clk_core),
    .tone_clk        (tone_clk),
    .reset           (reset),
    .tone_run        (tone_run),
    .entry_valid     (entry_valid),
    .entry_line      (entry_line),
    .entry_odd       (entry_odd),
    .entry_bits      (entry_bits),
    .entry_gain      (entry_gain),
    .fifo_head       (fifo_head),
    .fifo_nonempty   (fifo_nonempty),
    .fifo_read       (fifo_read),
    .shift_valid     (shift_valid),
    .shift_line      (shift_line),
    .shift_coded     (shift_coded),
    .shift_data      (shift_data),
    .shift_amount    (shift_amount),
    .shift_bits_even (shift_bits_even),
    .shift_bits_odd  (shift_bits_odd),
    .shift_gain_even (shift_gain_even),
    .shift_gain_odd  (shift_gain_odd),
    .underrun        (sts_underrun)
  );

  // Code the pairs
  logic        code_valid;
  logic        code_line;
  logic [11:0] code_value_even;
  logic [11:0] code_value_odd;
  logic [3:0]  code_bits_even;
  logic [3:0]  code_bits_odd;
  logic [11:0] code_gain_even;
  logic [11:0] code_gain_odd;

  trellis_encoder u_trellis (
    .tone_clk        (tone_clk),
    .reset           (reset),
    .symbol_begin    (symbol_begin),
    .shift_valid     (shift_valid),
    .shift_line      (shift_line),
    .shift_coded     (shift_coded),
    .shift_data      (shift_data),
    .shift_amount    (shift_amount),
    .shift_bits_even (shift_bits_even),
    .shift_bits_odd  (shift_bits_odd),
    .shift_gain_even (shift_gain_even),
    .shift_gain_odd  (shift_gain_odd),
    .code_valid      (code_valid),
    .code_line       (code_line),
    .code_value_even (code_value_even),
    .code_value_odd  (code_value_odd),
    .code_bits_even  (code_bits_even),
    .code_bits_odd   (code_bits_odd),
    .code_gain_even  (code_gain_even),
    .code_gain_odd   (code_gain_odd)
  );

  // Map and scale one tone per cycle
  logic        point_valid;
  logic        point_line;
  logic [6:0]  point_x;
  logic [6:0]  point_y;
  logic [11:0] point_gain;

  qam_mapper u_mapper (
    .tone_clk        (tone_clk),
    .reset           (reset),
    .code_valid      (code_valid),
    .code_line       (code_line),
    .code_value_even (code_value_even),
    .code_value_odd  (code_value_odd),
    .code_bits_even  (code_bits_even),
    .code_bits_odd   (code_bits_odd),
    .code_gain_even  (code_gain_even),
    .code_gain_odd   (code_gain_odd),
    .point_valid     (point_valid),
    .point_line      (point_line),
    .point_x         (point_x),
    .point_y         (point_y),
    .point_gain      (point_gain)
  );

  logic        scaled_valid;
  logic        scaled_line;
  logic [11:0] scaled_i;
  logic [11:0] scaled_q;

  gain_scaler u_scaler (
    .tone_clk     (tone_clk),
    .reset        (reset),
    .point_valid  (point_valid),
    .point_line   (point_line),
    .point_x      (point_x),
    .point_y      (point_y),
    .point_gain   (point_gain),
    .scaled_valid (scaled_valid),
    .scaled_line  (scaled_line),
    .scaled_i     (scaled_i),
    .scaled_q     (scaled_q)
  );

  // Buffer the entries for the merger
  output_buffer #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk          (clk_core),
    .tone_clk     (tone_clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .scaled_valid (scaled_valid),
    .scaled_line  (scaled_line),
    .scaled_i     (scaled_i),
    .scaled_q     (scaled_q),
    .out_credit   (out_credit_in),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // Tie off the scan chains, which are stitched after synthesis
  logic scan_unused;

  assign scan_unused = ^{scan_in, test_mode};
  assign scan_out = '0;

  // Arm the checks after eight cycles of reset. At power-up the reset hops
  // start from arbitrary values and can pass a shorter pulse ahead of the
  // real reset, while the logic behind them is still arbitrary. The units
  // read checks_armed by hierarchical name inside their assertions, which
  // synthesis ignores, so it adds no logic to them.
  logic       checks_armed = 1'b0;
  logic [3:0] reset_cycles = '0;

  always @(posedge clk_core) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the tone clock stops only with the pipeline empty
  always @(posedge clk_core) begin
    if (checks_armed && !reset) begin
      a_quiet_when_stopped: assert (tone_run || !(entry_valid || shift_valid || code_valid || point_valid || scaled_valid));
    end
  end

endmodule
