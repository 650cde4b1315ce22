// Bit and gain tables of a line pair

module pair_tables (
  input  logic        clk,
  input  logic        tone_clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        swap,
  input  logic        issue_valid,
  input  logic        issue_line,
  input  logic [10:0] issue_tone,
  input  logic        copy_read,
  input  logic [8:0]  copy_word,
  input  logic        copy_write,
  input  logic [8:0]  copy_write_word,
  input  logic        table_valid,
  input  logic        table_line,
  input  logic [8:0]  table_address,
  input  logic [63:0] table_data,
  output logic        entry_valid,
  output logic        entry_line,
  output logic        entry_odd,
  output logic [3:0]  entry_bits,
  output logic [11:0] entry_gain
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic [1:0]  select;
  logic        loaded;

  logic [7:0]  read_word     [2];
  logic [1:0]  read_bank     [2];
  logic [1:0]  read_lane     [2];
  logic [1:0]  read_tone;

  logic [1:0]  pending_read;
  logic [1:0]  pending_tone;
  logic [1:0]  pending_bank;
  logic [1:0]  pending_copy;
  logic [1:0]  pending_lane  [2];

  logic [63:0] pin_data      [2];
  logic [1:0]  pin_lane      [2];
  logic [1:0]  pin_tone;

  logic [1:0]  write_enable;
  logic [8:0]  write_word    [2];
  logic [63:0] write_data    [2];

  logic        macro_enable  [2][2][2];
  logic        macro_write   [2][2];
  logic [7:0]  macro_address [2][2];
  logic [63:0] macro_read    [2][2][2];

  // Flip both lines' active copy at the symbol that takes the swap
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= 2'b00;
      loaded <= 1'b0;
    end else if (swap) begin
      select <= ~select;
      loaded <= 1'b1;
    end
  end

  for (genvar line = 0; line < 2; line++) begin : g_line

    logic        tone_here;
    logic        pin_clk;
    logic [63:0] pin_word;

    // Register the tone or copy address next to the macros
    assign tone_here = issue_valid & (issue_line == 1'(line));

    always_ff @(posedge clk) begin
      if (reset) begin
        read_bank[line] <= 2'b00;
        read_tone[line] <= 1'b0;
      end else if (tone_here) begin
        read_bank[line] <= {issue_tone[10], !issue_tone[10]};
        read_tone[line] <= 1'b1;
      end else begin
        read_bank[line] <= {copy_read & copy_word[8], copy_read & !copy_word[8]};
        read_tone[line] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (tone_here) begin
        read_word[line] <= issue_tone[9:2];
      end else begin
        read_word[line] <= copy_word[7:0];
      end
      read_lane[line] <= issue_tone[1:0];
    end

    // Track the read while the macro is accessed
    always_ff @(posedge clk) begin
      if (reset) begin
        pending_read[line] <= 1'b0;
        pending_tone[line] <= 1'b0;
      end else begin
        pending_read[line] <= read_bank[line] != 2'b00;
        pending_tone[line] <= read_tone[line];
      end
    end

    always_ff @(posedge clk) begin
      pending_bank[line] <= read_bank[line][1];
      pending_copy[line] <= select[line];
      pending_lane[line] <= read_lane[line];
    end

    // Register the selected macro word at the macro pins
    clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (pending_read[line]),
      .test_enable (test_enable),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_word <= macro_read[line][pending_copy[line]][pending_bank[line]];
    end

    assign pin_data[line] = pin_word;

    always_ff @(posedge clk) begin
      if (reset) begin
        pin_tone[line] <= 1'b0;
      end else begin
        pin_tone[line] <= pending_tone[line];
      end
    end

    always_ff @(posedge clk) begin
      pin_lane[line] <= pending_lane[line];
    end

    // Choose the shadow write, from the copy engine or a table packet
    always_comb begin
      write_enable[line] = copy_write | (table_valid & (table_line == 1'(line)));
      if (copy_write) begin
        write_word[line] = copy_write_word;
        write_data[line] = pin_data[line];
      end else begin
        write_word[line] = table_address;
        write_data[line] = table_data;
      end
    end

    // Drive the active copy for reads and the shadow copy for writes
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      logic active;

      assign active = select[line] == 1'(copy);
      assign macro_write[line][copy] = !active;
      assign macro_address[line][copy] = active ? read_word[line] : write_word[line][7:0];

      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign macro_enable[line][copy][bank] = active
                                                ? read_bank[line][bank]
                                                : write_enable[line] & (write_word[line][8] == 1'(bank));
      end
    end

  end

  // Line A macros
  table_sram u_line0_copy0_bank0 (
    .clk        (clk),
    .enable     (macro_enable[0][0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (write_data[0]),
    .read_data  (macro_read[0][0][0])
  );

  table_sram u_line0_copy0_bank1 (
    .clk        (clk),
    .enable     (macro_enable[0][0][1]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (write_data[0]),
    .read_data  (macro_read[0][0][1])
  );

  table_sram u_line0_copy1_bank0 (
    .clk        (clk),
    .enable     (macro_enable[0][1][0]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (write_data[0]),
    .read_data  (macro_read[0][1][0])
  );

  table_sram u_line0_copy1_bank1 (
    .clk        (clk),
    .enable     (macro_enable[0][1][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (write_data[0]),
    .read_data  (macro_read[0][1][1])
  );

  // Line B macros
  table_sram u_line1_copy0_bank0 (
    .clk        (clk),
    .enable     (macro_enable[1][0][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (write_data[1]),
    .read_data  (macro_read[1][0][0])
  );

  table_sram u_line1_copy0_bank1 (
    .clk        (clk),
    .enable     (macro_enable[1][0][1]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (write_data[1]),
    .read_data  (macro_read[1][0][1])
  );

  table_sram u_line1_copy1_bank0 (
    .clk        (clk),
    .enable     (macro_enable[1][1][0]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (write_data[1]),
    .read_data  (macro_read[1][1][0])
  );

  table_sram u_line1_copy1_bank1 (
    .clk        (clk),
    .enable     (macro_enable[1][1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (write_data[1]),
    .read_data  (macro_read[1][1][1])
  );

  // Pick the line and lane into the tone entry
  logic        source_line;
  logic [63:0] source_word;
  logic [1:0]  source_lane;
  logic [15:0] raw_entry;
  logic        bits_valid;

  assign source_line = pin_tone[1];
  assign source_word = source_line ? pin_data[1] : pin_data[0];
  assign source_lane = source_line ? pin_lane[1] : pin_lane[0];
  assign raw_entry = source_word[16 * source_lane +: 16];

  // Count 13 to 15 bits, and every tone of unloaded tables, as 0 bits. Zero
  // the gain of unloaded tables too, since their words may never have been
  // written.
  assign bits_valid = loaded & (raw_entry[15:12] <= 4'd12);

  always_ff @(posedge tone_clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pin_tone != 2'b00;
    end
  end

  always_ff @(posedge tone_clk) begin
    entry_line <= source_line;
    entry_odd <= source_lane[0];
    entry_bits <= bits_valid ? raw_entry[15:12] : 4'd0;
    entry_gain <= loaded ? raw_entry[11:0] : 12'd0;
  end

  // Check the fixed table read of 3 cycles, address to entry. The history
  // is compared with !== so that it may start unknown.
  logic [1:0] address_history [3];

  always @(posedge clk) begin
    if (reset) begin
      address_history[0] <= 2'b00;
      address_history[1] <= 2'b00;
      address_history[2] <= 2'b00;
    end else begin
      address_history[0] <= read_tone;
      address_history[1] <= address_history[0];
      address_history[2] <= address_history[1];
    end
  end

  always @(posedge clk) begin
    if (checking && !reset) begin
      a_entry_after_address: assert (!line_pair.checks_armed
                                     || ((address_history[2] !== 2'b01 || (entry_valid && !entry_line))
                                         && (address_history[2] !== 2'b10 || (entry_valid && entry_line))));
      a_address_before_entry: assert (!line_pair.checks_armed || !entry_valid || (address_history[2] === (entry_line ? 2'b10 : 2'b01)));
      a_table_write_alone: assert (!line_pair.checks_armed || !table_valid || !copy_write);
    end
  end

endmodule
