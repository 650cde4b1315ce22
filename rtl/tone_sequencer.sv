// Tone issue sequencer

module tone_sequencer
  import txenc_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 8
)
(
  input  logic        clk,
  input  logic        reset,
  input  logic        symbol_start,
  input  logic        out_credit,
  output logic        issue_valid,
  output logic        issue_line,
  output logic [10:0] issue_tone,
  output logic        tables_busy,
  output logic        symbol_begin,
  output logic        tone_run
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // Entries that may be issued ahead of the merger's credits: its own
  // buffer plus ours. A group is issued only when both of its entries fit,
  // so the output buffer never overflows however long the precoder stalls.
  localparam int ENTRY_LIMIT = MERGE_DEPTH + OUTPUT_DEPTH;
  localparam int COUNT_BITS = $clog2(ENTRY_LIMIT + 1);

  // The last issue is written into the output buffer 12 edges later, and
  // the tone clock has to tick at that edge to clear the last valid bit
  localparam int DRAIN_CYCLES = 11;

  logic                  issuing;
  logic [9:0]            group;
  logic [1:0]            phase;
  logic [COUNT_BITS-1:0] outstanding;
  logic [3:0]            drain;
  logic                  active;
  logic                  group_room;
  logic                  group_start;
  logic                  last_tone;

  // Issue groups of four tones: A 2k, B 2k, A 2k+1, B 2k+1
  assign active = symbol_start | issuing;
  assign group_room = outstanding <= COUNT_BITS'(ENTRY_LIMIT - 2) + COUNT_BITS'(out_credit);
  assign group_start = active & (phase == 2'd0) & group_room;
  assign issue_valid = active & ((phase != 2'd0) | group_room);
  assign issue_line = phase[0];
  assign issue_tone = {group, phase[1]};
  assign last_tone = (group == 10'h3ff) & (phase == 2'd3);
  assign tables_busy = active;

  // Step through the symbol
  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      group <= '0;
      phase <= '0;
    end else begin
      if (issue_valid & last_tone) begin
        issuing <= 1'b0;
      end else if (symbol_start) begin
        issuing <= 1'b1;
      end
      if (issue_valid) begin
        phase <= phase + 2'd1;
      end
      if (issue_valid & (phase == 2'd3)) begin
        group <= group + 10'd1;
      end
    end
  end

  // Count entries issued and not yet credited back
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (group_start & !out_credit) begin
      outstanding <= outstanding + COUNT_BITS'(2);
    end else if (group_start & out_credit) begin
      outstanding <= outstanding + COUNT_BITS'(1);
    end else if (out_credit) begin
      outstanding <= outstanding - COUNT_BITS'(1);
    end
  end

  // Open the tone clock for the symbol and its drain
  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
      tone_run <= 1'b0;
      symbol_begin <= 1'b0;
    end else begin
      if (active) begin
        drain <= 4'(DRAIN_CYCLES);
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      tone_run <= active | (drain != 4'd0);
      symbol_begin <= symbol_start;
    end
  end

  // Check the top's side of the protocol
  always @(posedge clk) begin
    if (checking && !reset) begin
      a_start_when_idle: assert (!line_pair.checks_armed || !symbol_start || (!issuing && (phase == 2'd0) && (group == 10'd0)));
      a_credit_owed: assert (!line_pair.checks_armed || !out_credit || (outstanding != '0));
    end
  end

endmodule
