// ----------------------------------------------------------------------------
// fdp_cfg_master.sv : core side of handshake and configuration master
// ----------------------------------------------------------------------------
module fdp_cfg_master
  import fdp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_ready,

  // Request from the APB domain, fields stable while request is high
  input  logic              request,
  input  logic [15:2]       request_address,
  input  logic              request_write,
  input  logic [31:0]       request_wdata,

  // Answer, stable while acknowledge is high
  output logic              acknowledge,
  output logic              answer_error,
  output logic [31:0]       answer_rdata,

  // Counter increments
  input  logic              stale_increment,
  input  logic [2:0]        malformed_increment,

  // CTRL fields
  output logic [1:0]        src_window,
  output logic [5:0]        region_shift,

  // Slice configuration bus, registered in each slice's stage
  output logic [3:0]        cfg_valid,
  output logic              cfg_write,
  output logic [1:0]        cfg_sel,
  output logic [8:0]        cfg_index,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_done,
  input  logic [3:0]        cfg_err,
  input  logic [3:0][31:0]  cfg_rdata
);

  // ---------------------------------------------------------------------------
  // Request synchroniser and decode
  // ---------------------------------------------------------------------------
  // The APB side has already refused unmapped addresses, bad strobes and
  // writes to read-only registers, so only core registers and tables arrive.

  typedef enum logic [1:0] {
    IDLE,
    SLICE,
    ANSWER,
    HOLD
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        copy_clk;
  logic [15:2] held_address;
  logic        held_write;
  logic [31:0] held_wdata;

  logic        is_ctrl;
  logic        is_stale;
  logic        is_malformed;
  logic        is_pool;
  logic        is_permission;
  logic [1:0]  slice;
  logic [1:0]  select;
  logic [8:0]  index;

  fdp_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The request fields are copied in every idle cycle. They are held from
  // before the request rises, so the copy is settled by the cycle in which
  // request_sync starts an access, and the decode and the far slices' stages
  // start from registers of this clock instead of the APB domain's.
  fdp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    held_address <= request_address;
    held_write   <= request_write;
    held_wdata   <= request_wdata;
  end

  assign is_ctrl       = held_address[15:2] == 14'h0002;
  assign is_stale      = held_address[15:2] == 14'h0003;
  assign is_malformed  = held_address[15:2] == 14'h0004;
  assign is_pool       = held_address[15:4] == 12'h002;
  assign is_permission = held_address[15:13] == 3'b010;

  // Source ID bits [1:0] pick the slice, bits [9:2] the local index
  always_comb begin
    if (is_pool) begin
      slice  = held_address[3:2];
      select = CFG_POOL;
      index  = '0;
    end else if (is_permission) begin
      slice  = held_address[4:3];
      select = CFG_PERM;
      index  = {held_address[12:5], held_address[2]};
    end else begin
      slice  = held_address[3:2];
      select = CFG_CREDIT;
      index  = {1'b0, held_address[11:4]};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // A core register's answer settles one cycle before the acknowledge rises
  // and a slice's in the same cycle, which makes up for the cycle of the
  // slice stages. The acknowledge is synchronised into pclk before the answer
  // is read there, so the answer is settled by then either way. The answer
  // stays until the request falls. An access that arrives while the core is
  // not ready ends with an error and changes nothing. A request that falls
  // before its answer is ready was dropped by an APB reset; its answer is
  // discarded, so that a new request raised meanwhile is not acknowledged
  // with it.

  logic        withdrawn;
  logic        held_over;
  logic        start;
  logic        shift_bad;
  logic        local_answer;
  logic        answer_load;
  logic        answer_flag;
  logic [31:0] answer_value;
  logic        answer_clk;
  logic [15:0] stale_count;
  logic [15:0] malformed_count;

  assign start     = (state == IDLE) && request_sync && !acknowledge && !held_over;
  assign shift_bad = held_wdata[13:8] > 6'd35;

  // Core registers answer at once, a slice in its cfg_done cycle. Only one
  // slice is accessed at a time and each stage drives zeros outside its
  // cfg_done cycle, so the four answers are ORed.
  assign local_answer = start && (!core_ready || is_ctrl || is_stale || is_malformed);
  assign answer_load  = local_answer || ((state == SLICE) && (|cfg_done));

  always_comb begin
    answer_flag  = 1'b0;
    answer_value = '0;
    if (state == SLICE) begin
      answer_flag  = |cfg_err;
      answer_value = cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3];
    end else if (!core_ready) begin
      answer_flag = 1'b1;
    end else if (is_ctrl) begin
      answer_flag  = held_write && shift_bad;
      answer_value = {18'b0, region_shift, 6'b0, src_window};
    end else if (is_stale) begin
      answer_value = {16'b0, stale_count};
    end else begin
      answer_value = {16'b0, malformed_count};
    end
  end

  // Request held over a core reset
  // A request that is high while the core is in reset may have been answered
  // already, and the APB side can still be taking that answer, since its
  // acknowledge synchroniser lags. Such a request is not started again until
  // it falls, so the answer stays put; the APB side ends it with an error
  // once it sees core_ready low, unless it took the answer first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_over <= request_sync;
    end else begin
      held_over <= held_over && request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      withdrawn    <= 1'b0;
      acknowledge  <= 1'b0;
      cfg_valid    <= '0;
      src_window   <= '0;
      region_shift <= '0;
    end else begin
      withdrawn <= (state != IDLE) && (withdrawn || !request_sync);
      cfg_valid <= '0;

      case (state)
        IDLE: begin
          if (local_answer) begin
            state <= ANSWER;
            if (core_ready && is_ctrl && held_write && !shift_bad) begin
              src_window   <= held_wdata[1:0];
              region_shift <= held_wdata[13:8];
            end
          end else if (start) begin
            state            <= SLICE;
            cfg_valid[slice] <= 1'b1;
          end
        end
        SLICE: begin
          if ((|cfg_done) && (withdrawn || !request_sync)) begin
            state <= IDLE;
          end else if (|cfg_done) begin
            acknowledge <= 1'b1;
            state       <= HOLD;
          end
        end
        ANSWER: begin
          if (withdrawn || !request_sync) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state       <= HOLD;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Answer and slice access fields
  // ---------------------------------------------------------------------------

  fdp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_error <= answer_flag;
    answer_rdata <= answer_value;
  end

  assign cfg_write = held_write;
  assign cfg_sel   = select;
  assign cfg_index = index;
  assign cfg_wdata = held_wdata;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count     <= '0;
      malformed_count <= '0;
    end else begin
      stale_count     <= stale_count + 16'(stale_increment);
      malformed_count <= malformed_count + 16'(malformed_increment);
    end
  end

endmodule
