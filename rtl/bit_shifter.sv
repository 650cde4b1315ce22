// Tone pair bit shifter

module bit_shifter (
  input  logic             clk,
  input  logic             tone_clk,
  input  logic             reset,
  input  logic             tone_run,
  input  logic             entry_valid,
  input  logic             entry_line,
  input  logic             entry_odd,
  input  logic [3:0]       entry_bits,
  input  logic [11:0]      entry_gain,
  input  logic [1:0][31:0] fifo_head,
  input  logic [1:0]       fifo_nonempty,
  output logic [1:0]       fifo_read,
  output logic             shift_valid,
  output logic             shift_line,
  output logic             shift_coded,
  output logic [23:0]      shift_data,
  output logic [3:0]       shift_amount,
  output logic [3:0]       shift_bits_even,
  output logic [3:0]       shift_bits_odd,
  output logic [11:0]      shift_gain_even,
  output logic [11:0]      shift_gain_odd,
  output logic [1:0]       underrun
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic [3:0]  even_bits [2];
  logic [11:0] even_gain [2];

  logic        decode_valid;
  logic        decode_line;
  logic        decode_coded;
  logic [4:0]  decode_need;
  logic [3:0]  decode_amount;
  logic [3:0]  decode_bits_even;
  logic [3:0]  decode_bits_odd;
  logic [11:0] decode_gain_even;
  logic [11:0] decode_gain_odd;

  logic [31:0] word_low    [2];
  logic [31:0] word_high   [2];
  logic [1:0]  held        [2];
  logic [4:0]  pointer     [2];

  logic        shift_take;

  // Hold the even tone of each line for its pair
  always_ff @(posedge tone_clk) begin
    if (entry_valid & !entry_odd) begin
      even_bits[entry_line] <= entry_bits;
      even_gain[entry_line] <= entry_gain;
    end
  end

  // Decode the pair when its odd tone arrives
  logic [3:0] pair_bits_even;
  logic       pair_coded;

  assign pair_bits_even = even_bits[entry_line];
  assign pair_coded = (pair_bits_even >= 4'd2) & (entry_bits >= 4'd2);

  always_ff @(posedge tone_clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= entry_valid & entry_odd;
    end
  end

  always_ff @(posedge tone_clk) begin
    decode_line <= entry_line;
    decode_coded <= pair_coded;
    decode_need <= 5'(pair_bits_even) + 5'(entry_bits) - 5'(pair_coded);
    decode_amount <= pair_bits_even - 4'(pair_coded);
    decode_bits_even <= pair_bits_even;
    decode_bits_odd <= entry_bits;
    decode_gain_even <= even_gain[entry_line];
    decode_gain_odd <= entry_gain;
  end

  // Take the pair's bits from the two held words of its line
  logic [1:0]  pair_held;
  logic [4:0]  pair_pointer;
  logic [5:0]  pointer_sum;
  logic        take;
  logic [23:0] window;

  assign pair_held = held[decode_line];
  assign pair_pointer = pointer[decode_line];
  assign pointer_sum = 6'(pair_pointer) + 6'(decode_need);
  assign take = (pair_held == 2'd2)
              | ((pair_held == 2'd1) & (pointer_sum <= 6'd32))
              | (decode_need == 5'd0);
  assign window = 24'({word_high[decode_line], word_low[decode_line]} >> pair_pointer);

  always_ff @(posedge tone_clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= decode_valid;
    end
  end

  // Send zeros on an underrun and leave the stream where it is
  always_ff @(posedge tone_clk) begin
    shift_line <= decode_line;
    shift_take <= take;
    shift_data <= take ? window : 24'd0;
    shift_coded <= decode_coded;
    shift_amount <= decode_amount;
    shift_bits_even <= decode_bits_even;
    shift_bits_odd <= decode_bits_odd;
    shift_gain_even <= decode_gain_even;
    shift_gain_odd <= decode_gain_odd;
  end

  // Move the pointer of each line, and refill its words between pairs
  for (genvar line = 0; line < 2; line++) begin : g_line
    logic consume;
    logic advance;
    logic word_done;

    assign consume = decode_valid & (decode_line == 1'(line));
    assign advance = consume & take;
    assign word_done = advance & pointer_sum[5];
    assign fifo_read[line] = tone_run & !reset & !consume & (held[line] != 2'd2) & fifo_nonempty[line];

    always_ff @(posedge tone_clk) begin
      if (reset) begin
        held[line] <= 2'd0;
        pointer[line] <= 5'd0;
      end else if (advance) begin
        pointer[line] <= pointer_sum[4:0];
        held[line] <= held[line] - 2'(word_done);
      end else if (fifo_read[line]) begin
        held[line] <= held[line] + 2'd1;
      end
    end

    always_ff @(posedge tone_clk) begin
      if (word_done) begin
        word_low[line] <= word_high[line];
      end else if (fifo_read[line] & (held[line] == 2'd0)) begin
        word_low[line] <= fifo_head[line];
      end
      if (fifo_read[line] & (held[line] == 2'd1)) begin
        word_high[line] <= fifo_head[line];
      end
    end

    // Flag an underrun pair of this line
    always_ff @(posedge clk) begin
      if (reset) begin
        underrun[line] <= 1'b0;
      end else begin
        underrun[line] <= shift_valid & (shift_line == 1'(line)) & !shift_take;
      end
    end
  end

  // Check the word count
  always @(posedge clk) begin
    if (checking && !reset) begin
      for (int line = 0; line < 2; line++) begin
        a_held_range: assert (!line_pair.checks_armed || held[line] != 2'd3);
        a_empty_pointer: assert (!line_pair.checks_armed || (held[line] != 2'd0) || (pointer[line] == 5'd0));
      end
    end
  end

endmodule
