// Four-dimensional trellis encoder

module trellis_encoder (
  input  logic        tone_clk,
  input  logic        reset,
  input  logic        symbol_begin,
  input  logic        shift_valid,
  input  logic        shift_line,
  input  logic        shift_coded,
  input  logic [23:0] shift_data,
  input  logic [3:0]  shift_amount,
  input  logic [3:0]  shift_bits_even,
  input  logic [3:0]  shift_bits_odd,
  input  logic [11:0] shift_gain_even,
  input  logic [11:0] shift_gain_odd,
  output logic        code_valid,
  output logic        code_line,
  output logic [11:0] code_value_even,
  output logic [11:0] code_value_odd,
  output logic [3:0]  code_bits_even,
  output logic [3:0]  code_bits_odd,
  output logic [11:0] code_gain_even,
  output logic [11:0] code_gain_odd
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge tone_clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic [3:0]  state [2];
  logic [3:0]  current;
  logic [23:0] data;
  logic [11:0] odd_bits;
  logic [11:0] value_even;
  logic [11:0] value_odd;
  logic [3:0]  next_state;

  assign current = state[shift_line];
  assign data = shift_data;
  assign odd_bits = 12'(data >> shift_amount);

  // Form both tones of the pair, coded or uncoded
  always_comb begin
    if (shift_coded) begin
      value_even = {data[12:3], data[0] ^ data[2], data[2]};
      value_odd = {odd_bits[11:2], current[0] ^ data[0] ^ data[1] ^ data[2], data[1] ^ data[2]};
    end else begin
      value_even = data[11:0];
      value_odd = odd_bits;
    end
  end

  assign next_state = {current[1],
                       current[0],
                       current[2] ^ data[1],
                       current[1] ^ current[3] ^ data[0]};

  // Advance the state of the line on a coded pair
  for (genvar line = 0; line < 2; line++) begin : g_line
    always_ff @(posedge tone_clk) begin
      if (reset | symbol_begin) begin
        state[line] <= 4'd0;
      end else if (shift_valid & shift_coded & (shift_line == 1'(line))) begin
        state[line] <= next_state;
      end
    end
  end

  always_ff @(posedge tone_clk) begin
    if (reset) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= shift_valid;
    end
  end

  always_ff @(posedge tone_clk) begin
    code_line <= shift_line;
    code_value_even <= value_even;
    code_value_odd <= value_odd;
    code_bits_even <= shift_bits_even;
    code_bits_odd <= shift_bits_odd;
    code_gain_even <= shift_gain_even;
    code_gain_odd <= shift_gain_odd;
  end

  // Check that no pair is in flight at a symbol start
  always @(posedge tone_clk) begin
    if (checking && !reset) begin
      a_clear_between_pairs: assert (!line_pair.checks_armed || !symbol_begin || !shift_valid);
    end
  end

endmodule
