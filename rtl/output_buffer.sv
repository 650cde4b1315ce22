// Output entry buffer

module output_buffer
  import txenc_pkg::*;
#(
  parameter int DEPTH = 8
)
(
  input  logic        clk,
  input  logic        tone_clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        scaled_valid,
  input  logic        scaled_line,
  input  logic [11:0] scaled_i,
  input  logic [11:0] scaled_q,
  input  logic        out_credit,
  output logic        out_valid,
  output logic [47:0] out_data
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(MERGE_DEPTH + 1);

  logic [23:0]             line_a;
  logic                    write;
  logic                    send;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [CREDIT_BITS-1:0]  credits;
  logic [DEPTH-1:0][47:0]  storage;

  // Hold line A until line B of the same tone
  always_ff @(posedge tone_clk) begin
    if (scaled_valid & !scaled_line) begin
      line_a <= {scaled_i, scaled_q};
    end
  end

  assign write = scaled_valid & scaled_line;

  // Store each entry under its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic [47:0] entry;

    assign entry_enable = write & (write_pointer == POINTER_BITS'(index));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {scaled_i, scaled_q, line_a};
    end

    assign storage[index] = entry;
  end

  // Send the oldest entry while a merger credit is in hand, counting one
  // that arrives in this cycle
  assign send = (count != '0) & ((credits != '0) | out_credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write & !send) begin
        count <= count + 1'b1;
      end else if (send & !write) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(MERGE_DEPTH);
    end else if (send & !out_credit) begin
      credits <= credits - 1'b1;
    end else if (out_credit & !send) begin
      credits <= credits + 1'b1;
    end
  end

  // Drive the merger port from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= send;
      if (send) begin
        out_data <= storage[read_pointer];
      end
    end
  end

  // Check the buffer and credit bounds
  always @(posedge clk) begin
    if (checking && !reset) begin
      a_no_overflow: assert (!line_pair.checks_armed || !write || (count != (POINTER_BITS+1)'(DEPTH)));
      a_credit_bound: assert (!line_pair.checks_armed || !out_credit || (credits != CREDIT_BITS'(MERGE_DEPTH)));
    end
  end

endmodule
