// ----------------------------------------------------------------------------
// fdp_apb.sv : APB4 register slave and core configuration master
// ----------------------------------------------------------------------------
module fdp_apb
  import fdp_pkg::*;
(
  // APB clock and raw reset, test controls
  input  logic                pclk,
  input  logic                presetn,
  input  logic                test_mode,
  input  logic                scan_en,

  // APB4 port
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [15:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  input  logic [3:0]          apb_pstrb,
  input  logic [2:0]          apb_pprot,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // Core clock and core reset (registered in the top)
  input  logic                clk,
  input  logic                rst_n,

  // Core state from the top (clk domain, registered)
  input  logic                core_ready,
  input  logic [1:0]          epoch,

  // Counter increments (clk domain): one stale response, malformed events this cycle
  input  logic                stale_increment,
  input  logic [2:0]          malformed_increment,

  // CTRL fields to the top (clk domain, static between writes)
  output logic [1:0]          src_window,
  output logic [5:0]          region_shift,

  // Slice configuration bus, registered in each slice's stage
  output logic [3:0]          cfg_valid,
  output logic                cfg_write,
  output logic [1:0]          cfg_sel,
  output logic [8:0]          cfg_index,
  output logic [31:0]         cfg_wdata,
  input  logic [3:0]          cfg_done,
  input  logic [3:0]          cfg_err,
  input  logic [3:0][31:0]    cfg_rdata
);

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------

  logic        preset_n;
  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        answer_error;
  logic [31:0] answer_rdata;

  fdp_reset_sync u_preset_sync (
    .clk          (pclk),
    .test_mode    (test_mode),
    .reset_in_n   (presetn),
    .reset_out_n  (preset_n),
    .reset_gate_n ()
  );

  fdp_apb_slave u_slave (
    .pclk            (pclk),
    .preset_n        (preset_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_ready      (core_ready),
    .epoch           (epoch),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata)
  );

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  fdp_cfg_master u_master (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .answer_error        (answer_error),
    .answer_rdata        (answer_rdata),
    .stale_increment     (stale_increment),
    .malformed_increment (malformed_increment),
    .src_window          (src_window),
    .region_shift        (region_shift),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_sel             (cfg_sel),
    .cfg_index           (cfg_index),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (cfg_done),
    .cfg_err             (cfg_err),
    .cfg_rdata           (cfg_rdata)
  );

endmodule
