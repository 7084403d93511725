module rapd_axil_master (
  input  logic        csr_clk,
  input  logic        drive,
  input  logic        sample,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 400;     // csr_clk cycles for one access

  // Inputs change on the drive strobe and outputs are read on the sample
  // strobe, half a cycle clear of the csr_clk edge on either side.

  int          errors = 0;
  bit          checking = 0;          // protocol checks armed once reset has acted
  bit          expect_quiet = 0;      // every ready and valid output must be low
  int          hold_percent = 0;      // chance of holding bready or rready low in a cycle
  longint      edges = 0;             // csr_clk rising edges so far
  bit          write_busy = 0;        // one write and one read at a time
  bit          abandon = 0;           // end accesses in flight without a response
  bit          read_busy = 0;

  // accepted transfers, counted at the edge that takes them
  longint      aw_count = 0;
  longint      w_count = 0;
  longint      b_count = 0;
  longint      ar_count = 0;
  longint      r_count = 0;

  logic        b_pending = 0;
  logic [1:0]  b_resp_held;
  logic        r_pending = 0;
  logic [31:0] r_data_held;
  logic [1:0]  r_resp_held;

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 1;
    araddr = '0;
    arvalid = 0;
    rready = 1;
  end

  always @(posedge csr_clk) edges <= edges + 1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %0t axi-lite: %s", $realtime, message);
  endfunction

  // RESPONSE READY
  always @(posedge drive) begin
    if (hold_percent == 0) begin
      bready = 1;
      rready = 1;
    end else begin
      bready = $urandom_range(99) >= hold_percent;
      rready = $urandom_range(99) >= hold_percent;
    end
  end

  // PROTOCOL MONITOR
  always @(posedge sample) begin
    if (checking) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        fail("unknown value on a ready or valid output");
      if (expect_quiet && (awready || wready || arready || bvalid || rvalid))
        fail($sformatf("port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       awready, wready, arready, bvalid, rvalid));

      if (b_pending && !(bvalid && bresp == b_resp_held))
        fail("bvalid or bresp changed before bready");
      if (r_pending && !(rvalid && rdata == r_data_held && rresp == r_resp_held))
        fail("rvalid, rdata or rresp changed before rready");
      if (bvalid && !b_pending && (b_count >= aw_count || b_count >= w_count))
        fail("write response with no accepted address and data");
      if (rvalid && !r_pending && r_count >= ar_count)
        fail("read response with no accepted address");
      if (aw_count > b_count && w_count > b_count && !(bvalid && bready) && (awready || wready))
        fail("AWREADY or WREADY high between an accepted write and its response");

      b_pending = bvalid && !bready;
      b_resp_held = bresp;
      r_pending = rvalid && !rready;
      r_data_held = rdata;
      r_resp_held = rresp;

      if (awvalid && awready)
        aw_count++;
      if (wvalid && wready)
        w_count++;
      if (bvalid && bready)
        b_count++;
      if (arvalid && arready)
        ar_count++;
      if (rvalid && rready)
        r_count++;
    end
  end

  // Forget transfers in flight when the slave is reset.
  task automatic clear_counts();
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_pending = 0;
    r_pending = 0;
  endtask

  // WRITE
  // order 0 presents address and data together, order 1 the address first,
  // order 2 the data first; the other channel follows `gap` cycles after
  // the first was taken. accepted is the edge at which the later one was taken.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp, output longint accepted,
                       input int order = 0, input int gap = 0);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_take;
    bit w_take;
    bit b_take;
    int cycles = 0;
    int wait_gap = -1;

    while (write_busy)
      @(posedge sample);
    write_busy = 1;
    resp = 2'b11;
    accepted = -1;
    @(posedge drive);
    if (order != 2) begin
      awaddr = address;
      awvalid = 1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1;
    end

    forever begin
      @(posedge sample);
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      b_take = bvalid && bready;
      if (b_take && aw_done && w_done) begin
        resp = bresp;
        break;
      end
      if ((aw_take && !w_done && !w_take && order == 1) || (w_take && !aw_done && !aw_take && order == 2))
        wait_gap = gap;
      if ((aw_take || aw_done) && (w_take || w_done) && accepted < 0)
        accepted = edges + 1;

      @(posedge drive);
      if (aw_take) begin
        aw_done = 1;
        awvalid = 0;
      end
      if (w_take) begin
        w_done = 1;
        wvalid = 0;
      end
      if (wait_gap == 0) begin
        if (!aw_done && !awvalid) begin
          awaddr = address;
          awvalid = 1;
        end
        if (!w_done && !wvalid) begin
          wdata = data;
          wstrb = strobe;
          wvalid = 1;
        end
      end
      if (wait_gap >= 0)
        wait_gap--;

      if (abandon) begin
        awvalid = 0;
        wvalid = 0;
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("write to 0x%03h not answered within %0d cycles (address %s, data %s)", address, TIMEOUT,
                       aw_done ? "taken" : "not taken", w_done ? "taken" : "not taken"));
        awvalid = 0;
        wvalid = 0;
        break;
      end
    end
    write_busy = 0;
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                      output longint accepted);
    bit ar_done = 0;
    bit ar_take;
    int cycles = 0;

    while (read_busy)
      @(posedge sample);
    read_busy = 1;
    data = '0;
    resp = 2'b11;
    accepted = -1;
    @(posedge drive);
    araddr = address;
    arvalid = 1;

    forever begin
      @(posedge sample);
      ar_take = arvalid && arready;
      if (rvalid && rready && ar_done) begin
        data = rdata;
        resp = rresp;
        break;
      end
      if (ar_take)
        accepted = edges + 1;

      @(posedge drive);
      if (ar_take) begin
        ar_done = 1;
        arvalid = 0;
      end

      if (abandon) begin
        arvalid = 0;
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("read of 0x%03h not answered within %0d cycles (address %s)", address, TIMEOUT,
                       ar_done ? "taken" : "not taken"));
        arvalid = 0;
        break;
      end
    end
    read_busy = 0;
  endtask
endmodule
