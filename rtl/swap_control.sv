// Symbol register and swap controller

module swap_control
  import txenc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_done,
  input  logic        port_enable,

  // symbol timing port
  input  logic        sym_strobe,
  input  logic [15:0] sym_count,

  // swap command from the decoder
  input  logic        swap_request,
  input  logic [15:0] swap_target,

  // last beat of the symbol taken by the precoder
  input  logic        symbol_end,

  // copy-back ends from the partitions
  input  logic [PAIRS-1:0] copy_done,

  // to every partition
  output logic        sym_start,
  output logic        sym_swap,

  // decoder hold and status events
  output logic        swap_pending,
  output logic        swap_busy,
  output logic        swap_busy_next,
  output logic        swap_rejected,
  output logic        swap_late,
  output logic        overrun
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic             strobe_q;
  logic [15:0]      count_q;
  logic             count_valid_q;
  logic             start_q;
  logic             swap_q;
  logic             in_progress_q;
  logic             pending_q;
  logic [15:0]      target_q;
  logic [PAIRS-1:0] copy_done_q;
  logic [PAIRS-1:0] copying_q;

  logic [15:0]      window_distance;
  logic             in_window;
  logic             accept;
  logic             start;
  logic [15:0]      past_distance;
  logic             fire;
  logic             pending_next;
  logic [PAIRS-1:0] copying_next;

  // Load the symbol register at edge 0
  always_ff @(posedge clk) begin
    strobe_q <= sym_strobe && port_enable;
    if (sym_strobe && port_enable) begin
      count_q <= sym_count;
    end
  end

  // Track whether a strobe has loaded a count
  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid_q <= 1'b0;
    end else if (strobe_q) begin
      count_valid_q <= 1'b1;
    end
  end

  // Judge a swap against the last loaded count
  assign window_distance = swap_target - count_q;
  assign in_window = !window_distance[15] && (window_distance >= 16'd2);
  assign accept = swap_request && count_valid_q && in_window;
  assign swap_rejected = swap_request && !accept;

  // Start a symbol unless one is in progress
  assign start = strobe_q && !in_progress_q;
  assign overrun = strobe_q && in_progress_q;

  // Fire with the first start at or past the target
  assign past_distance = count_q - target_q;
  assign fire = start && pending_q && !past_distance[15];
  assign swap_late = fire && (past_distance != '0);

  // Register start and swap at edge 1
  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      start_q <= start;
      swap_q <= fire;
    end
  end

  // Hold the symbol from edge 1 to the edge after its last beat. The
  // strobe that meets the last beat's edge then still counts as an overrun.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_progress_q <= 1'b0;
    end else if (start) begin
      in_progress_q <= 1'b1;
    end else if (symbol_end) begin
      in_progress_q <= 1'b0;
    end
  end

  // Hold one pending swap
  assign pending_next = accept || (pending_q && !fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      target_q <= swap_target;
    end
  end

  // Capture copy-back ends, masked while the partitions are in reset
  always_ff @(posedge clk) begin
    copy_done_q <= copy_done & {PAIRS{reset_done}};
  end

  // Wait for every partition to end its copy-back
  assign copying_next = fire ? {PAIRS{1'b1}} : (copying_q & ~copy_done_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      copying_q <= '0;
    end else begin
      copying_q <= copying_next;
    end
  end

  assign swap_busy = pending_q || (copying_q != '0);
  assign swap_busy_next = pending_next || (copying_next != '0);

  // Check the swap path and the single pending swap
  logic strobe_seen_q;
  logic pending_seen_q;

  always @(posedge clk) begin
    strobe_seen_q <= strobe_q;
    pending_seen_q <= pending_q;
    if (checking && !reset) begin
      if (swap_request) begin
        swap_single : assert (!txenc.checks_armed || !swap_busy);
      end
      if (start_q) begin
        start_path : assert (!txenc.checks_armed || strobe_seen_q);
      end
      if (swap_q) begin
        swap_path : assert (!txenc.checks_armed || start_q && pending_seen_q);
      end
    end
  end

  assign sym_start = start_q;
  assign sym_swap = swap_q;
  assign swap_pending = pending_q;

endmodule
