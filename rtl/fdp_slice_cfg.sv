// ----------------------------------------------------------------------------
// fdp_slice_cfg.sv : slice table and register access port
// ----------------------------------------------------------------------------
module fdp_slice_cfg
  import fdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration port
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [1:0]   cfg_sel,
  input  logic [8:0]   cfg_index,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  input  logic [5:0]   cfg_region_shift,

  // Settings to the check
  output logic [5:0]   region_shift,
  output logic [6:0]   pool_size,
  input  logic         ready,

  // Table access through the check
  output logic         access_request,
  output logic         access_perm,
  output logic         access_perm_write,
  output logic         access_credit,
  output logic [7:0]   access_index,
  output logic [63:0]  access_perm_data,
  output logic [3:0]   access_resv,
  output logic [4:0]   access_cap,
  output logic         access_credit_write,
  input  logic         access_taken,
  input  logic [63:0]  table_perm,
  input  logic [3:0]   table_resv,
  input  logic [4:0]   table_cap,
  input  logic [5:0]   table_used,
  input  logic [4:0]   table_pool_held
);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  logic        request_clk;
  logic        request_write;
  logic [1:0]  request_sel;
  logic        request_high;
  logic [7:0]  request_index;
  logic [31:0] request_wdata;

  fdp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_sel   <= cfg_sel;
    request_high  <= cfg_index[0];
    request_index <= (cfg_sel == CFG_PERM) ? cfg_index[8:1] : cfg_index[7:0];
    request_wdata <= cfg_wdata;
  end

  // Access state
  logic pending;
  logic in_stage2;
  logic refused;
  logic answer;

  // An access that arrives while the tables are being cleared is refused
  assign refused = pending && !ready;
  assign answer  = in_stage2 || refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      in_stage2 <= 1'b0;
    end else begin
      pending   <= cfg_valid || (pending && !access_taken && !refused);
      in_stage2 <= access_taken;
    end
  end

  // Static region shift
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_shift <= '0;
    end else begin
      region_shift <= cfg_region_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  logic        select_pool;
  logic        select_perm;
  logic        select_credit;
  logic        perm_high;
  logic [31:0] staging;

  assign select_pool   = (request_sel == CFG_POOL);
  assign select_perm   = (request_sel == CFG_PERM);
  assign select_credit = (request_sel == CFG_CREDIT);
  assign perm_high     = request_high;

  // A write of the low half only loads the staging register
  assign access_request    = pending;
  assign access_perm       = select_perm && (perm_high || !request_write);
  assign access_perm_write = select_perm && perm_high && request_write;
  assign access_credit     = select_credit;
  assign access_index      = request_index;
  assign access_perm_data  = {request_wdata, staging};
  assign access_resv       = request_wdata[3:0];
  assign access_cap        = request_wdata[12:8];

  // --------------------------------------------------------------------------
  // Reserve-sum rule
  // --------------------------------------------------------------------------
  logic [9:0] resv_sum;
  logic [9:0] reserve_total;
  logic       credit_fits;
  logic       pool_fits;
  logic       pool_commit;
  logic       staging_load;

  // The old reserve arrives late from the table, so the sum is compared
  // against it rather than reduced by it, keeping the table output off the
  // adder.
  assign reserve_total = resv_sum + 10'(pool_size) + 10'(access_resv);
  assign credit_fits   = reserve_total <= (10'd64 + 10'(table_resv));
  assign pool_fits     = (resv_sum + 10'(request_wdata[6:0])) <= 10'd64;

  assign access_credit_write = in_stage2 && request_write && select_credit && credit_fits;
  assign pool_commit         = in_stage2 && request_write && select_pool && pool_fits;
  assign staging_load        = !rst_n || (in_stage2 && request_write && select_perm && !perm_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_sum  <= '0;
      pool_size <= '0;
    end else begin
      if (access_credit_write) begin
        resv_sum <= resv_sum - 10'(table_resv) + 10'(access_resv);
      end
      if (pool_commit) begin
        pool_size <= request_wdata[6:0];
      end
    end
  end

  // Permission staging register
  logic staging_clk;

  fdp_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= request_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------
  logic        answer_err;
  logic [31:0] answer_data;

  always_comb begin
    answer_err  = 1'b0;
    answer_data = '0;
    if (refused) begin
      answer_err = 1'b1;
    end else if (request_write) begin
      if (select_credit) begin
        answer_err = !credit_fits;
      end else if (select_pool) begin
        answer_err = !pool_fits;
      end else if (!select_perm) begin
        answer_err = 1'b1;
      end
    end else begin
      if (select_pool) begin
        answer_data = {25'd0, pool_size};
      end else if (select_perm) begin
        answer_data = perm_high ? table_perm[63:32] : table_perm[31:0];
      end else if (select_credit) begin
        answer_data = {3'd0, table_pool_held, 2'd0, table_used, 3'd0, table_cap, 4'd0, table_resv};
      end else begin
        answer_err = 1'b1;
      end
    end
  end

  logic answer_load;
  logic answer_clk;

  assign answer_load = !rst_n || answer;

  fdp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_err   <= answer_err;
      cfg_rdata <= answer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= answer;
    end
  end

endmodule
