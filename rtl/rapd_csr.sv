// AXI4-Lite registers and preamble loader on csr_clk.
module rapd_csr (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_rst_sync_n,
  input  logic        core_reset,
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
  output logic        enable,
  output logic [28:0] threshold,
  output logic [2:0]  limit,
  output logic [15:0] recip,
  input  logic        busy,
  input  logic        capture_active,
  output logic        pre_wr_en,
  output logic [9:0]  pre_wr_addr,
  output logic [7:0]  pre_wr_data
);

  // REGISTER MAP
  localparam logic [11:0] CTRL_ADDR      = 12'h000;
  localparam logic [11:0] STATUS_ADDR    = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDR = 12'h008;
  localparam logic [11:0] LIMIT_ADDR     = 12'h00c;
  localparam logic [11:0] RECIP_ADDR     = 12'h010;
  localparam logic [11:0] ID_ADDR        = 12'h014;
  localparam logic [31:0] ID_VALUE       = 32'h5241_5044;

  // RESET VALUES
  localparam logic [28:0] THRESHOLD_RESET = 29'h0000_4000;
  localparam logic [2:0]  LIMIT_RESET     = 3'd4;
  localparam logic [15:0] RECIP_RESET     = 16'h0400;

  logic        awready_q;
  logic        wready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        write_busy_q;   // taken, until the response handshake
  logic        bvalid_q;
  logic        slverr_q;
  logic [11:0] aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  logic        enable_q;
  logic [28:0] threshold_q;
  logic [2:0]  limit_q;
  logic [15:0] recip_q;

  logic        pre_run_q;
  logic [1:0]  pre_byte_q;
  logic        pre_wr_en_q;
  logic [9:0]  pre_wr_addr_q;
  logic [7:0]  pre_wr_data_q;

  logic        aw_take;
  logic        w_take;
  logic        have_aw;
  logic        have_w;
  logic        write_take;
  logic        b_done;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        preamble_hit;
  logic        preamble_blocked;
  logic        preamble_go;
  logic        pre_last;
  logic [1:0]  pre_next_byte;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_busy_next;
  logic        ar_take;
  logic        r_done;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [28:0] threshold_merged;
  logic [15:0] recip_merged;
  logic [7:0]  limit_low;
  logic        limit_high;
  logic [2:0]  limit_clamped;

  // WRITE ADDRESS AND DATA
  // AW and W are each held until both are present. The write is taken in the
  // cycle the second one arrives, from the held copy or straight from the port.
  assign aw_take    = s_axil_awvalid & awready_q;
  assign w_take     = s_axil_wvalid & wready_q;
  assign have_aw    = aw_held_q | aw_take;
  assign have_w     = w_held_q | w_take;
  assign write_take = have_aw & have_w;
  assign b_done     = bvalid_q & s_axil_bready;

  assign write_addr = aw_held_q ? aw_addr_q : s_axil_awaddr;
  assign write_data = w_held_q ? w_data_q : s_axil_wdata;
  assign write_strb = w_held_q ? w_strb_q : s_axil_wstrb;

  always_ff @(posedge csr_clk)
    if (aw_take)
      aw_addr_q <= s_axil_awaddr;

  always_ff @(posedge csr_clk)
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end

  // PREAMBLE ACCESS RULE
  // Addresses that are not word aligned are unmapped, here and for registers.
  assign preamble_hit     = (write_addr[11:10] == 2'b01) & (write_addr[1:0] == 2'b00);
  assign preamble_blocked = enable_q | busy | core_reset;
  assign preamble_go      = write_take & preamble_hit & ~preamble_blocked;

  // WRITE CHANNEL CONTROL
  assign aw_held_next    = have_aw & ~write_take;
  assign w_held_next     = have_w & ~write_take;
  assign write_busy_next = write_take | (write_busy_q & ~b_done);

  always_ff @(posedge csr_clk or negedge csr_rst_n)
    if (!csr_rst_n) begin
      aw_held_q    <= 1'b0;
      w_held_q     <= 1'b0;
      write_busy_q <= 1'b0;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      bvalid_q     <= 1'b0;
      slverr_q     <= 1'b0;
    end else begin
      aw_held_q    <= aw_held_next;
      w_held_q     <= w_held_next;
      write_busy_q <= write_busy_next;
      awready_q    <= ~aw_held_next & ~write_busy_next;
      wready_q     <= ~w_held_next & ~write_busy_next;
      bvalid_q     <= (bvalid_q & ~b_done) | (write_take & ~preamble_go) | pre_last;
      if (write_take)
        slverr_q <= preamble_hit & preamble_blocked;
    end

  // PREAMBLE BYTE SEQUENCE
  // One byte a cycle for four cycles. An unstrobed byte keeps its cycle with
  // the write enable low, so the response always comes after the fourth.
  assign pre_last      = pre_run_q & (pre_byte_q == 2'd3);
  assign pre_next_byte = pre_byte_q + 2'd1;

  always_ff @(posedge csr_clk)
    if (!csr_rst_sync_n) begin
      pre_run_q  <= 1'b0;
      pre_byte_q <= 2'd0;
    end else if (preamble_go) begin
      pre_run_q  <= 1'b1;
      pre_byte_q <= 2'd0;
    end else if (pre_run_q) begin
      pre_run_q  <= ~pre_last;
      pre_byte_q <= pre_next_byte;
    end

  always_ff @(posedge csr_clk)
    if (!csr_rst_sync_n)
      pre_wr_en_q <= 1'b0;
    else if (preamble_go)
      pre_wr_en_q <= write_strb[0];
    else if (pre_run_q && !pre_last)
      pre_wr_en_q <= w_strb_q[pre_next_byte];
    else
      pre_wr_en_q <= 1'b0;

  always_ff @(posedge csr_clk)
    if (preamble_go) begin
      pre_wr_addr_q <= {write_addr[9:2], 2'd0};
      pre_wr_data_q <= write_data[7:0];
    end else if (pre_run_q && !pre_last) begin
      pre_wr_addr_q <= {aw_addr_q[9:2], pre_next_byte};
      pre_wr_data_q <= w_data_q[8*pre_next_byte +: 8];
    end

  // REGISTER UPDATE
  // LIMIT is clamped to 1..4 after the strobed bytes are merged into the old value.
  always_comb begin
    threshold_merged = threshold_q;
    recip_merged     = recip_q;
    if (write_strb[0]) threshold_merged[7:0] = write_data[7:0];
    if (write_strb[1]) threshold_merged[15:8] = write_data[15:8];
    if (write_strb[2]) threshold_merged[23:16] = write_data[23:16];
    if (write_strb[3]) threshold_merged[28:24] = write_data[28:24];
    if (write_strb[0]) recip_merged[7:0] = write_data[7:0];
    if (write_strb[1]) recip_merged[15:8] = write_data[15:8];
  end

  assign limit_low  = write_strb[0] ? write_data[7:0] : {5'd0, limit_q};
  assign limit_high = (write_strb[1] & |write_data[15:8])
                    | (write_strb[2] & |write_data[23:16])
                    | (write_strb[3] & |write_data[31:24]);

  always_comb begin
    if (limit_high || limit_low > 8'd4)
      limit_clamped = 3'd4;
    else if (limit_low == 8'd0)
      limit_clamped = 3'd1;
    else
      limit_clamped = limit_low[2:0];
  end

  always_ff @(posedge csr_clk)
    if (!csr_rst_sync_n) begin
      enable_q    <= 1'b0;
      threshold_q <= THRESHOLD_RESET;
      limit_q     <= LIMIT_RESET;
      recip_q     <= RECIP_RESET;
    end else if (write_take) begin
      if (write_addr == CTRL_ADDR && write_strb[0])
        enable_q <= write_data[0];
      if (write_addr == THRESHOLD_ADDR)
        threshold_q <= threshold_merged;
      if (write_addr == LIMIT_ADDR)
        limit_q <= limit_clamped;
      if (write_addr == RECIP_ADDR)
        recip_q <= recip_merged;
    end

  // READ CHANNEL
  // A read takes the register values of its handshake cycle, so a write taken
  // in the same cycle is not yet seen.
  assign ar_take     = s_axil_arvalid & arready_q;
  assign r_done      = rvalid_q & s_axil_rready;
  assign rvalid_next = ar_take | (rvalid_q & ~r_done);

  always_comb begin
    case (s_axil_araddr)
      CTRL_ADDR:      read_value = {31'd0, enable_q};
      STATUS_ADDR:    read_value = {29'd0, capture_active, core_reset, busy};
      THRESHOLD_ADDR: read_value = {3'd0, threshold_q};
      LIMIT_ADDR:     read_value = {29'd0, limit_q};
      RECIP_ADDR:     read_value = {16'd0, recip_q};
      ID_ADDR:        read_value = ID_VALUE;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge csr_clk or negedge csr_rst_n)
    if (!csr_rst_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= ~rvalid_next;
      rvalid_q  <= rvalid_next;
    end

  always_ff @(posedge csr_clk)
    if (ar_take)
      rdata_q <= read_value;

  // OUTPUTS
  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = {slverr_q, 1'b0};
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = 2'b00;

  assign enable      = enable_q;
  assign threshold   = threshold_q;
  assign limit       = limit_q;
  assign recip       = recip_q;
  assign pre_wr_en   = pre_wr_en_q;
  assign pre_wr_addr = pre_wr_addr_q;
  assign pre_wr_data = pre_wr_data_q;

endmodule
