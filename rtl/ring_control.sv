// Replay queue ring control

module ring_control
  import txenc_pkg::*;
(
  input  logic                   clk,
  input  logic                   sync_reset,
  input  logic                   reset,
  input  logic                   port_enable,

  // head words of the two ports
  input  logic [LINES-1:0]       dtu_at,
  input  logic                   dtu_first,
  input  logic                   dtu_last,
  output logic                   dtu_pop,
  input  logic [LINES-1:0]       rtx_at,
  input  logic                   rtx_first,
  input  logic                   rtx_last,
  output logic                   rtx_pop,

  // credit pulses from the partitions, one per line
  input  logic [LINES-1:0]       credit_return,

  // macro requests
  output logic [PAIRS-1:0]       access,
  output logic [PAIRS-1:0]       write,
  output logic [PAIRS-1:0]       from_rtx,
  output logic [PAIRS-1:0][10:0] address,

  // room bits
  output logic [LINES-1:0]       room
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(RING_WORDS);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int CREDIT_BITS = $clog2(DTU_FIFO_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(RING_WORDS);
  localparam logic [COUNT_BITS-1:0] ROOM_FREE_LIMIT = COUNT_BITS'(RING_WORDS - 2 * LONGEST_DTU - ROOM_MARGIN);
  localparam logic [COUNT_BITS-1:0] ROOM_OWNED_LIMIT = COUNT_BITS'(RING_WORDS - 3 * LONGEST_DTU - ROOM_MARGIN);
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(DTU_FIFO_DEPTH);

  // ring state
  logic [LINES-1:0][COUNT_BITS-1:0]   count;
  logic [LINES-1:0][POINTER_BITS-1:0] write_pointer;
  logic [LINES-1:0][POINTER_BITS-1:0] read_pointer;
  logic [LINES-1:0]                   nonempty;
  logic [LINES-1:0]                   full;
  logic [LINES-1:0]                   readable;

  // credits
  logic [LINES-1:0][CREDIT_BITS-1:0]  credit;
  logic [LINES-1:0]                   credit_nonzero;

  // ownership
  logic [LINES-1:0]                   own_dtu;
  logic [LINES-1:0]                   own_rtx;
  logic [LINES-1:0]                   waiting;

  // per-cycle decisions
  logic [PAIRS-1:0]                   turn;
  logic [PAIRS-1:0]                   busy;
  logic [LINES-1:0]                   read;
  logic [LINES-1:0]                   dtu_has;
  logic [LINES-1:0]                   rtx_has;
  logic [LINES-1:0]                   dtu_write;
  logic [LINES-1:0]                   rtx_write;
  logic [PAIRS-1:0]                   rtx_macro;
  logic [PAIRS-1:0]                   dtu_macro;

  // Arbitrate each macro
  for (genvar k = 0; k < PAIRS; k++) begin : g_macro
    localparam int A = 2 * k;
    localparam int B = 2 * k + 1;

    logic [10:0] read_address;
    logic [10:0] rtx_address;
    logic [10:0] dtu_address;

    // Alternate reads between the two lines
    assign read[A] = readable[A] && (!readable[B] || !turn[k]);
    assign read[B] = readable[B] && (!readable[A] || turn[k]);
    assign busy[k] = readable[A] || readable[B];

    always_ff @(posedge clk) begin
      if (reset) begin
        turn[k] <= 1'b0;
      end else if (busy[k]) begin
        turn[k] <= read[A];
      end
    end

    // Let rtx write first, then dtu
    for (genvar half = 0; half < 2; half++) begin : g_line
      localparam int L = 2 * k + half;

      assign rtx_write[L] = rtx_at[L] && rtx_has[L] && !full[L] && !busy[k];
      assign dtu_write[L] = dtu_at[L] && dtu_has[L] && !full[L] && !busy[k] && !rtx_macro[k];
    end

    assign rtx_macro[k] = rtx_write[A] || rtx_write[B];
    assign dtu_macro[k] = dtu_write[A] || dtu_write[B];

    // Form the request
    assign read_address = read[B] ? {1'b1, read_pointer[B]} : {1'b0, read_pointer[A]};
    assign rtx_address = rtx_at[B] ? {1'b1, write_pointer[B]} : {1'b0, write_pointer[A]};
    assign dtu_address = dtu_at[B] ? {1'b1, write_pointer[B]} : {1'b0, write_pointer[A]};

    assign access[k] = busy[k] || rtx_macro[k] || dtu_macro[k];
    assign write[k] = rtx_macro[k] || dtu_macro[k];
    assign from_rtx[k] = rtx_macro[k];
    assign address[k] = busy[k] ? read_address : rtx_macro[k] ? rtx_address : dtu_address;
  end

  assign rtx_pop = |rtx_write;
  assign dtu_pop = |dtu_write;

  // Update each line
  for (genvar line = 0; line < LINES; line++) begin : g_ring
    logic free;
    logic rtx_start;
    logic dtu_start;
    logic waiting_now;
    logic release_line;
    logic store;
    logic count_one;
    logic count_below_full;
    logic credit_one;
    logic nonempty_next;
    logic credit_next;

    // Claim a free line, rtx first on a tie
    assign free = !own_dtu[line] && !own_rtx[line];
    assign rtx_start = rtx_at[line] && rtx_first;
    assign dtu_start = dtu_at[line] && dtu_first;
    assign rtx_has[line] = own_rtx[line] || (rtx_start && free);
    assign dtu_has[line] = own_dtu[line] || (dtu_start && free && !rtx_start);

    // Queue the other source behind the owner. The line passes to it at the
    // owner's last word, ahead of any later DTU of the owner, so a port never
    // waits for more than one DTU of the other source.
    assign waiting_now = waiting[line] || (dtu_start && rtx_has[line]) || (rtx_start && dtu_has[line]);
    assign release_line = (rtx_write[line] && rtx_last) || (dtu_write[line] && dtu_last);

    always_ff @(posedge clk) begin
      if (reset) begin
        own_dtu[line] <= 1'b0;
        own_rtx[line] <= 1'b0;
        waiting[line] <= 1'b0;
      end else if (release_line) begin
        own_dtu[line] <= waiting_now && rtx_has[line];
        own_rtx[line] <= waiting_now && dtu_has[line];
        waiting[line] <= 1'b0;
      end else begin
        own_dtu[line] <= dtu_has[line];
        own_rtx[line] <= rtx_has[line];
        waiting[line] <= waiting_now;
      end
    end

    // Count words and move the pointers
    assign store = dtu_write[line] || rtx_write[line];
    assign count_one = count[line] == COUNT_BITS'(1);
    assign count_below_full = count[line] == FULL_COUNT - 1'b1;
    assign nonempty_next = store || (nonempty[line] && !(count_one && read[line]));

    always_ff @(posedge clk) begin
      if (reset) begin
        count[line] <= '0;
        nonempty[line] <= 1'b0;
        full[line] <= 1'b0;
      end else begin
        if (store) begin
          count[line] <= count[line] + 1'b1;
        end else if (read[line]) begin
          count[line] <= count[line] - 1'b1;
        end
        nonempty[line] <= nonempty_next;
        full[line] <= (full[line] && !read[line]) || (count_below_full && store);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[line] <= '0;
        read_pointer[line] <= '0;
      end else begin
        if (store) begin
          write_pointer[line] <= write_pointer[line] + 1'b1;
        end
        if (read[line]) begin
          read_pointer[line] <= read_pointer[line] + 1'b1;
        end
      end
    end

    // Spend a credit per read, take one back per pulse
    assign credit_one = credit[line] == CREDIT_BITS'(1);
    assign credit_next = credit_return[line] || (credit_nonzero[line] && !(credit_one && read[line]));

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[line] <= CREDIT_FULL;
        credit_nonzero[line] <= 1'b1;
      end else begin
        if (read[line] && !credit_return[line]) begin
          credit[line] <= credit[line] - 1'b1;
        end else if (!read[line] && credit_return[line]) begin
          credit[line] <= credit[line] + 1'b1;
        end
        credit_nonzero[line] <= credit_next;
      end
    end

    // Register read eligibility so that the arbiter starts from a flop
    always_ff @(posedge clk) begin
      if (reset) begin
        readable[line] <= 1'b0;
      end else begin
        readable[line] <= nonempty_next && credit_next;
      end
    end

    // Register the room bit
    always_ff @(posedge clk) begin
      if (sync_reset) begin
        room[line] <= 1'b0;
      end else begin
        room[line] <= port_enable && count[line] <= (free ? ROOM_FREE_LIMIT : ROOM_OWNED_LIMIT);
      end
    end

    // Check the ring invariants
    always @(posedge clk) begin
      if (checking && !reset) begin
        single_owner : assert (!txenc.checks_armed || !(own_dtu[line] && own_rtx[line]));
        waiter_behind_owner : assert (!txenc.checks_armed || !waiting[line] || !free);
        count_range : assert (!txenc.checks_armed || count[line] <= FULL_COUNT);
        count_flags : assert (!txenc.checks_armed || nonempty[line] == (count[line] != '0) && full[line] == (count[line] == FULL_COUNT));
        credit_range : assert (!txenc.checks_armed || credit[line] <= CREDIT_FULL);
        credit_flags : assert (!txenc.checks_armed || credit_nonzero[line] == (credit[line] != '0) && readable[line] == (nonempty[line] && credit_nonzero[line]));
        credit_overflow : assert (!txenc.checks_armed || !(credit_return[line] && credit[line] == CREDIT_FULL) || read[line]);
        owner_writes : assert (!txenc.checks_armed || (!rtx_write[line] || rtx_has[line]) && (!dtu_write[line] || dtu_has[line]));
        one_access : assert (!txenc.checks_armed || !(read[line] && dtu_write[line]) && !(read[line] && rtx_write[line]) && !(dtu_write[line] && rtx_write[line]));
      end
    end
  end

endmodule
