// Pass sequencer, bank addressing and lanes of the in-place transform engine.
module rapd_fft
  import rapd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // commands
  input  logic        start_forward,
  input  logic        start_hypothesis,
  input  logic        start_cancel,
  input  logic [2:0]  code,                  // bin code of the hypothesis
  output logic        done,

  // capture load
  output logic        load_valid,
  output logic [8:0]  load_index,
  input  logic        load_ready,
  input  logic [31:0] load_data,
  input  logic        load_data_valid,
  output logic        window_done,

  // banks
  output logic [3:0]        bank_rd_en,
  output logic [3:0][7:0]   bank_rd_addr,
  input  logic [3:0][31:0]  bank_rd_data,
  output logic [3:0]        bank_wr_en,
  output logic [3:0][7:0]   bank_wr_addr,
  output logic [3:0][31:0]  bank_wr_data,

  // preamble read
  output logic        preamble_rd_en,
  output logic [8:0]  preamble_rd_addr,
  input  logic [15:0] preamble_rd_data,

  // correlator
  output logic [31:0] product_x,             // X ahead of the E3 register
  input  logic [31:0] product_y,             // Y of the point in E3
  output logic        fold_valid,
  output logic [8:0]  fold_lag,
  output logic [31:0] fold_y,

  // cancellation
  input  logic [8:0]  cancel_lag,            // n0
  input  logic [2:0]  cancel_code,           // d0 as a bin code
  output logic        cancel_valid,
  output logic [31:0] cancel_x,
  output logic [15:0] cancel_p,
  output logic [31:0] cancel_twiddle,
  input  logic        cancel_out_valid,
  input  logic [31:0] cancel_out_x
);

  localparam int PORTS = 2 * LANES;
  localparam logic [8:0] BANK_LAST = (LANES == 2) ? 9'd127 : 9'd255;

  typedef enum logic [2:0] {
    PASS_LOAD,
    PASS_PRODUCT,
    PASS_BANK,
    PASS_FOLD,
    PASS_CANCEL
  } pass_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_DRAIN
  } phase_t;

  // first position of a lane's butterfly in a two-operand stage
  function automatic logic [8:0] lane_base(input logic [8:0] count, input logic [3:0] stage,
                                           input logic lane);
    logic [8:0] span_bit;
    logic [8:0] low_mask;
    logic [8:0] base;
    span_bit = 9'd256 >> stage;
    low_mask = span_bit - 9'd1;
    if (LANES == 2) begin
      base = (count & low_mask) | ((count & ~low_mask) << 2);
      if (lane) begin
        base = base | (span_bit << 1);
      end
    end else begin
      base = (count & low_mask) | ((count & ~low_mask) << 1);
    end
    return base;
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  // SEQUENCER
  pass_t      pass;
  phase_t     phase;
  logic [3:0] stage;
  logic       inverse;
  logic [8:0] count;
  logic [3:0] drain_count;
  logic [8:0] arrival;

  logic [8:0] span;
  logic       issue;
  logic       last_issue;
  logic       load_accept;
  logic       last_arrival;

  assign span = 9'd256 >> stage;
  assign issue = (phase == PHASE_RUN) && (pass != PASS_LOAD) && !(pass == PASS_FOLD && count[0]);
  assign last_issue = (pass == PASS_BANK) ? (count == BANK_LAST) : (count == 9'd511);
  assign load_index = {count[0], count[8:1]};
  assign load_accept = load_valid && load_ready;
  assign last_arrival = (phase == PHASE_RUN) && (pass == PASS_LOAD) && load_data_valid
                        && (arrival == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_LOAD;
      phase <= PHASE_IDLE;
      stage <= '0;
      inverse <= 1'b0;
      drain_count <= '0;
      arrival <= '0;
      done <= 1'b0;
      window_done <= 1'b0;
    end else begin
      done <= 1'b0;
      window_done <= last_arrival;
      if (start_forward) begin
        pass <= PASS_LOAD;
        phase <= PHASE_RUN;
        stage <= '0;
        inverse <= 1'b0;
        arrival <= '0;
      end else if (start_hypothesis) begin
        pass <= PASS_PRODUCT;
        phase <= PHASE_RUN;
        stage <= '0;
        inverse <= 1'b1;
      end else if (start_cancel) begin
        pass <= PASS_CANCEL;
        phase <= PHASE_RUN;
        stage <= '0;
        inverse <= 1'b0;
      end else begin
        case (phase)
          PHASE_RUN: begin
            if (pass == PASS_LOAD) begin
              if (load_data_valid) begin
                arrival <= arrival + 9'd1;
              end
              if (last_arrival) begin
                phase <= PHASE_DRAIN;
                drain_count <= '0;
              end
            end else begin
              if (last_issue) begin
                phase <= PHASE_DRAIN;
                drain_count <= '0;
              end
            end
          end

          PHASE_DRAIN: begin
            drain_count <= drain_count + 4'd1;
            if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
              phase <= PHASE_RUN;
              case (pass)
                PASS_LOAD,
                PASS_PRODUCT: begin
                  pass <= PASS_BANK;
                  stage <= 4'd1;
                end
                PASS_BANK: begin
                  if (!inverse && stage == 4'd8) begin
                    phase <= PHASE_IDLE;
                    done <= 1'b1;
                  end else if (inverse && stage == 4'd7) begin
                    pass <= PASS_FOLD;
                    stage <= 4'd8;
                  end else begin
                    stage <= stage + 4'd1;
                  end
                end
                default: begin
                  phase <= PHASE_IDLE;
                  done <= 1'b1;
                end
              endcase
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // The issue counter and the load request reach the capture memory pins through the
  // capture's port multiplexer, so they are reset on a clock edge only.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
      load_valid <= 1'b0;
    end else begin
      if (start_forward || start_hypothesis || start_cancel) begin
        count <= '0;
      end else if (phase == PHASE_RUN && pass == PASS_LOAD) begin
        if (load_accept) begin
          count <= count + 9'd1;
        end
      end else if (phase == PHASE_RUN) begin
        count <= count + 9'd1;
      end else begin
        count <= '0;
      end
      if (start_forward) begin
        load_valid <= 1'b1;
      end else if (load_accept && count == 9'd511) begin
        load_valid <= 1'b0;
      end
    end
  end

  // ISSUE PIPELINE
  // Position E0 holds the items whose bank addresses are in the address registers.
  logic [3:0]      issue_e;
  logic [3:0][8:0] count_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_e <= '0;
    end else begin
      issue_e <= {issue_e[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    count_e <= {count_e[2:0], count};
  end

  // READ REQUESTS
  logic [8:0]             natural_index;
  logic [8:0]             shift;
  logic [8:0]             cancel_shift;
  logic [PORTS-1:0]       rd_valid;
  logic [PORTS-1:0][8:0]  rd_position;
  logic                   rd_region;

  assign natural_index = {count[0], count[8:1]};
  assign shift = {{6{code[2]}}, code};
  assign cancel_shift = {{6{cancel_code[2]}}, cancel_code};

  always_comb begin
    rd_valid = '0;
    rd_position = '0;
    rd_region = 1'b0;
    case (pass)
      PASS_PRODUCT: begin
        rd_valid[0] = issue;
        rd_position[0] = bit_reverse(natural_index + shift);
      end
      PASS_BANK: begin
        rd_region = inverse;
        for (int lane = 0; lane < LANES; lane++) begin
          rd_valid[2*lane] = issue;
          rd_valid[2*lane+1] = issue;
          rd_position[2*lane] = lane_base(count, stage, lane[0]);
          rd_position[2*lane+1] = lane_base(count, stage, lane[0]) | span;
        end
      end
      PASS_FOLD: begin
        rd_region = 1'b1;
        rd_valid[0] = issue;
        rd_valid[1] = issue;
        rd_position[0] = {count[8:1], 1'b0};
        rd_position[1] = {count[8:1], 1'b1};
      end
      PASS_CANCEL: begin
        rd_valid[0] = issue;
        rd_position[0] = bit_reverse(count);
      end
      default: begin
      end
    endcase
  end

  // preamble coefficient P[k] for the product, P[q] with q = k - d0 for cancellation
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      preamble_rd_en <= 1'b0;
    end else begin
      preamble_rd_en <= issue && (pass == PASS_PRODUCT || pass == PASS_CANCEL);
    end
  end

  always_ff @(posedge clk) begin
    preamble_rd_addr <= (pass == PASS_PRODUCT) ? natural_index : count - cancel_shift;
  end

  // CROSSBAR
  logic [PORTS-1:0][31:0] rd_data;
  logic [PORTS-1:0]       wr_valid;
  logic [PORTS-1:0][8:0]  wr_position;
  logic                   wr_region;
  logic [PORTS-1:0][31:0] wr_data;

  rapd_xbar #(.PORTS(PORTS)) u_xbar (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .rd_valid     (rd_valid),
    .rd_position  (rd_position),
    .rd_region    (rd_region),
    .rd_data      (rd_data),
    .rd_first     (product_x),
    .wr_valid     (wr_valid),
    .wr_position  (wr_position),
    .wr_region    (wr_region),
    .wr_data      (wr_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data)
  );

  // LANE OPERANDS
  // Loads and products arrive one point a cycle, so the first point of each pair waits in hold.
  logic        lane_fire;
  logic [8:0]  lane_count;
  logic [31:0] hold;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    case (pass)
      PASS_LOAD: begin
        lane_fire = (phase == PHASE_RUN) && load_data_valid && arrival[0];
        lane_count = arrival;
        operand_a = hold;
        operand_b = load_data;
      end
      PASS_PRODUCT: begin
        lane_fire = issue_e[3] && count_e[3][0];
        lane_count = count_e[3];
        operand_a = hold;
        operand_b = product_y;
      end
      PASS_CANCEL: begin
        lane_fire = 1'b0;
        lane_count = count_e[3];
        operand_a = rd_data[0];
        operand_b = rd_data[1];
      end
      default: begin
        lane_fire = issue_e[3];
        lane_count = count_e[3];
        operand_a = rd_data[0];
        operand_b = rd_data[1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (pass == PASS_LOAD && load_data_valid && !arrival[0]) begin
      hold <= load_data;
    end else if (pass == PASS_PRODUCT && issue_e[3] && !count_e[3][0]) begin
      hold <= product_y;
    end
  end

  // TWIDDLE
  // The index is registered one stage ahead, so the table sees it straight from a register.
  // Lanes take the twiddle at E4 and cancellation at E3. In the cancellation pass the index
  // register steps through q * n0, starting from (-d0) * n0 at k = 0.
  logic [8:0]        twiddle_index;
  logic [15:0]       twiddle_re;
  logic [15:0]       twiddle_im;
  logic signed [9:0] start_lag;
  logic signed [3:0] start_factor;
  logic [13:0]       start_sum;
  logic [13:0]       start_carry;
  logic [8:0]        start_index;

  assign start_lag = {1'b0, cancel_lag};
  assign start_factor = -{cancel_code[2], cancel_code};

  rapd_booth_mul #(.AW(10), .BW(4)) u_start_index (
    .a     (start_lag),
    .b     (start_factor),
    .sum   (start_sum),
    .carry (start_carry)
  );

  assign start_index = start_sum[8:0] + start_carry[8:0];

  always_ff @(posedge clk) begin
    if (start_cancel) begin
      twiddle_index <= start_index;
    end else begin
      case (pass)
        PASS_LOAD:    twiddle_index <= {1'b0, arrival[8:1]};
        PASS_PRODUCT: twiddle_index <= {1'b0, count_e[2][8:1]};
        PASS_BANK:    twiddle_index <= {1'b0, 8'(count_e[2] << stage)};
        PASS_CANCEL: begin
          if (issue_e[2]) begin
            twiddle_index <= twiddle_index + cancel_lag;
          end
        end
        default:      twiddle_index <= '0;
      endcase
    end
  end

  rapd_twiddle u_twiddle (
    .clk     (clk),
    .index   (twiddle_index),
    .inverse (inverse),
    .re      (twiddle_re),
    .im      (twiddle_im)
  );

  // LANES
  logic [LANES-1:0][31:0] lane_sum;
  logic [LANES-1:0][31:0] lane_difference;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rapd_lane u_lane (
      .clk        (clk),
      .a          ((lane == 0) ? operand_a : rd_data[2*lane]),
      .b          ((lane == 0) ? operand_b : rd_data[2*lane+1]),
      .twiddle_re (twiddle_re),
      .twiddle_im (twiddle_im),
      .sum        (lane_sum[lane]),
      .difference (lane_difference[lane])
    );
  end

  logic [2:0]      fire_e;             // E4 to E6
  logic [2:0][8:0] lane_count_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_e <= '0;
    end else begin
      fire_e <= {fire_e[1:0], lane_fire};
    end
  end

  always_ff @(posedge clk) begin
    lane_count_e <= {lane_count_e[1:0], lane_count};
  end

  // WRITE REQUESTS
  logic       fire_e6;
  logic [8:0] count_e6;
  logic [8:0] cancel_write_count;

  assign fire_e6 = fire_e[2];
  assign count_e6 = lane_count_e[2];

  always_comb begin
    wr_valid = '0;
    wr_position = '0;
    wr_data = '0;
    wr_region = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      wr_data[2*lane] = lane_sum[lane];
      wr_data[2*lane+1] = lane_difference[lane];
    end
    case (pass)
      PASS_LOAD,
      PASS_PRODUCT: begin
        wr_region = (pass == PASS_PRODUCT);
        wr_valid[0] = fire_e6;
        wr_valid[1] = fire_e6;
        wr_position[0] = {1'b0, count_e6[8:1]};
        wr_position[1] = {1'b1, count_e6[8:1]};
      end
      PASS_BANK: begin
        wr_region = inverse;
        for (int lane = 0; lane < LANES; lane++) begin
          wr_valid[2*lane] = fire_e6;
          wr_valid[2*lane+1] = fire_e6;
          wr_position[2*lane] = lane_base(count_e6, stage, lane[0]);
          wr_position[2*lane+1] = lane_base(count_e6, stage, lane[0]) | span;
        end
      end
      PASS_CANCEL: begin
        wr_valid[0] = cancel_out_valid;
        wr_position[0] = bit_reverse(cancel_write_count);
        wr_data[0] = cancel_out_x;
      end
      default: begin
      end
    endcase
  end

  // FOLD OUTPUT
  // Stage 9 runs a butterfly every other cycle and hands its two lags over one at a time.
  logic        fold_first;
  logic        fold_second;
  logic [31:0] fold_second_y;
  logic [7:0]  fold_second_lag;
  logic [7:0]  fold_first_lag;

  assign fold_first = fire_e6 && (pass == PASS_FOLD);
  assign fold_first_lag = reverse8(count_e6[8:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_second <= 1'b0;
    end else begin
      fold_second <= fold_first;
    end
  end

  always_ff @(posedge clk) begin
    fold_second_y <= lane_difference[0];
    fold_second_lag <= fold_first_lag;
  end

  assign fold_valid = fold_first || fold_second;
  assign fold_y = fold_first ? lane_sum[0] : fold_second_y;
  assign fold_lag = fold_first ? {1'b0, fold_first_lag} : {1'b1, fold_second_lag};

  // CANCELLATION
  logic [15:0] preamble_e3;

  always_ff @(posedge clk) begin
    preamble_e3 <= preamble_rd_data;
  end

  always_ff @(posedge clk) begin
    if (start_cancel) begin
      cancel_write_count <= '0;
    end else if (pass == PASS_CANCEL && cancel_out_valid) begin
      cancel_write_count <= cancel_write_count + 9'd1;
    end
  end

  assign cancel_valid = issue_e[3] && (pass == PASS_CANCEL);
  assign cancel_x = rd_data[0];
  assign cancel_p = preamble_e3;
  assign cancel_twiddle = {twiddle_im, twiddle_re};

endmodule
