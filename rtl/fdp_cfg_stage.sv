// ----------------------------------------------------------------------------
// fdp_cfg_stage.sv : configuration bus register stage beside a slice
// ----------------------------------------------------------------------------
module fdp_cfg_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // From and to the configuration master
  input  logic        master_valid,
  input  logic        master_write,
  input  logic [1:0]  master_sel,
  input  logic [8:0]  master_index,
  input  logic [31:0] master_wdata,
  input  logic [5:0]  master_region_shift,
  output logic        master_done,
  output logic        master_err,
  output logic [31:0] master_rdata,

  // To and from the slice
  output logic        slice_valid,
  output logic        slice_write,
  output logic [1:0]  slice_sel,
  output logic [8:0]  slice_index,
  output logic [31:0] slice_wdata,
  output logic [5:0]  slice_region_shift,
  input  logic        slice_done,
  input  logic        slice_err,
  input  logic [31:0] slice_rdata
);

  logic request_clk;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      master_done <= 1'b0;
    end else begin
      slice_valid <= master_valid;
      master_done <= slice_done;
    end
  end

  // The four stages' copies of REGION_SHIFT are equal, and synthesis would
  // merge them into one far from three of the slices.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_region_shift <= '0;
    end else begin
      slice_region_shift <= master_region_shift;
    end
  end

  // Access fields
  fdp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (master_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    slice_write <= master_write;
    slice_sel   <= master_sel;
    slice_index <= master_index;
    slice_wdata <= master_wdata;
  end

  // Answer, zero outside the cfg_done cycle so that the master can OR the
  // four stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_err   <= 1'b0;
      master_rdata <= '0;
    end else begin
      master_err   <= slice_done && slice_err;
      master_rdata <= slice_done ? slice_rdata : '0;
    end
  end

endmodule
