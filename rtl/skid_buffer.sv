// DTU port skid buffer

module skid_buffer
  import txenc_pkg::*;
(
  input  logic             clk,
  input  logic             sync_reset,
  input  logic             reset,
  input  logic             port_enable,

  // port side
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic [2:0]       in_line,
  input  logic             in_last,
  output logic             in_ready,

  // head word at the queue
  output logic [LINES-1:0] head_at,
  output logic             head_first,
  output logic             head_last,
  output logic [31:0]      head_data,
  input  logic             head_pop
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic             transfer;
  logic             inside_dtu;
  logic [LINES-1:0] current_at;
  logic [LINES-1:0] arrive_at;

  logic             skid_valid;
  logic             skid_valid_next;
  logic [LINES-1:0] skid_at;
  logic             skid_first;
  logic             skid_last;
  logic [31:0]      skid_data;

  logic             head_open;

  assign transfer = in_valid && in_ready;

  // Resolve the line, read only on the first word of a DTU
  always_comb begin
    arrive_at = current_at;
    if (!inside_dtu) begin
      arrive_at = '0;
      arrive_at[in_line] = 1'b1;
    end
  end

  // Track the DTU in progress on the port
  always_ff @(posedge clk) begin
    if (reset) begin
      inside_dtu <= 1'b0;
    end else if (transfer) begin
      inside_dtu <= !in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      current_at <= arrive_at;
    end
  end

  // Refill the head from the skid slot, else from the port
  assign head_open = head_at == '0 || head_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_at <= '0;
    end else if (head_open) begin
      if (skid_valid) begin
        head_at <= skid_at;
      end else begin
        head_at <= transfer ? arrive_at : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      head_first <= skid_valid ? skid_first : !inside_dtu;
      head_last <= skid_valid ? skid_last : in_last;
      head_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Park a word that arrives behind a waiting head
  assign skid_valid_next = !head_open && (skid_valid || transfer);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // Capture the port while the slot is empty, so that valid drives no
  // load enables
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_at <= arrive_at;
      skid_first <= !inside_dtu;
      skid_last <= in_last;
      skid_data <= in_data;
    end
  end

  // Register ready. It takes the synchronizer's reset so that the port
  // closes one edge before the logic behind it is cleared.
  always_ff @(posedge clk) begin
    if (sync_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= port_enable && !skid_valid_next;
    end
  end

  // Check the skid slot
  always @(posedge clk) begin
    if (checking && !reset) begin
      skid_closed : assert (!txenc.checks_armed || !skid_valid || !in_ready);
      head_single : assert (!txenc.checks_armed || (head_at & (head_at - 1'b1)) == '0);
    end
  end

endmodule
