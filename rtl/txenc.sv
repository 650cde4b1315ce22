// txenc top

module txenc
  import txenc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  // new DTUs
  input  logic         dtu_valid,
  input  logic [31:0]  dtu_data,
  input  logic [2:0]   dtu_line,
  input  logic         dtu_last,
  output logic         dtu_ready,
  output logic [7:0]   dtu_room,

  // retransmitted DTUs
  input  logic         rtx_valid,
  input  logic [31:0]  rtx_data,
  input  logic [2:0]   rtx_line,
  input  logic         rtx_last,
  output logic         rtx_ready,
  output logic [7:0]   rtx_room,

  // configuration packets
  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_last,
  output logic         cfg_ready,
  output logic [7:0]   cfg_status,

  // symbol timing
  input  logic         sym_strobe,
  input  logic [15:0]  sym_count,

  // precoder
  output logic         pre_valid,
  output logic [191:0] pre_data,
  input  logic         pre_ready,

  // upstream pass-through
  input  logic         clk_up,
  input  logic [255:0] up_in,
  output logic [255:0] up_out,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  logic                    sync_reset;
  logic                    reset;
  logic                    pair_rst_n;
  logic                    reset_done;
  logic                    port_enable;

  logic                    swap_request;
  logic [15:0]             swap_target;
  logic                    swap_busy;
  logic                    swap_busy_next;
  logic                    swap_pending;
  logic                    swap_rejected;
  logic                    swap_late;
  logic                    overrun;
  logic                    sym_start;
  logic                    sym_swap;
  logic                    symbol_end;

  logic [PAIRS-1:0]        tbl_valid;
  logic                    tbl_line;
  logic [8:0]              tbl_addr;
  logic [63:0]             tbl_data;
  logic                    inject_valid;
  logic [38:0]             inject_mask;
  logic                    ecc_corrected;
  logic                    ecc_uncorrectable;

  logic [PAIRS-1:0]        fifo_valid;
  logic [PAIRS-1:0]        fifo_line;
  logic [PAIRS-1:0][31:0]  fifo_data;
  logic [PAIRS-1:0][1:0]   fifo_credit;
  logic [PAIRS-1:0][1:0]   pair_credit;
  logic [PAIRS-1:0]        pair_out_valid;
  logic [PAIRS-1:0][47:0]  pair_out_data;
  logic [PAIRS-1:0]        pair_out_credit;
  logic [PAIRS-1:0][1:0]   pair_underrun;
  logic [PAIRS-1:0]        pair_copy_done;

  logic [PAIRS*PAIR_CHAINS-1:0] pair_scan_in;
  logic [PAIRS*PAIR_CHAINS-1:0] pair_scan_out;

  // Reset hops
  reset_tree u_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .sync_reset  (sync_reset),
    .reset       (reset),
    .pair_rst_n  (pair_rst_n),
    .reset_done  (reset_done),
    .port_enable (port_enable)
  );

  // Mask FIFO credits while the partitions are in reset. A partition still
  // returns credits for a few edges after the queue has restarted its
  // counters full, and these must not be counted.
  assign fifo_credit = pair_credit & {(2 * PAIRS){reset_done}};

  // Replay queue. Its ready and room flops load from the value that
  // port_enable loads, so that they open at the same edge as the strobe.
  replay_queue u_queue (
    .clk               (clk_core),
    .sync_reset        (sync_reset),
    .reset             (reset),
    .port_enable       (reset_done),
    .dtu_valid         (dtu_valid),
    .dtu_data          (dtu_data),
    .dtu_line          (dtu_line),
    .dtu_last          (dtu_last),
    .dtu_ready         (dtu_ready),
    .dtu_room          (dtu_room),
    .rtx_valid         (rtx_valid),
    .rtx_data          (rtx_data),
    .rtx_line          (rtx_line),
    .rtx_last          (rtx_last),
    .rtx_ready         (rtx_ready),
    .rtx_room          (rtx_room),
    .inject_valid      (inject_valid),
    .inject_mask       (inject_mask),
    .fifo_valid        (fifo_valid),
    .fifo_line         (fifo_line),
    .fifo_data         (fifo_data),
    .fifo_credit       (fifo_credit),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // Configuration decoder and status
  config_decoder u_decoder (
    .clk               (clk_core),
    .sync_reset        (sync_reset),
    .reset             (reset),
    .reset_done        (reset_done),
    .test_mode         (test_mode),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .cfg_last          (cfg_last),
    .cfg_ready         (cfg_ready),
    .cfg_status        (cfg_status),
    .swap_request      (swap_request),
    .swap_target       (swap_target),
    .swap_busy         (swap_busy),
    .swap_busy_next    (swap_busy_next),
    .swap_pending      (swap_pending),
    .swap_rejected     (swap_rejected),
    .swap_late         (swap_late),
    .overrun           (overrun),
    .tbl_valid         (tbl_valid),
    .tbl_line          (tbl_line),
    .tbl_addr          (tbl_addr),
    .tbl_data          (tbl_data),
    .inject_valid      (inject_valid),
    .inject_mask       (inject_mask),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .sts_underrun      (pair_underrun)
  );

  // Symbol register and swap controller
  swap_control u_swap (
    .clk            (clk_core),
    .reset          (reset),
    .reset_done     (reset_done),
    .port_enable    (port_enable),
    .sym_strobe     (sym_strobe),
    .sym_count      (sym_count),
    .swap_request   (swap_request),
    .swap_target    (swap_target),
    .symbol_end     (symbol_end),
    .copy_done      (pair_copy_done),
    .sym_start      (sym_start),
    .sym_swap       (sym_swap),
    .swap_pending   (swap_pending),
    .swap_busy      (swap_busy),
    .swap_busy_next (swap_busy_next),
    .swap_rejected  (swap_rejected),
    .swap_late      (swap_late),
    .overrun        (overrun)
  );

  // Merger and precoder output
  merger u_merger (
    .clk          (clk_core),
    .sync_reset   (sync_reset),
    .reset        (reset),
    .reset_done   (reset_done),
    .test_mode    (test_mode),
    .symbol_start (sym_start),
    .symbol_end   (symbol_end),
    .out_valid    (pair_out_valid),
    .out_data     (pair_out_data),
    .out_credit   (pair_out_credit),
    .pre_valid    (pre_valid),
    .pre_data     (pre_data),
    .pre_ready    (pre_ready)
  );

  // Line-pair partitions
  line_pair u_pair0 (
    .clk_core      (clk_core),
    .rst_n         (pair_rst_n),
    .sym_start     (sym_start),
    .sym_swap      (sym_swap),
    .tbl_valid     (tbl_valid[0]),
    .tbl_line      (tbl_line),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .dtu_valid     (fifo_valid[0]),
    .dtu_line      (fifo_line[0]),
    .dtu_data      (fifo_data[0]),
    .dtu_credit    (pair_credit[0]),
    .out_valid     (pair_out_valid[0]),
    .out_data      (pair_out_data[0]),
    .out_credit    (pair_out_credit[0]),
    .sts_underrun  (pair_underrun[0]),
    .sts_copy_done (pair_copy_done[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (pair_scan_in[1:0]),
    .scan_out      (pair_scan_out[1:0])
  );

  line_pair u_pair1 (
    .clk_core      (clk_core),
    .rst_n         (pair_rst_n),
    .sym_start     (sym_start),
    .sym_swap      (sym_swap),
    .tbl_valid     (tbl_valid[1]),
    .tbl_line      (tbl_line),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .dtu_valid     (fifo_valid[1]),
    .dtu_line      (fifo_line[1]),
    .dtu_data      (fifo_data[1]),
    .dtu_credit    (pair_credit[1]),
    .out_valid     (pair_out_valid[1]),
    .out_data      (pair_out_data[1]),
    .out_credit    (pair_out_credit[1]),
    .sts_underrun  (pair_underrun[1]),
    .sts_copy_done (pair_copy_done[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (pair_scan_in[3:2]),
    .scan_out      (pair_scan_out[3:2])
  );

  line_pair u_pair2 (
    .clk_core      (clk_core),
    .rst_n         (pair_rst_n),
    .sym_start     (sym_start),
    .sym_swap      (sym_swap),
    .tbl_valid     (tbl_valid[2]),
    .tbl_line      (tbl_line),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .dtu_valid     (fifo_valid[2]),
    .dtu_line      (fifo_line[2]),
    .dtu_data      (fifo_data[2]),
    .dtu_credit    (pair_credit[2]),
    .out_valid     (pair_out_valid[2]),
    .out_data      (pair_out_data[2]),
    .out_credit    (pair_out_credit[2]),
    .sts_underrun  (pair_underrun[2]),
    .sts_copy_done (pair_copy_done[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (pair_scan_in[5:4]),
    .scan_out      (pair_scan_out[5:4])
  );

  line_pair u_pair3 (
    .clk_core      (clk_core),
    .rst_n         (pair_rst_n),
    .sym_start     (sym_start),
    .sym_swap      (sym_swap),
    .tbl_valid     (tbl_valid[3]),
    .tbl_line      (tbl_line),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .dtu_valid     (fifo_valid[3]),
    .dtu_line      (fifo_line[3]),
    .dtu_data      (fifo_data[3]),
    .dtu_credit    (pair_credit[3]),
    .out_valid     (pair_out_valid[3]),
    .out_data      (pair_out_data[3]),
    .out_credit    (pair_out_credit[3]),
    .sts_underrun  (pair_underrun[3]),
    .sts_copy_done (pair_copy_done[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (pair_scan_in[7:6]),
    .scan_out      (pair_scan_out[7:6])
  );

  // Partition chains
  // Each partition chain passes one register on its way in and one on its
  // way out. The wires between the north scan pins and a partition in the
  // south row take most of a cycle, so the port and the partition each get
  // a cycle of their own.
  scan_pipeline #(
    .CHAINS (PAIRS * PAIR_CHAINS)
  ) u_scan_pipeline (
    .clk       (clk_core),
    .chain_in  (scan_in[PAIRS*PAIR_CHAINS-1:0]),
    .pair_in   (pair_scan_in),
    .pair_out  (pair_scan_out),
    .chain_out (scan_out[PAIRS*PAIR_CHAINS-1:0])
  );

  // Upstream pass-through on clk_up
  passthrough u_passthrough (
    .clk    (clk_up),
    .up_in  (up_in),
    .up_out (up_out)
  );

  // Tie the top's own chains low until stitching
  assign scan_out[TOP_CHAINS-1:PAIRS*PAIR_CHAINS] = '0;

  // Arm the checks after eight cycles of reset. At power-up the reset hops
  // start from arbitrary values and can pass a shorter pulse ahead of the
  // real reset, while the logic behind them is still arbitrary. The units
  // read checks_armed by hierarchical name inside their assertions, which
  // synthesis ignores, so it adds no logic to them.
  logic       checks_armed = 1'b0;
  logic [3:0] reset_cycles = '0;

  always @(posedge clk_core) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

endmodule
