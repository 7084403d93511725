// Crossbar between the lane operand ports and the four spectrum banks.
module rapd_xbar
  import rapd_pkg::*;
#(
  parameter int PORTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,

  // read requests, one cycle before the address register
  input  logic [PORTS-1:0]       rd_valid,
  input  logic [PORTS-1:0][8:0]  rd_position,
  input  logic                   rd_region,

  // read data
  output logic [PORTS-1:0][31:0] rd_data,        // registered at E3
  output logic [31:0]            rd_first,       // port 0 ahead of its E3 register

  // write requests, one cycle before the write register
  input  logic [PORTS-1:0]       wr_valid,
  input  logic [PORTS-1:0][8:0]  wr_position,
  input  logic                   wr_region,
  input  logic [PORTS-1:0][31:0] wr_data,

  // bank pins
  output logic [3:0]             bank_rd_en,
  output logic [3:0][7:0]        bank_rd_addr,
  input  logic [3:0][31:0]       bank_rd_data,
  output logic [3:0]             bank_wr_en,
  output logic [3:0][7:0]        bank_wr_addr,
  output logic [3:0][31:0]       bank_wr_data
);

  // READ ADDRESS ROUTING
  logic [PORTS-1:0][1:0] rd_bank;
  logic [3:0]            rd_en_next;
  logic [3:0][7:0]       rd_addr_next;

  always_comb begin
    rd_en_next = '0;
    rd_addr_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      rd_bank[p] = bank_of(rd_position[p]);
      for (int j = 0; j < 4; j++) begin
        if (rd_valid[p] && rd_bank[p] == 2'(j)) begin
          rd_en_next[j] = 1'b1;
          rd_addr_next[j] = rd_addr_next[j] | row_of(rd_region, rd_position[p]);
        end
      end
    end
  end

  // Bank pins are driven straight from these registers, which take no asynchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_rd_en <= '0;
    end else begin
      bank_rd_en <= rd_en_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_rd_addr <= rd_addr_next;
  end

  // READ DATA SELECT
  logic [PORTS-1:0][1:0] select_e0;
  logic [PORTS-1:0][1:0] select_e1;
  logic [PORTS-1:0][1:0] select_e2;

  always_ff @(posedge clk) begin
    select_e0 <= rd_bank;
    select_e1 <= select_e0;
    select_e2 <= select_e1;
  end

  logic [PORTS-1:0][31:0] rd_selected;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rd_selected[p] = bank_rd_data[select_e2[p]];
    end
  end

  assign rd_first = rd_selected[0];

  always_ff @(posedge clk) begin
    rd_data <= rd_selected;
  end

  // WRITE ROUTING
  logic [PORTS-1:0][1:0] wr_bank;
  logic [3:0]            wr_en_next;
  logic [3:0][7:0]       wr_addr_next;
  logic [3:0][31:0]      wr_data_next;

  always_comb begin
    wr_en_next = '0;
    wr_addr_next = '0;
    wr_data_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      wr_bank[p] = bank_of(wr_position[p]);
      for (int j = 0; j < 4; j++) begin
        if (wr_valid[p] && wr_bank[p] == 2'(j)) begin
          wr_en_next[j] = 1'b1;
          wr_addr_next[j] = wr_addr_next[j] | row_of(wr_region, wr_position[p]);
          wr_data_next[j] = wr_data_next[j] | wr_data[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= wr_en_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_wr_addr <= wr_addr_next;
    bank_wr_data <= wr_data_next;
  end

  // PORT CONFLICTS
  // The issue order puts the operands of one cycle on distinct banks.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int q = p + 1; q < PORTS; q++) begin
          assert (!(rd_valid[p] && rd_valid[q] && rd_bank[p] == rd_bank[q]));
          assert (!(wr_valid[p] && wr_valid[q] && wr_bank[p] == wr_bank[q]));
        end
      end
      for (int j = 0; j < 4; j++) begin
        assert (!(bank_rd_en[j] && bank_wr_en[j] && bank_rd_addr[j] == bank_wr_addr[j]));
      end
    end
  end

endmodule
