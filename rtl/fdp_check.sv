// ----------------------------------------------------------------------------
// fdp_check.sv : permission check and credit charge pipeline
// ----------------------------------------------------------------------------
module fdp_check
  import fdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Receive queue head
  input  logic         head_valid,
  input  logic         head_write,
  input  logic         head_unmapped,
  input  logic [11:0]  head_srcid,
  input  logic [15:0]  head_tag,
  input  logic [39:0]  head_addr,
  input  logic [1:0]   head_entry,
  output logic         head_pop,

  // Free entries in the queues
  input  logic [6:0]   slot_free_count,
  input  logic [3:0]   memory_free_count,
  input  logic [2:0]   reject_free_count,

  // Announcement at table read
  output logic         mrq_avail,

  // Outcome
  output logic         outcome_memory,
  output logic         outcome_allocate,
  output logic         outcome_denied,
  output logic         outcome_reject,
  output logic [2:0]   outcome_status,
  output logic         outcome_pool,
  output logic         outcome_write,
  output logic [11:0]  outcome_srcid,
  output logic [15:0]  outcome_tag,
  output logic [39:0]  outcome_addr,
  output logic [1:0]   outcome_entry,

  // Release of a charged completion
  input  logic         release_valid,
  input  logic [7:0]   release_index,
  input  logic         release_pool,

  // Settings
  input  logic [5:0]   region_shift,
  input  logic [6:0]   pool_size,
  output logic         ready,
  output logic         ready_port,

  // Table access from the configuration port
  input  logic         access_request,
  input  logic         access_perm,
  input  logic         access_perm_write,
  input  logic         access_credit,
  input  logic [7:0]   access_index,
  input  logic [63:0]  access_perm_data,
  input  logic [3:0]   access_resv,
  input  logic [4:0]   access_cap,
  input  logic         access_credit_write,
  output logic         access_taken,
  output logic [63:0]  table_perm,
  output logic [3:0]   table_resv,
  output logic [4:0]   table_cap,
  output logic [5:0]   table_used,
  output logic [4:0]   table_pool_held
);

  // --------------------------------------------------------------------------
  // Clearing after reset
  // --------------------------------------------------------------------------
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= '0;
      ready       <= 1'b0;
    end else if (!ready) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        ready <= 1'b1;
      end
    end
  end

  // The port's copy is placed beside the cfg_ pins, away from the check's
  // own loads, so synthesis must not merge it with the register above.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_port <= 1'b0;
    end else if (!ready && clear_index == 8'hFF) begin
      ready_port <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic       s2_access;
  logic       s2_request;
  logic       issue_open;
  logic       room;
  logic [1:0] flight_slot;
  logic [1:0] flight_memory;
  logic [1:0] flight_reject;
  logic [7:0] issue_index;

  // Requests between admission and their queue push
  assign flight_slot   = 2'(s2_request) + 2'(outcome_allocate);
  assign flight_memory = 2'(s2_request) + 2'(outcome_memory);
  assign flight_reject = 2'(s2_request) + 2'(outcome_reject);

  assign room = (slot_free_count > 7'(flight_slot))
                && (memory_free_count > 4'(flight_memory))
                && (reject_free_count > 3'(flight_reject));

  // A configuration slot goes first. Nothing issues while it is in stage 2,
  // so that the next request reads the credit word after its write.
  assign issue_open   = ready && !s2_access;
  assign access_taken = issue_open && access_request;
  assign head_pop     = issue_open && !access_request && head_valid && room;

  assign issue_index = access_request ? access_index : head_srcid[9:2];

  // --------------------------------------------------------------------------
  // Stage 1: table read, counter read, region decode
  // --------------------------------------------------------------------------
  logic [4:0]  issue_region;
  logic [39:0] upper_mask;
  logic        issue_alias;
  logic [5:0]  issue_released;
  logic [4:0]  issue_pool_held;

  assign issue_region = 5'(head_addr >> region_shift);
  assign upper_mask   = {40{1'b1}} << (7'(region_shift) + 7'd5);
  assign issue_alias  = |(head_addr & upper_mask);

  // Permission table
  logic        perm_enable;
  logic        perm_write;
  logic [7:0]  perm_address;
  logic [63:0] perm_data;

  assign perm_enable  = !ready || head_pop || (access_taken && access_perm);
  assign perm_write   = !ready || (access_taken && access_perm_write);
  assign perm_address = ready ? issue_index : clear_index;
  assign perm_data    = ready ? access_perm_data : '0;

  fdp_ram_256x64 u_perm (
    .clk        (clk),
    .enable     (perm_enable),
    .write      (perm_write),
    .address    (perm_address),
    .write_data (perm_data),
    .read_data  (table_perm)
  );

  // Credit table
  logic        credit_read;
  // Bit 15 of each field is reserved and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] credit_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        credit_write;
  logic [5:0]  credit_write_address;
  logic [63:0] credit_write_data;
  logic [63:0] credit_write_mask;

  assign credit_read = head_pop || (access_taken && access_credit);

  fdp_regfile_64x64 u_credit (
    .clk           (clk),
    .read_enable   (credit_read),
    .read_address  (issue_index[7:2]),
    .read_data     (credit_word),
    .write_enable  (credit_write),
    .write_address (credit_write_address),
    .write_data    (credit_write_data),
    .write_mask    (credit_write_mask)
  );

  // Released and pool-held counters
  fdp_source_counters u_counters (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .release_pool     (release_pool),
    .charge_valid     (outcome_pool),
    .charge_index     (outcome_srcid[9:2]),
    .read_index       (issue_index),
    .read_released    (issue_released),
    .read_pool_held   (issue_pool_held)
  );

  // Stage 2 registers
  logic        s2_load;
  logic        s2_clk;
  logic [7:0]  s2_index;
  logic [5:0]  s2_released;
  logic [4:0]  s2_pool_held;
  logic        s2_write;
  logic        s2_unmapped;
  logic [11:0] s2_srcid;
  logic [15:0] s2_tag;
  logic [39:0] s2_addr;
  logic [1:0]  s2_entry;
  logic [5:0]  s2_perm_bit;
  logic        s2_alias;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_request <= 1'b0;
      s2_access  <= 1'b0;
    end else begin
      s2_request <= head_pop;
      s2_access  <= access_taken;
    end
  end

  assign mrq_avail = s2_request;

  assign s2_load = head_pop || access_taken;

  fdp_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_index     <= issue_index;
    s2_released  <= issue_released;
    s2_pool_held <= issue_pool_held;
    s2_write     <= head_write;
    s2_unmapped  <= head_unmapped;
    s2_srcid     <= head_srcid;
    s2_tag       <= head_tag;
    s2_addr      <= head_addr;
    s2_entry     <= head_entry;
    s2_perm_bit  <= {issue_region, head_write};
    s2_alias     <= issue_alias;
  end

  // --------------------------------------------------------------------------
  // Stage 2: compare and charge
  // --------------------------------------------------------------------------
  logic [14:0] credit_field;
  logic [5:0]  charged_read;
  logic [3:0]  resv;
  logic [4:0]  cap;
  logic [5:0]  outcome_count;
  logic [6:0]  pool_used;
  logic        bypass;
  logic [5:0]  charged;
  logic [4:0]  pool_held;
  logic [5:0]  held_total;
  logic [5:0]  reserve_held;
  logic        reserve_ok;
  logic        pool_room;
  logic        pool_ok;
  logic        credit_ok;
  logic        permitted;
  logic        charge;

  always_comb begin
    case (s2_index[1:0])
      2'd0:    credit_field = credit_word[14:0];
      2'd1:    credit_field = credit_word[30:16];
      2'd2:    credit_field = credit_word[46:32];
      default: credit_field = credit_word[62:48];
    endcase
  end

  assign charged_read = credit_field[5:0];
  assign resv         = credit_field[9:6];
  assign cap          = credit_field[14:10];

  // A read of the credit table at the edge that writes the same word returns
  // the old word, so a charge of the same source in the previous cycle is
  // taken from the outcome registers instead.
  assign bypass    = outcome_allocate && (outcome_srcid[9:2] == s2_index);
  assign charged   = bypass ? outcome_count : charged_read;
  assign pool_held = s2_pool_held + 5'(bypass && outcome_pool);

  // Reserve, then pool
  assign held_total   = s2_released + 6'(pool_held);
  assign reserve_held = charged - held_total;
  assign reserve_ok   = reserve_held < 6'(resv);
  assign pool_room    = (pool_used + 7'(outcome_pool)) < pool_size;
  assign pool_ok      = (pool_held < cap) && pool_room;
  assign credit_ok    = reserve_ok || pool_ok;

  assign permitted = table_perm[s2_perm_bit] && !s2_alias;
  assign charge    = s2_request && !s2_unmapped && credit_ok;

  // Table values for the configuration port
  assign table_resv      = resv;
  assign table_cap       = cap;
  assign table_used      = charged - s2_released;
  assign table_pool_held = pool_held;

  // --------------------------------------------------------------------------
  // Credit table write: clearing, charge or configuration
  // --------------------------------------------------------------------------
  logic [15:0] field_value;
  logic [15:0] field_mask;

  assign field_value = s2_access ? {1'b0, access_cap, access_resv, 6'd0}
                                 : {10'd0, charged + 6'd1};
  assign field_mask  = s2_access ? 16'h7FC0 : 16'h003F;

  always_comb begin
    if (!ready) begin
      credit_write         = (clear_index[7:6] == 2'd0);
      credit_write_address = clear_index[5:0];
      credit_write_data    = '0;
      credit_write_mask    = '1;
    end else begin
      credit_write         = charge || access_credit_write;
      credit_write_address = s2_index[7:2];
      credit_write_data    = {4{field_value}};
      credit_write_mask    = 64'(field_mask) << {s2_index[1:0], 4'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Pool use, counted from the outcome registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_used <= '0;
    end else begin
      pool_used <= pool_used + 7'(outcome_pool) - 7'(release_valid && release_pool);
    end
  end

  // --------------------------------------------------------------------------
  // Outcome registers
  // --------------------------------------------------------------------------
  logic outcome_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_memory   <= 1'b0;
      outcome_allocate <= 1'b0;
      outcome_denied   <= 1'b0;
      outcome_reject   <= 1'b0;
      outcome_pool     <= 1'b0;
    end else begin
      outcome_memory   <= charge && permitted;
      outcome_allocate <= charge;
      outcome_denied   <= charge && !permitted;
      outcome_reject   <= s2_request && !charge;
      outcome_pool     <= charge && !reserve_ok;
    end
  end

  fdp_clock_gate u_outcome_gate (
    .clk         (clk),
    .enable      (s2_request),
    .test_enable (scan_en),
    .gated_clk   (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    outcome_count     <= charged + 6'd1;
    if (s2_unmapped) begin
      outcome_status <= ST_UNMAPPED;
    end else if (!credit_ok) begin
      outcome_status <= ST_OVERLIMIT;
    end else if (!permitted) begin
      outcome_status <= ST_DENIED;
    end else begin
      outcome_status <= ST_OK;
    end
    outcome_write <= s2_write;
    outcome_srcid <= s2_srcid;
    outcome_tag   <= s2_tag;
    outcome_addr  <= s2_addr;
    outcome_entry <= s2_entry;
  end

endmodule
