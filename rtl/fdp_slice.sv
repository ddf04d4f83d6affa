// ----------------------------------------------------------------------------
// fdp_slice.sv : check, charge and response slice for 256 sources
// ----------------------------------------------------------------------------
module fdp_slice
  import fdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Ingress
  input  logic         ing_valid,
  input  logic         ing_write,
  input  logic         ing_unmapped,
  input  logic [11:0]  ing_srcid,
  input  logic [15:0]  ing_tag,
  input  logic [39:0]  ing_addr,
  input  logic [511:0] ing_data,
  output logic         ing_credit,

  // Memory request
  output logic         mrq_avail,
  input  logic         mrq_grant,
  output logic         mrq_valid,
  output logic         mrq_write,
  output logic [39:0]  mrq_addr,
  output logic [5:0]   mrq_slot,
  output logic [511:0] mrq_data,

  // Memory response
  input  logic         rsp_valid,
  input  logic         rsp_err,
  input  logic [5:0]   rsp_slot,
  input  logic [511:0] rsp_data,

  // Completion
  output logic         cpl_avail,
  input  logic         cpl_grant,
  output logic         cpl_valid,
  output logic [11:0]  cpl_dstid,
  output logic [15:0]  cpl_tag,
  output logic [2:0]   cpl_status,
  output logic         cpl_read,
  output logic [511:0] cpl_data,

  // Configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [1:0]   cfg_sel,
  input  logic [8:0]   cfg_index,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  input  logic [5:0]   cfg_region_shift,
  output logic         cfg_ready
);

  // --------------------------------------------------------------------------
  // Reset registers
  // --------------------------------------------------------------------------
  // The reset port is registered once for each unit, so that no port reaches
  // the synchronous-reset logic through the corridor in the same cycle.
  logic reset_in_n;
  logic reset_cfg_n;
  logic reset_check_n;
  logic reset_mrq_n;
  logic reset_rspq_n;

  always_ff @(posedge clk) begin
    reset_in_n    <= rst_n;
    reset_cfg_n   <= rst_n;
    reset_check_n <= rst_n;
    reset_mrq_n   <= rst_n;
    reset_rspq_n  <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Ingress receive queue
  // --------------------------------------------------------------------------
  logic         head_valid;
  logic         head_write;
  logic         head_unmapped;
  logic [11:0]  head_srcid;
  logic [15:0]  head_tag;
  logic [39:0]  head_addr;
  logic [1:0]   head_entry;
  logic         head_pop;
  logic [1:0]   outcome_entry;
  logic [511:0] outcome_data;

  fdp_slice_in u_in (
    .clk           (clk),
    .rst_n         (reset_in_n),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_write     (ing_write),
    .ing_unmapped  (ing_unmapped),
    .ing_srcid     (ing_srcid),
    .ing_tag       (ing_tag),
    .ing_addr      (ing_addr),
    .ing_data      (ing_data),
    .ing_credit    (ing_credit),
    .head_valid    (head_valid),
    .head_write    (head_write),
    .head_unmapped (head_unmapped),
    .head_srcid    (head_srcid),
    .head_tag      (head_tag),
    .head_addr     (head_addr),
    .head_entry    (head_entry),
    .head_pop      (head_pop),
    .data_entry    (outcome_entry),
    .data          (outcome_data)
  );

  // --------------------------------------------------------------------------
  // Configuration port
  // --------------------------------------------------------------------------
  logic [5:0]  region_shift;
  logic [6:0]  pool_size;
  logic        check_ready;
  logic        access_request;
  logic        access_perm;
  logic        access_perm_write;
  logic        access_credit;
  logic [7:0]  access_index;
  logic [63:0] access_perm_data;
  logic [3:0]  access_resv;
  logic [4:0]  access_cap;
  logic        access_credit_write;
  logic        access_taken;
  logic [63:0] table_perm;
  logic [3:0]  table_resv;
  logic [4:0]  table_cap;
  logic [5:0]  table_used;
  logic [4:0]  table_pool_held;

  fdp_slice_cfg u_cfg (
    .clk                 (clk),
    .rst_n               (reset_cfg_n),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_sel             (cfg_sel),
    .cfg_index           (cfg_index),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (cfg_done),
    .cfg_err             (cfg_err),
    .cfg_rdata           (cfg_rdata),
    .cfg_region_shift    (cfg_region_shift),
    .region_shift        (region_shift),
    .pool_size           (pool_size),
    .ready               (check_ready),
    .access_request      (access_request),
    .access_perm         (access_perm),
    .access_perm_write   (access_perm_write),
    .access_credit       (access_credit),
    .access_index        (access_index),
    .access_perm_data    (access_perm_data),
    .access_resv         (access_resv),
    .access_cap          (access_cap),
    .access_credit_write (access_credit_write),
    .access_taken        (access_taken),
    .table_perm          (table_perm),
    .table_resv          (table_resv),
    .table_cap           (table_cap),
    .table_used          (table_used),
    .table_pool_held     (table_pool_held)
  );

  // --------------------------------------------------------------------------
  // Check and charge
  // --------------------------------------------------------------------------
  logic [6:0]  slot_free_count;
  logic [3:0]  memory_free_count;
  logic [2:0]  reject_free_count;
  logic        outcome_memory;
  logic        outcome_allocate;
  logic        outcome_denied;
  logic        outcome_reject;
  logic [2:0]  outcome_status;
  logic        outcome_pool;
  logic        outcome_write;
  logic [11:0] outcome_srcid;
  logic [15:0] outcome_tag;
  logic [39:0] outcome_addr;
  logic        release_valid;
  logic [7:0]  release_index;
  logic        release_pool;

  fdp_check u_check (
    .clk                 (clk),
    .rst_n               (reset_check_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_write          (head_write),
    .head_unmapped       (head_unmapped),
    .head_srcid          (head_srcid),
    .head_tag            (head_tag),
    .head_addr           (head_addr),
    .head_entry          (head_entry),
    .head_pop            (head_pop),
    .slot_free_count     (slot_free_count),
    .memory_free_count   (memory_free_count),
    .reject_free_count   (reject_free_count),
    .mrq_avail           (mrq_avail),
    .outcome_memory      (outcome_memory),
    .outcome_allocate    (outcome_allocate),
    .outcome_denied      (outcome_denied),
    .outcome_reject      (outcome_reject),
    .outcome_status      (outcome_status),
    .outcome_pool        (outcome_pool),
    .outcome_write       (outcome_write),
    .outcome_srcid       (outcome_srcid),
    .outcome_tag         (outcome_tag),
    .outcome_addr        (outcome_addr),
    .outcome_entry       (outcome_entry),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .release_pool        (release_pool),
    .region_shift        (region_shift),
    .pool_size           (pool_size),
    .ready               (check_ready),
    .ready_port          (cfg_ready),
    .access_request      (access_request),
    .access_perm         (access_perm),
    .access_perm_write   (access_perm_write),
    .access_credit       (access_credit),
    .access_index        (access_index),
    .access_perm_data    (access_perm_data),
    .access_resv         (access_resv),
    .access_cap          (access_cap),
    .access_credit_write (access_credit_write),
    .access_taken        (access_taken),
    .table_perm          (table_perm),
    .table_resv          (table_resv),
    .table_cap           (table_cap),
    .table_used          (table_used),
    .table_pool_held     (table_pool_held)
  );

  // --------------------------------------------------------------------------
  // Memory request queue
  // --------------------------------------------------------------------------
  logic [5:0] free_slot;

  fdp_mrq u_mrq (
    .clk        (clk),
    .rst_n      (reset_mrq_n),
    .scan_en    (scan_en),
    .push_valid (outcome_memory),
    .push_write (outcome_write),
    .push_addr  (outcome_addr),
    .push_slot  (free_slot),
    .push_data  (outcome_data),
    .free_count (memory_free_count),
    .mrq_grant  (mrq_grant),
    .mrq_valid  (mrq_valid),
    .mrq_write  (mrq_write),
    .mrq_addr   (mrq_addr),
    .mrq_slot   (mrq_slot),
    .mrq_data   (mrq_data)
  );

  // --------------------------------------------------------------------------
  // Response slots and completions
  // --------------------------------------------------------------------------
  fdp_rspq u_rspq (
    .clk               (clk),
    .rst_n             (reset_rspq_n),
    .scan_en           (scan_en),
    .free_count        (slot_free_count),
    .free_slot         (free_slot),
    .alloc_valid       (outcome_allocate),
    .alloc_denied      (outcome_denied),
    .alloc_read        (!outcome_write),
    .alloc_pool        (outcome_pool),
    .alloc_dstid       (outcome_srcid),
    .alloc_tag         (outcome_tag),
    .reject_valid      (outcome_reject),
    .reject_read       (!outcome_write),
    .reject_status     (outcome_status),
    .reject_dstid      (outcome_srcid),
    .reject_tag        (outcome_tag),
    .reject_free_count (reject_free_count),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .release_pool      (release_pool),
    .rsp_valid         (rsp_valid),
    .rsp_err           (rsp_err),
    .rsp_slot          (rsp_slot),
    .rsp_data          (rsp_data),
    .cpl_avail         (cpl_avail),
    .cpl_grant         (cpl_grant),
    .cpl_valid         (cpl_valid),
    .cpl_dstid         (cpl_dstid),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .cpl_read          (cpl_read),
    .cpl_data          (cpl_data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
