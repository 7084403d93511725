// Random-access preamble detector for one uplink channel.
module rapd #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_clk,
  input  logic        csr_rst_n,

  // sample stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // detection records
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // registers
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS
  logic rst_async_n;
  logic rst_sync_n;
  logic csr_rst_async_n;
  logic csr_rst_sync_n;
  logic core_in_reset_n;                 // rst_n as seen on csr_clk
  logic csr_in_reset_n;                  // csr_rst_n as seen on clk
  logic core_reset_unused;
  logic csr_reset_unused;
  logic core_reset;
  logic reset_active;
  logic csr_reset_active;

  rapd_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_sync_n)
  );

  rapd_reset_sync u_csr_reset_sync (
    .clk         (csr_clk),
    .rst_in_n    (csr_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (csr_rst_async_n),
    .rst_sync_n  (csr_rst_sync_n)
  );

  rapd_reset_sync u_core_reset_seen (
    .clk         (csr_clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_reset_unused),
    .rst_sync_n  (core_in_reset_n)
  );

  rapd_reset_sync u_csr_reset_seen (
    .clk         (clk),
    .rst_in_n    (csr_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (csr_reset_unused),
    .rst_sync_n  (csr_in_reset_n)
  );

  assign core_reset = !core_in_reset_n;

  // Unit clocks stay on while either form of their domain's reset is asserted. The flag
  // is set with the asynchronous reset and cleared one edge after the synchronous one,
  // so the gate enables see a register instead of the reset trees.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      reset_active <= 1'b1;
    end else begin
      reset_active <= !rst_sync_n;
    end
  end

  always_ff @(posedge csr_clk or negedge csr_rst_async_n) begin
    if (!csr_rst_async_n) begin
      csr_reset_active <= 1'b1;
    end else begin
      csr_reset_active <= !csr_rst_sync_n;
    end
  end

  // REGISTERS
  logic        csr_enable;
  logic [28:0] csr_threshold;
  logic [2:0]  csr_limit;
  logic [15:0] csr_recip;
  logic        busy;
  logic        capture_active;
  logic        preamble_wr_en;
  logic [9:0]  preamble_wr_addr;
  logic [7:0]  preamble_wr_data;
  logic        csr_clock_enable;
  logic        csr_gclk;

  // The register block holds its ready outputs low from a transfer until its response
  // is taken, so a low ready or a pending valid keeps its clock on.
  assign csr_clock_enable = s_axil_awvalid || s_axil_wvalid || s_axil_arvalid
                            || !s_axil_awready || !s_axil_wready || !s_axil_arready
                            || s_axil_bvalid || s_axil_rvalid || csr_reset_active;

  rapd_clock_gate u_csr_clock_gate (
    .clk         (csr_clk),
    .enable      (csr_clock_enable),
    .test_enable (scan_en),
    .gclk        (csr_gclk)
  );

  rapd_csr u_csr (
    .csr_clk        (csr_gclk),
    .csr_rst_n      (csr_rst_async_n),
    .csr_rst_sync_n (csr_rst_sync_n),
    .core_reset     (core_reset),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .enable         (csr_enable),
    .threshold      (csr_threshold),
    .limit          (csr_limit),
    .recip          (csr_recip),
    .busy           (busy),
    .capture_active (capture_active),
    .pre_wr_en      (preamble_wr_en),
    .pre_wr_addr    (preamble_wr_addr),
    .pre_wr_data    (preamble_wr_data)
  );

  // ENABLE COPY
  // CTRL is kept over rst_n, and so is this copy. Clearing it with rst_n would let the
  // capture take the stream as disabled for a cycle after the release and drop a sample.
  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= csr_enable && csr_in_reset_n;
  end

  // CAPTURE
  logic        engine_idle;
  logic        window_ready;
  logic        window_start;
  logic        window_done;
  logic        load_valid;
  logic [8:0]  load_index;
  logic        load_ready;
  logic [31:0] load_data;
  logic        load_data_valid;
  logic [15:0] window_number;
  logic        capture_ram_en;
  logic        capture_ram_we;
  logic [8:0]  capture_ram_addr;
  logic [31:0] capture_ram_wdata;
  logic [31:0] capture_ram_rdata;
  logic        fft_active;
  logic        capture_event;
  logic [3:0]  capture_tail;
  logic        capture_clock_enable;
  logic        capture_gclk;

  // The capture follows the enable and its own state over a few cycles after a sample,
  // an enable change or a load, so its clock stays on for four cycles after each of them.
  assign capture_event = s_axis_tvalid || !enable_q || fft_active || reset_active;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      capture_tail <= '1;
    end else if (capture_event) begin
      capture_tail <= '1;
    end else begin
      capture_tail <= {capture_tail[2:0], 1'b0};
    end
  end

  assign capture_clock_enable = capture_event || capture_tail[3];

  rapd_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  // The capture has a reset synchronizer of its own with the bypass held off. Its port
  // ready is then formed from the last flop of each chain, so it can rise right after
  // the edge that ends the reset with no path from the rst_n or test_mode pins. The
  // capture has no asynchronously reset register, so scan shift does not need the
  // bypass here.
  logic capture_rst_async_n;
  logic capture_rst_sync_n;

  rapd_reset_sync u_capture_reset_sync (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (1'b0),
    .rst_async_n (capture_rst_async_n),
    .rst_sync_n  (capture_rst_sync_n)
  );

  rapd_capture u_capture (
    .clk             (capture_gclk),
    .rst_n           (capture_rst_async_n),
    .rst_sync_n      (capture_rst_sync_n),
    .enable          (enable_q),
    .engine_idle     (engine_idle),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .window_ready    (window_ready),
    .window_start    (window_start),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .load_data_valid (load_data_valid),
    .window_done     (window_done),
    .window_number   (window_number),
    .capture_active  (capture_active),
    .sram_en         (capture_ram_en),
    .sram_we         (capture_ram_we),
    .sram_addr       (capture_ram_addr),
    .sram_wdata      (capture_ram_wdata),
    .sram_rdata      (capture_ram_rdata)
  );

  rapd_sram_capture u_capture_ram (
    .clk   (clk),
    .en    (capture_ram_en),
    .we    (capture_ram_we),
    .addr  (capture_ram_addr),
    .wdata (capture_ram_wdata),
    .rdata (capture_ram_rdata)
  );

  // SEQUENCER
  logic        correlator_active;
  logic        peak_active;
  logic        cancel_active;
  logic        ctrl_clock_enable;
  logic        ctrl_gclk;
  logic [28:0] threshold;
  logic [15:0] recip;
  logic        fft_start_forward;
  logic        fft_start_hypothesis;
  logic        fft_start_cancel;
  logic        fft_done;
  logic [2:0]  code;
  logic        peak_clear;
  logic        fold_busy;
  logic        peak_start;
  logic        peak_done;
  logic        detected;
  logic [1:0]  iteration;
  logic        record_valid;
  logic        record_ready;

  assign ctrl_clock_enable = !engine_idle || window_ready || reset_active;

  rapd_clock_gate u_ctrl_clock_gate (
    .clk         (clk),
    .enable      (ctrl_clock_enable),
    .test_enable (scan_en),
    .gclk        (ctrl_gclk)
  );

  rapd_ctrl u_ctrl (
    .clk                  (ctrl_gclk),
    .rst_n                (rst_async_n),
    .rst_sync_n           (rst_sync_n),
    .enable               (enable_q),
    .threshold_in         (csr_threshold),
    .limit_in             (csr_limit),
    .recip_in             (csr_recip),
    .threshold            (threshold),
    .recip                (recip),
    .window_ready         (window_ready),
    .window_start         (window_start),
    .engine_idle          (engine_idle),
    .busy                 (busy),
    .fft_start_forward    (fft_start_forward),
    .fft_start_hypothesis (fft_start_hypothesis),
    .fft_start_cancel     (fft_start_cancel),
    .fft_done             (fft_done),
    .code                 (code),
    .peak_clear           (peak_clear),
    .fold_busy            (fold_busy),
    .peak_start           (peak_start),
    .peak_done            (peak_done),
    .detected             (detected),
    .iteration            (iteration),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .fft_active           (fft_active),
    .correlator_active    (correlator_active),
    .peak_active          (peak_active),
    .cancel_active        (cancel_active)
  );

  // TRANSFORM ENGINE
  logic [3:0]        bank_rd_en;
  logic [3:0][7:0]   bank_rd_addr;
  logic [3:0][31:0]  bank_rd_data;
  logic [3:0]        bank_wr_en;
  logic [3:0][7:0]   bank_wr_addr;
  logic [3:0][31:0]  bank_wr_data;
  logic              preamble_rd_en;
  logic [8:0]        preamble_rd_addr;
  logic [15:0]       preamble_rd_data;
  logic [31:0]       product_x;
  logic [31:0]       product_y;
  logic              fold_valid;
  logic [8:0]        fold_lag;
  logic [31:0]       fold_y;
  logic [28:0]       peak_mag;
  logic [8:0]        peak_lag;
  logic [2:0]        peak_bin;
  logic [15:0]       peak_re;
  logic [15:0]       peak_im;
  logic              cancel_valid;
  logic [31:0]       cancel_x;
  logic [15:0]       cancel_p;
  logic [31:0]       cancel_twiddle;
  logic              cancel_out_valid;
  logic [15:0]       cancel_out_re;
  logic [15:0]       cancel_out_im;
  logic              fft_gclk;

  rapd_clock_gate u_fft_clock_gate (
    .clk         (clk),
    .enable      (fft_active || reset_active),
    .test_enable (scan_en),
    .gclk        (fft_gclk)
  );

  rapd_fft #(.LANES(LANES)) u_fft (
    .clk              (fft_gclk),
    .rst_n            (rst_async_n),
    .rst_sync_n       (rst_sync_n),
    .start_forward    (fft_start_forward),
    .start_hypothesis (fft_start_hypothesis),
    .start_cancel     (fft_start_cancel),
    .code             (code),
    .done             (fft_done),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_ready       (load_ready),
    .load_data        (load_data),
    .load_data_valid  (load_data_valid),
    .window_done      (window_done),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_data     (bank_rd_data),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_addr     (bank_wr_addr),
    .bank_wr_data     (bank_wr_data),
    .preamble_rd_en   (preamble_rd_en),
    .preamble_rd_addr (preamble_rd_addr),
    .preamble_rd_data (preamble_rd_data),
    .product_x        (product_x),
    .product_y        (product_y),
    .fold_valid       (fold_valid),
    .fold_lag         (fold_lag),
    .fold_y           (fold_y),
    .cancel_lag       (peak_lag),
    .cancel_code      (peak_bin),
    .cancel_valid     (cancel_valid),
    .cancel_x         (cancel_x),
    .cancel_p         (cancel_p),
    .cancel_twiddle   (cancel_twiddle),
    .cancel_out_valid (cancel_out_valid),
    .cancel_out_x     ({cancel_out_im, cancel_out_re})
  );

  rapd_sram_bank u_bank_ram [3:0] (
    .clk     (clk),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data)
  );

  // PREAMBLE MEMORY
  // Register writes come from csr_clk registers on port 0, which the wrapper serves ahead
  // of the engine's read. Preamble writes are refused while the engine may read.
  rapd_sram_preamble u_preamble_ram (
    .clk     (clk),
    .wr_en   (preamble_wr_en),
    .wr_addr (preamble_wr_addr),
    .wr_data (preamble_wr_data),
    .rd_en   (preamble_rd_en),
    .rd_addr (preamble_rd_addr),
    .rd_data (preamble_rd_data)
  );

  // CORRELATOR
  logic        plane_wr_en;
  logic [8:0]  plane_wr_addr;
  logic [31:0] plane_wr_data;
  logic        plane_rd_en;
  logic [8:0]  plane_rd_addr;
  logic [31:0] plane_rd_data;
  logic        correlator_gclk;

  rapd_clock_gate u_correlator_clock_gate (
    .clk         (clk),
    .enable      (correlator_active || reset_active),
    .test_enable (scan_en),
    .gclk        (correlator_gclk)
  );

  rapd_correlator u_correlator (
    .clk           (correlator_gclk),
    .rst_n         (rst_async_n),
    .rst_sync_n    (rst_sync_n),
    .product_x     (product_x),
    .product_p     (preamble_rd_data),
    .product_y     (product_y),
    .code          (code),
    .peak_clear    (peak_clear),
    .fold_valid    (fold_valid),
    .fold_lag      (fold_lag),
    .fold_y        (fold_y),
    .fold_busy     (fold_busy),
    .plane_wr_en   (plane_wr_en),
    .plane_wr_addr (plane_wr_addr),
    .plane_wr_data (plane_wr_data),
    .plane_rd_en   (plane_rd_en),
    .plane_rd_addr (plane_rd_addr),
    .plane_rd_data (plane_rd_data),
    .peak_mag      (peak_mag),
    .peak_lag      (peak_lag),
    .peak_bin      (peak_bin),
    .peak_re       (peak_re),
    .peak_im       (peak_im)
  );

  rapd_sram_plane u_plane_ram (
    .clk     (clk),
    .wr_en   (plane_wr_en),
    .wr_addr (plane_wr_addr),
    .wr_data (plane_wr_data),
    .rd_en   (plane_rd_en),
    .rd_addr (plane_rd_addr),
    .rd_data (plane_rd_data)
  );

  // ESTIMATE
  logic signed [23:0] gain_re;
  logic signed [23:0] gain_im;
  logic [63:0]        record;
  logic               peak_gclk;

  rapd_clock_gate u_peak_clock_gate (
    .clk         (clk),
    .enable      (peak_active || reset_active),
    .test_enable (scan_en),
    .gclk        (peak_gclk)
  );

  rapd_peak u_peak (
    .clk           (peak_gclk),
    .rst_n         (rst_async_n),
    .start         (peak_start),
    .peak_mag      (peak_mag),
    .peak_lag      (peak_lag),
    .peak_bin      (peak_bin),
    .peak_re       (peak_re),
    .peak_im       (peak_im),
    .threshold     (threshold),
    .recip         (recip),
    .iteration     (iteration),
    .window_number (window_number),
    .done          (peak_done),
    .detected      (detected),
    .gain_re       (gain_re),
    .gain_im       (gain_im),
    .record        (record)
  );

  // CANCELLATION
  logic cancel_gclk;

  rapd_clock_gate u_cancel_clock_gate (
    .clk         (clk),
    .enable      (cancel_active || reset_active),
    .test_enable (scan_en),
    .gclk        (cancel_gclk)
  );

  rapd_cancel u_cancel (
    .clk       (cancel_gclk),
    .gain_re   (gain_re),
    .gain_im   (gain_im),
    .in_valid  (cancel_valid),
    .x_re      (cancel_x[15:0]),
    .x_im      (cancel_x[31:16]),
    .p_re      (cancel_p[7:0]),
    .p_im      (cancel_p[15:8]),
    .tw_re     (cancel_twiddle[15:0]),
    .tw_im     (cancel_twiddle[31:16]),
    .out_valid (cancel_out_valid),
    .xo_re     (cancel_out_re),
    .xo_im     (cancel_out_im)
  );

  // REPORT
  logic report_gclk;

  rapd_clock_gate u_report_clock_gate (
    .clk         (clk),
    .enable      (record_valid || m_axis_tvalid || reset_active),
    .test_enable (scan_en),
    .gclk        (report_gclk)
  );

  rapd_report u_report (
    .clk           (report_gclk),
    .rst_n         (rst_async_n),
    .record_valid  (record_valid),
    .record_data   (record),
    .record_ready  (record_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
