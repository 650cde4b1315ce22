// QAM constellation mapper

module qam_mapper (
  input  logic        tone_clk,
  input  logic        reset,
  input  logic        code_valid,
  input  logic        code_line,
  input  logic [11:0] code_value_even,
  input  logic [11:0] code_value_odd,
  input  logic [3:0]  code_bits_even,
  input  logic [3:0]  code_bits_odd,
  input  logic [11:0] code_gain_even,
  input  logic [11:0] code_gain_odd,
  output logic        point_valid,
  output logic        point_line,
  output logic [6:0]  point_x,
  output logic [6:0]  point_y,
  output logic [11:0] point_gain
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge tone_clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic        delay_valid [2];
  logic        delay_line  [2];
  logic [11:0] delay_value [2];
  logic [3:0]  delay_bits  [2];
  logic [11:0] delay_gain  [2];

  // Delay the odd tones two cycles, behind the even tones of both lines
  always_ff @(posedge tone_clk) begin
    if (reset) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
    end else begin
      delay_valid[0] <= code_valid;
      delay_valid[1] <= delay_valid[0];
    end
  end

  always_ff @(posedge tone_clk) begin
    delay_line[0] <= code_line;
    delay_value[0] <= code_value_odd;
    delay_bits[0] <= code_bits_odd;
    delay_gain[0] <= code_gain_odd;
    delay_line[1] <= delay_line[0];
    delay_value[1] <= delay_value[0];
    delay_bits[1] <= delay_bits[0];
    delay_gain[1] <= delay_gain[0];
  end

  // Select the tone of this cycle
  logic        tone_valid;
  logic        tone_line;
  logic [11:0] tone_value;
  logic [3:0]  tone_bits;
  logic [11:0] tone_gain;

  always_comb begin
    tone_valid = code_valid | delay_valid[1];
    if (delay_valid[1]) begin
      tone_line = delay_line[1];
      tone_value = delay_value[1];
      tone_bits = delay_bits[1];
      tone_gain = delay_gain[1];
    end else begin
      tone_line = code_line;
      tone_value = code_value_even;
      tone_bits = code_bits_even;
      tone_gain = code_gain_even;
    end
  end

  // Split the bits: even bits give X, odd bits give Y
  logic [2:0] bits_x;
  logic [2:0] bits_y;
  logic [5:0] level_x;
  logic [5:0] level_y;

  assign bits_x = 3'((tone_bits + 4'd1) >> 1);
  assign bits_y = tone_bits[3:1];

  for (genvar index = 0; index < 6; index++) begin : g_level
    assign level_x[index] = tone_value[2 * index] & (bits_x > 3'(index));
    assign level_y[index] = tone_value[2 * index + 1] & (bits_y > 3'(index));
  end

  always_ff @(posedge tone_clk) begin
    if (reset) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= tone_valid;
    end
  end

  // Place the point on the 7-bit grid. (2a + 1 - 2^n) * 2^(6 - n) equals
  // (2a + 1) * 2^(6 - n) less 64, which only flips the top bit, and an axis
  // of 0 bits comes out as 0.
  always_ff @(posedge tone_clk) begin
    point_line <= tone_line;
    point_x <= ({level_x, 1'b1} << (3'd6 - bits_x)) ^ 7'h40;
    point_y <= ({level_y, 1'b1} << (3'd6 - bits_y)) ^ 7'h40;
    point_gain <= tone_gain;
  end

  // Check that even and odd tones never meet
  always @(posedge tone_clk) begin
    if (checking && !reset) begin
      a_one_tone: assert (!line_pair.checks_armed || !(code_valid && delay_valid[1]));
    end
  end

endmodule
