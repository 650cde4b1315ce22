// Configuration decoder and status

module config_decoder
  import txenc_pkg::*;
(
  input  logic        clk,
  input  logic        sync_reset,
  input  logic        reset,
  input  logic        reset_done,
  input  logic        test_mode,

  // configuration port
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_last,
  output logic        cfg_ready,
  output logic [7:0]  cfg_status,

  // swap controller
  output logic        swap_request,
  output logic [15:0] swap_target,
  input  logic        swap_busy,
  input  logic        swap_busy_next,
  input  logic        swap_pending,
  input  logic        swap_rejected,
  input  logic        swap_late,
  input  logic        overrun,

  // shadow table writes to the partitions
  output logic [PAIRS-1:0] tbl_valid,
  output logic        tbl_line,
  output logic [8:0]  tbl_addr,
  output logic [63:0] tbl_data,

  // queue error injection and events
  output logic        inject_valid,
  output logic [38:0] inject_mask,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,

  // partition underrun pulses
  input  logic [PAIRS-1:0][1:0] sts_underrun
);

  // Check assertions only after a reset, since the state before it is arbitrary
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  localparam logic [3:0] OP_TABLE = 4'd1;
  localparam logic [3:0] OP_SWAP = 4'd2;
  localparam logic [3:0] OP_INJECT = 4'd3;
  localparam logic [3:0] OP_CLEAR = 4'd4;

  localparam int BURST_BITS = $clog2(TABLE_BURST);
  localparam int INDEX_BITS = BURST_BITS + 1;

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD,
    WRITE
  } state_t;

  logic                   head_valid_q;
  logic [31:0]            head_data_q;
  logic                   head_last_q;
  logic                   next_valid_q;
  logic [31:0]            next_data_q;
  logic                   next_last_q;
  logic                   ready_q;

  state_t                 state_q;
  state_t                 state_next;
  logic                   table_packet_q;
  logic [2:0]             line_q;
  logic [8:0]             first_q;
  logic [BURST_BITS-1:0]  words_less_one_q;
  logic [INDEX_BITS-1:0]  index_q;
  logic [BURST_BITS-1:0]  last_pair_q;
  logic [BURST_BITS-1:0]  write_index_q;
  logic [TABLE_BURST-1:0][63:0] buffer;

  logic [PAIRS-1:0]       tbl_valid_q;
  logic                   tbl_line_q;
  logic [8:0]             tbl_addr_q;
  logic [63:0]            tbl_data_q;
  logic                   inject_valid_q;

  logic [PAIRS-1:0][1:0]  underrun_q;
  logic [6:0]             sticky_q;
  logic [6:0]             sticky_event;
  logic [6:0]             sticky_clear;

  logic                   arrive;
  logic                   head_valid_next;
  logic                   next_valid_next;
  logic                   consume;
  logic                   head_free;
  logic [3:0]             operation;
  logic                   expected_last;
  logic                   packet_error;
  logic                   commit;
  logic                   clear_request;

  // Hold up to two words behind a registered ready
  assign arrive = cfg_valid && ready_q;
  assign head_free = !head_valid_q || consume;

  always_comb begin
    if (head_free) begin
      head_valid_next = next_valid_q || arrive;
      next_valid_next = next_valid_q && arrive;
    end else begin
      head_valid_next = 1'b1;
      next_valid_next = next_valid_q || arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      next_valid_q <= next_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data_q <= next_valid_q ? next_data_q : cfg_data;
      head_last_q <= next_valid_q ? next_last_q : cfg_last;
    end
    if (arrive && (next_valid_q || !head_free)) begin
      next_data_q <= cfg_data;
      next_last_q <= cfg_last;
    end
  end

  // Take a word unless a swap or a table write holds the decoder. A header
  // also waits while the last table word sits in the write register, so that
  // a swap never arms with a write still on its way to the partition.
  assign consume = head_valid_q && !swap_busy && (state_q != WRITE)
                   && !(state_q == HEADER && tbl_valid_q != '0);
  assign operation = head_data_q[31:28];
  assign expected_last = index_q == {last_pair_q, 1'b1};

  // Step through header, payload and discard
  always_comb begin
    state_next = state_q;
    packet_error = 1'b0;
    commit = 1'b0;
    swap_request = 1'b0;
    clear_request = 1'b0;
    case (state_q)
      HEADER: begin
        if (consume) begin
          case (operation)
            OP_TABLE, OP_INJECT: begin
              if (head_last_q) begin
                packet_error = 1'b1;
              end else begin
                state_next = PAYLOAD;
              end
            end
            OP_SWAP: begin
              if (head_last_q) begin
                swap_request = 1'b1;
              end else begin
                packet_error = 1'b1;
                state_next = DISCARD;
              end
            end
            OP_CLEAR: begin
              if (head_last_q) begin
                clear_request = 1'b1;
              end else begin
                packet_error = 1'b1;
                state_next = DISCARD;
              end
            end
            default: begin
              packet_error = 1'b1;
              if (!head_last_q) begin
                state_next = DISCARD;
              end
            end
          endcase
        end
      end
      PAYLOAD: begin
        if (consume) begin
          if (expected_last && head_last_q) begin
            commit = 1'b1;
            if (table_packet_q) begin
              state_next = WRITE;
            end else begin
              state_next = HEADER;
            end
          end else if (expected_last) begin
            packet_error = 1'b1;
            state_next = DISCARD;
          end else if (head_last_q) begin
            packet_error = 1'b1;
            state_next = HEADER;
          end
        end
      end
      DISCARD: begin
        if (consume && head_last_q) begin
          state_next = HEADER;
        end
      end
      WRITE: begin
        if (write_index_q == words_less_one_q) begin
          state_next = HEADER;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= HEADER;
    end else begin
      state_q <= state_next;
    end
  end

  // Keep the header fields of the open packet
  always_ff @(posedge clk) begin
    if (state_q == HEADER && consume) begin
      table_packet_q <= operation == OP_TABLE;
      line_q <= head_data_q[27:25];
      first_q <= head_data_q[24:16];
      words_less_one_q <= head_data_q[BURST_BITS-1:0];
      last_pair_q <= (operation == OP_TABLE) ? head_data_q[BURST_BITS-1:0] : '0;
      index_q <= '0;
    end else if (state_q == PAYLOAD && consume) begin
      index_q <= index_q + 1'b1;
    end
  end

  // Buffer the payload, one gated half word per payload word
  for (genvar w = 0; w < 2 * TABLE_BURST; w++) begin : g_half
    logic        half_write;
    logic        half_clk;
    logic [31:0] half_q;

    assign half_write = state_q == PAYLOAD && consume && index_q == INDEX_BITS'(w);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (half_write),
      .test_enable (test_mode),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_q <= head_data_q;
    end

    assign buffer[w / 2][32 * (w % 2) +: 32] = half_q;
  end

  // Write the buffered words into the shadow, one per cycle
  always_ff @(posedge clk) begin
    if (reset || state_q != WRITE) begin
      write_index_q <= '0;
    end else begin
      write_index_q <= write_index_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_valid_q <= '0;
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        tbl_valid_q[k] <= state_q == WRITE && line_q[2:1] == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    tbl_line_q <= line_q[0];
    tbl_addr_q <= first_q + 9'(write_index_q);
    tbl_data_q <= buffer[write_index_q];
  end

  // Pulse the injection mask to the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_valid_q <= 1'b0;
    end else begin
      inject_valid_q <= commit && !table_packet_q;
    end
  end

  // Capture underrun pulses, masked while the partitions are in reset
  always_ff @(posedge clk) begin
    underrun_q <= sts_underrun & {(2 * PAIRS){reset_done}};
  end

  // Set sticky flags, events win over a clear. Bit 3 of the status is the
  // live pending flag and has no sticky register.
  assign sticky_event = {ecc_uncorrectable, ecc_corrected, |underrun_q, overrun,
                         swap_late, swap_rejected, packet_error};
  assign sticky_clear = clear_request ? {head_data_q[7:4], head_data_q[2:0]} : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= sticky_event | (sticky_q & ~sticky_clear);
    end
  end

  // Lower ready for a table write, a pending swap, a copy-back and a full
  // skid buffer
  always_ff @(posedge clk) begin
    if (sync_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= reset_done && (state_next != WRITE) && !swap_busy_next && !next_valid_next;
    end
  end

  // Check that the port stays closed around a swap
  always @(posedge clk) begin
    if (checking && swap_busy) begin
      ready_closed : assert (!txenc.checks_armed || !ready_q);
    end
  end

  assign swap_target = head_data_q[15:0];
  assign cfg_ready = ready_q;
  assign cfg_status = {sticky_q[6:3], swap_pending, sticky_q[2:0]};
  assign tbl_valid = tbl_valid_q;
  assign tbl_line = tbl_line_q;
  assign tbl_addr = tbl_addr_q;
  assign tbl_data = tbl_data_q;
  assign inject_valid = inject_valid_q;
  assign inject_mask = buffer[0][38:0];

endmodule
