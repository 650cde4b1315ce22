// Merger and precoder output stage

module merger
  import txenc_pkg::*;
(
  input  logic                    clk,
  input  logic                    sync_reset,
  input  logic                    reset,
  input  logic                    reset_done,
  input  logic                    test_mode,

  // symbol start at edge 1 of its strobe
  input  logic                    symbol_start,
  output logic                    symbol_end,

  // partition entries and credits
  input  logic [PAIRS-1:0]        out_valid,
  input  logic [PAIRS-1:0][47:0]  out_data,
  output logic [PAIRS-1:0]        out_credit,

  // precoder port
  output logic                    pre_valid,
  output logic [191:0]            pre_data,
  input  logic                    pre_ready
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(MERGE_DEPTH);
  localparam int BEAT_BITS = $clog2(TONES);
  localparam int FIRST_BEAT_EDGE = 24;
  localparam int LEAD_BITS = $clog2(FIRST_BEAT_EDGE);

  logic [PAIRS-1:0]        capture_valid_q;
  logic [PAIRS-1:0][47:0]  capture_data_q;
  logic [PAIRS-1:0][POINTER_BITS:0] write_pointer_q;
  logic [PAIRS-1:0][POINTER_BITS:0] read_pointer_q;
  logic [PAIRS-1:0]        entry_ready;
  logic [PAIRS-1:0][47:0]  head_data;
  logic                    credit_q;

  logic                    lead_running_q;
  logic [LEAD_BITS-1:0]    lead_count_q;
  logic                    window_q;
  logic [BEAT_BITS-1:0]    offered_q;
  logic                    final_offered_q;
  logic                    offer;

  logic                    valid_q;
  logic [191:0]            data_q;
  logic                    taken_q;
  logic                    data_clk;

  // Capture partition entries, masked while the partitions are in reset
  always_ff @(posedge clk) begin
    capture_valid_q <= out_valid & {PAIRS{reset_done}};
    capture_data_q <= out_data;
  end

  // Buffer MERGE_DEPTH entries per partition
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    logic [MERGE_DEPTH-1:0][47:0] entry_data;

    for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      logic [47:0] entry_q;

      assign entry_write = capture_valid_q[k] && (write_pointer_q[k][POINTER_BITS-1:0] == e);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= capture_data_q[k];
      end

      assign entry_data[e] = entry_q;
    end

    // Step the pointers on write and on each offered beat
    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer_q[k] <= '0;
        read_pointer_q[k] <= '0;
      end else begin
        if (capture_valid_q[k]) begin
          write_pointer_q[k] <= write_pointer_q[k] + 1'b1;
        end
        if (offer) begin
          read_pointer_q[k] <= read_pointer_q[k] + 1'b1;
        end
      end
    end

    assign entry_ready[k] = write_pointer_q[k] != read_pointer_q[k];
    assign head_data[k] = entry_data[read_pointer_q[k][POINTER_BITS-1:0]];
  end

  // Return one credit to every partition per beat offered
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= offer;
    end
  end

  // Open the symbol's beats at edge FIRST_BEAT_EDGE - 1, so that the first
  // beat is offered after edge FIRST_BEAT_EDGE whatever the entries' timing
  always_ff @(posedge clk) begin
    if (reset) begin
      lead_running_q <= 1'b0;
      lead_count_q <= '0;
    end else if (symbol_start) begin
      lead_running_q <= 1'b1;
      lead_count_q <= LEAD_BITS'(2);
    end else if (lead_running_q) begin
      lead_count_q <= lead_count_q + 1'b1;
      if (lead_count_q == LEAD_BITS'(FIRST_BEAT_EDGE - 2)) begin
        lead_running_q <= 1'b0;
      end
    end
  end

  // Offer a beat only from an empty output register, so that two beats are
  // at least two cycles apart
  assign offer = window_q && !valid_q && (&entry_ready);

  // Count offered beats and close the window on the last
  always_ff @(posedge clk) begin
    if (reset) begin
      window_q <= 1'b0;
      offered_q <= '0;
      final_offered_q <= 1'b0;
    end else begin
      if (lead_running_q && lead_count_q == LEAD_BITS'(FIRST_BEAT_EDGE - 2)) begin
        window_q <= 1'b1;
      end else if (offer && (&offered_q)) begin
        window_q <= 1'b0;
      end
      if (offer) begin
        offered_q <= offered_q + 1'b1;
      end
      if (offer && (&offered_q)) begin
        final_offered_q <= 1'b1;
      end else if (taken_q) begin
        final_offered_q <= 1'b0;
      end
    end
  end

  // Hold the beat until the precoder takes it. pre_ready reaches only this
  // flop and the copy below, to leave its input budget to the wire.
  always_ff @(posedge clk) begin
    if (sync_reset) begin
      valid_q <= 1'b0;
    end else if (valid_q) begin
      valid_q <= !pre_ready;
    end else begin
      valid_q <= offer && reset_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_reset) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= valid_q && pre_ready;
    end
  end

  // Load beat data only when a beat is offered
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= head_data;
  end

  assign symbol_end = taken_q && final_offered_q;
  assign out_credit = {PAIRS{credit_q}};
  assign pre_valid = valid_q;
  assign pre_data = data_q;

  // Keep two cycles between beats and never overflow a buffer
  always @(posedge clk) begin
    if (checking && !sync_reset && taken_q) begin
      beat_gap : assert (!txenc.checks_armed || !valid_q);
    end
    for (int k = 0; k < PAIRS; k++) begin
      if (checking && !reset && capture_valid_q[k]) begin
        assert (!txenc.checks_armed || (write_pointer_q[k] - read_pointer_q[k]) < (POINTER_BITS + 1)'(MERGE_DEPTH));
      end
    end
  end

endmodule
