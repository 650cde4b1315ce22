// DTU word FIFO of one line

module dtu_fifo
  import txenc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        read,
  output logic [31:0] head,
  output logic        nonempty,
  output logic        credit
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  localparam int DEPTH = DTU_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic [DEPTH-1:0][31:0]      storage;

  // Store each word under its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic        word_clk;
    logic        word_enable;
    logic [31:0] word;

    assign word_enable = write_valid & (write_pointer == POINTER_BITS'(index));

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[index] = word;
  end

  assign head = storage[read_pointer];
  assign nonempty = count != '0;

  // Advance the pointers and the fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_valid & !read) begin
        count <= count + 1'b1;
      end else if (read & !write_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // Return one credit per word taken
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= read;
    end
  end

  // Check the credit protocol
  always @(posedge clk) begin
    if (checking && !reset) begin
      a_no_overflow: assert (!line_pair.checks_armed || !write_valid || (count != (POINTER_BITS+1)'(DEPTH)));
      a_no_underflow: assert (!line_pair.checks_armed || !read || nonempty);
    end
  end

endmodule
