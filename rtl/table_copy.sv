// Table copy-back engine

module table_copy (
  input  logic       clk,
  input  logic       reset,
  input  logic       swap,
  input  logic       tables_busy,
  output logic       copy_read,
  output logic [8:0] copy_word,
  output logic       copy_write,
  output logic [8:0] copy_write_word,
  output logic       copy_done
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic       pending;
  logic       read_stage;
  logic [8:0] read_stage_word;
  logic       macro_stage;
  logic [8:0] macro_stage_word;

  // Read the new active copy only while no tone reads the tables
  assign copy_read = pending & !tables_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      copy_word <= '0;
    end else if (swap) begin
      pending <= 1'b1;
      copy_word <= '0;
    end else if (copy_read) begin
      pending <= copy_word != 9'h1ff;
      copy_word <= copy_word + 9'd1;
    end
  end

  // Follow each word through the macro read to its shadow write
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= 1'b0;
      macro_stage <= 1'b0;
      copy_write <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      read_stage <= copy_read;
      macro_stage <= read_stage;
      copy_write <= macro_stage;
      copy_done <= copy_write & (copy_write_word == 9'h1ff);
    end
  end

  always_ff @(posedge clk) begin
    read_stage_word <= copy_word;
    macro_stage_word <= read_stage_word;
    copy_write_word <= macro_stage_word;
  end

  // Check that a swap never lands on a running copy
  always @(posedge clk) begin
    if (checking && !reset) begin
      a_swap_after_copy: assert (!line_pair.checks_armed || !swap || (!pending && !read_stage && !macro_stage && !copy_write));
    end
  end

endmodule
