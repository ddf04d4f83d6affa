// ----------------------------------------------------------------------------
// fdp_tb.sv : self-checking top-level testbench of Whiting-FDP
// ----------------------------------------------------------------------------
module fdp_tb;

  import fdp_pkg::*;
  import fdp_ref_pkg::*;
  import fdp_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns      = 1.0;
  real  pclk_period_ns = 10.0;
  logic clk            = 1'b0;
  logic pclk           = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts 3.37 ns late, so its edges never meet the core clock's.
  initial begin
    #3.37;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;

  logic         rx_valid    = 1'b0;
  logic         rx_ready;
  logic         rx_sof      = 1'b0;
  logic [511:0] rx_data     = '0;

  logic         tx_valid;
  logic         tx_ready    = 1'b0;
  logic         tx_sof;
  logic [511:0] tx_data;

  logic         mreq_valid;
  logic         mreq_ready  = 1'b0;
  logic         mreq_write;
  logic [45:6]  mreq_addr;
  logic [9:0]   mreq_tag;
  logic [511:0] mreq_data;

  logic         mrsp_valid  = 1'b0;
  logic         mrsp_ready;
  logic         mrsp_write  = 1'b0;
  logic         mrsp_err    = 1'b0;
  logic [9:0]   mrsp_tag    = '0;
  logic [511:0] mrsp_data   = '0;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = '0;
  logic [19:0]  scan_out;

  fdp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_sof      (rx_sof),
    .rx_data     (rx_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_sof      (tx_sof),
    .tx_data     (tx_data),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_write  (mreq_write),
    .mreq_addr   (mreq_addr),
    .mreq_tag    (mreq_tag),
    .mreq_data   (mreq_data),
    .mrsp_valid  (mrsp_valid),
    .mrsp_ready  (mrsp_ready),
    .mrsp_write  (mrsp_write),
    .mrsp_err    (mrsp_err),
    .mrsp_tag    (mrsp_tag),
    .mrsp_data   (mrsp_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  fdp_ref_model model  = new();
  fdp_tb_random random = new(64'd1);
  fdp_tb_memory memory = new(random);

  string  test_name    = "workload";
  bit     trace        = 1'b0;
  int     seed         = 1;
  longint cycle        = 0;
  int     bench_errors = 0;

  // Register addresses
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS    = 16'h0004;
  localparam logic [15:0] ADDR_CTRL      = 16'h0008;
  localparam logic [15:0] ADDR_STALE     = 16'h000C;
  localparam logic [15:0] ADDR_MALFORMED = 16'h0010;
  localparam logic [15:0] ADDR_POOL      = 16'h0020;
  localparam logic [15:0] ADDR_PERM      = 16'h4000;
  localparam logic [15:0] ADDR_CREDIT    = 16'h8000;

  // Core reset phases as seen from the ports
  localparam int CORE_RUNNING  = 0;
  localparam int CORE_ASSERTED = 1;
  localparam int CORE_RELEASED = 2;
  localparam int CORE_POWER_ON = 3;

  // First edge that can accept a beat after the release
  localparam longint OPEN_EDGE = 64'(FDP_DRAIN_CYCLES) + 5;

  // Shortest resets allowed by Whiting-FDP Integration Notes, section 2.2,
  // in edges of the reset's own clock that sample it low
  localparam int POWER_ON_PCLK_EDGES = 10;
  localparam int RESET_ALONE_EDGES   = 3;

  int     core_state    = CORE_POWER_ON;
  longint reset_edge    = 0;
  longint release_edge  = 0;
  longint core_running_since = 0;
  logic [3:0] offered_at_close = '0;

  // Port policies; the bench takes nothing before the power-on reset has acted
  bit     powered            = 1'b0;
  int     tx_ready_percent   = 100;
  int     mreq_ready_percent = 100;
  int     rx_gap_percent     = 0;
  bit     tx_stop            = 1'b0;
  bit     mreq_stop          = 1'b0;
  int     tx_ready_period    = 0;
  int     tx_ready_on        = 0;

  // Link driver
  fdp_tb_flit flit_queue [$];
  int         link_beat = 0;

  // Link monitor
  logic [511:0] tx_flit [4];
  int           tx_beats      = 0;
  bit           tx_in_flit    = 1'b0;
  bit           tx_held       = 1'b0;
  logic [512:0] tx_held_value = '0;

  // Memory port
  int           offered          = -1;
  bit           mreq_held        = 1'b0;
  logic [562:0] mreq_held_value  = '0;
  int           mreq_total       = 0;
  int           mreq_of_slice [4] = '{default: 0};
  int           read_cpl_total   = 0;

  // Traffic generator
  logic [11:0] traffic_sources [$];
  int          traffic_limit          = 0;
  int          traffic_read_percent   = 50;
  int          traffic_style          = 0;
  int          traffic_alias_percent  = 0;
  int          traffic_junk           = 0;
  int          traffic_bad_percent    = 0;
  int          traffic_regions [$];
  int          traffic_depth          = 4;
  int          traffic_rotation       = 0;
  bit          traffic_pattern_b      = 1'b0;
  logic [5:0]  region_shift           = 6'd20;
  logic [15:0] tag_counter [int];
  longint      address_counter [4];
  logic [39:0] recent_writes [int][$];

  localparam int STYLE_PATTERN = 0;
  localparam int STYLE_RANDOM  = 1;

  // Staging register of each slice as last written
  logic [31:0] staging [4] = '{default: '0};

  // Expected statuses named by a test
  int          expected_status [logic [27:0]];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string text);
    model.error(cycle, text);
  endfunction

  // A protocol rule broken every cycle is shown three times and then counted
  int repeats [string];

  function automatic void fail_repeated(string rule, string text);
    if (!repeats.exists(rule)) repeats[rule] = 0;
    repeats[rule]++;
    if (repeats[rule] <= 3) fail(text);
    else bench_errors++;
  endfunction

  function automatic int error_count();
    return model.errors + bench_errors;
  endfunction

  // Stop early once the log has shown enough
  always @(posedge clk) begin
    if (model.errors > 40) begin
      $display("BENCH FAIL: %0d errors, stopped early", error_count());
      $finish;
    end
  end

  // ==========================================================================
  // Core clock domain: reset observer, link monitor, memory, link driver
  // ==========================================================================
  always @(posedge clk) begin
    observe_core_reset();
    monitor_link();
    serve_memory();
    drive_link();
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Core reset, edge by edge
  // --------------------------------------------------------------------------
  // Edge R samples rst_n low first; from R+3 no port accepts. Edge Q samples it
  // high first; mrsp_ready returns at Q+3, and the other ports stay closed
  // through the drain interval and open at Q+1029. Power-on is such a reset,
  // and its edge R is the first clk edge, since rst_n starts low.
  task automatic observe_core_reset();
    if (!rst_n && core_state != CORE_ASSERTED) begin
      core_state = CORE_ASSERTED;
      reset_edge = cycle;
    end

    if (core_state == CORE_ASSERTED && cycle == reset_edge + 3) begin
      offered_at_close = {rx_valid, mrsp_valid, tx_ready, mreq_ready};
      model.core_reset(cycle);
      region_shift = 0;
      foreach (staging[i]) staging[i] = '0;
      if (link_beat != 0) begin
        void'(flit_queue.pop_front());
        link_beat = 0;
      end
      tx_in_flit = 0;
      tx_held = 0;
      mreq_held = 0;
    end

    if (rst_n && core_state == CORE_ASSERTED) begin
      if (cycle - reset_edge < RESET_ALONE_EDGES) begin
        fail($sformatf("bench: rst_n was sampled low on %0d clk edges, fewer than %0d",
                       cycle - reset_edge, RESET_ALONE_EDGES));
      end
      powered = 1;
      core_state = CORE_RELEASED;
      release_edge = cycle;
      model.core_release(cycle);
    end

    // Closed ports
    if ((core_state == CORE_ASSERTED && cycle >= reset_edge + 3) ||
        (core_state == CORE_RELEASED && cycle <= release_edge + 2)) begin
      if (rx_ready !== 1'b0 || mreq_valid !== 1'b0 || mrsp_ready !== 1'b0 || tx_valid !== 1'b0) begin
        fail($sformatf("a port is open during core reset (edge R+%0d): rx_ready=%b mreq_valid=%b mrsp_ready=%b tx_valid=%b",
                       cycle - reset_edge, rx_ready, mreq_valid, mrsp_ready, tx_valid));
      end
    end
    if (core_state == CORE_RELEASED && cycle > release_edge + 2 &&
        cycle <= release_edge + OPEN_EDGE - 1) begin
      if (rx_ready !== 1'b0 || mreq_valid !== 1'b0 || tx_valid !== 1'b0) begin
        fail($sformatf("a port opened at edge Q+%0d, inside clearing or drain", cycle - release_edge));
      end
    end
    if (core_state == CORE_RELEASED && cycle == release_edge + OPEN_EDGE && rx_ready !== 1'b1) begin
      fail($sformatf("rx_ready is not open at edge Q+%0d", OPEN_EDGE));
    end

    // Responses are taken whenever the core is out of reset
    if ((core_state == CORE_RELEASED && cycle >= release_edge + 3) ||
        (core_state == CORE_RUNNING)) begin
      if (mrsp_ready !== 1'b1) fail("mrsp_ready is low while the core is out of reset");
    end

    if (core_state == CORE_RELEASED && cycle > release_edge + 2 && rx_ready === 1'b1) begin
      core_state = CORE_RUNNING;
      core_running_since = cycle;
    end

    // Control outputs are known once the reset has acted
    if (core_state == CORE_RUNNING) begin
      if ($isunknown({rx_ready, tx_valid, mreq_valid, mrsp_ready})) begin
        fail("unknown value on a control output");
      end
      if (tx_valid === 1'b1 && $isunknown(tx_sof)) fail("unknown tx_sof");
      if (mreq_valid === 1'b1 && $isunknown({mreq_write, mreq_tag, mreq_addr})) begin
        fail("unknown mreq_ control field");
      end
    end
  endtask

  // A transfer on this edge may still be governed by the valid/ready rules.
  // Up to R+2 of the power-on reset the ports show the start state of the
  // flops, which no rule can hold, so that reset is judged from R+3 only.
  function automatic bit handshake_rules_hold();
    if (core_state == CORE_ASSERTED) return powered && cycle < reset_edge + 3;
    return core_state == CORE_RUNNING;
  endfunction

  // --------------------------------------------------------------------------
  // Link monitor
  // --------------------------------------------------------------------------
  task automatic monitor_link();
    if (tx_held && handshake_rules_hold()) begin
      if (tx_valid !== 1'b1 || {tx_sof, tx_data} !== tx_held_value) begin
        fail("tx_ beat changed or withdrawn while tx_ready was low");
      end
    end
    tx_held = tx_valid === 1'b1 && tx_ready === 1'b0;
    tx_held_value = {tx_sof, tx_data};
    if (tx_in_flit && tx_beats > 0 && tx_beats < 4 && handshake_rules_hold() && tx_valid !== 1'b1) begin
      fail_repeated("tx gap", $sformatf("tx_valid fell inside a flit after beat %0d", tx_beats - 1));
    end

    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      if (tx_sof) begin
        if (tx_in_flit && tx_beats < 4) fail($sformatf("tx flit ended after %0d beats", tx_beats));
        tx_in_flit = 1;
        tx_beats = 0;
      end
      if (!tx_in_flit || tx_beats >= 4) begin
        fail("tx beat without tx_sof after a whole flit");
      end else begin
        tx_flit[tx_beats] = tx_data;
        tx_beats++;
        if (tx_beats == 4) parse_tx_flit();
      end
    end

    tx_ready <= powered && !tx_stop && random.chance(tx_ready_percent) &&
                (tx_ready_period == 0 || int'(cycle % 64'(tx_ready_period)) < tx_ready_on);
  endtask

  function automatic logic [127:0] tx_slot(int slot);
    return tx_flit[slot / 4][(slot % 4) * 128 +: 128];
  endfunction

  task automatic parse_tx_flit();
    logic [127:0] header;
    int           slot;
    int           count;
    count = 0;
    header = tx_slot(0);
    if (header[1:0] != 0 || header[127:32] != 0) fail("tx flit header has reserved bits set");
    slot = 1;
    while (slot < 16) begin
      logic [1:0]   kind;
      logic [127:0] content;
      kind = header[2 * slot +: 2];
      content = tx_slot(slot);
      if (kind == KIND_EMPTY) begin
        if (content != 0) fail($sformatf("tx empty slot %0d is not zero", slot));
        slot++;
      end else if (kind == KIND_HEADER) begin
        logic [511:0] data;
        bit           follows;
        data = '0;
        follows = content[36];
        if (content[3:0] != OP_COMPLETION) fail($sformatf("tx header slot %0d opcode %0d", slot, content[3:0]));
        if (content[127:37] != 0) fail($sformatf("tx header slot %0d has reserved bits set", slot));
        if (follows) begin
          if (slot > 11) begin
            fail($sformatf("tx completion in slot %0d has data beyond the flit", slot));
          end else begin
            for (int i = 1; i <= 4; i++) begin
              if (header[2 * (slot + i) +: 2] != KIND_DATA) fail($sformatf("tx slot %0d is not a data slot", slot + i));
              data[(i - 1) * 128 +: 128] = tx_slot(slot + i);
            end
          end
        end
        if (content[35]) read_cpl_total++;
        if (trace) $display("trace %0d: completion dst=%03h tag=%04h status=%0d", cycle, content[15:4],
                            content[31:16], content[34:32]);
        count++;
        model.completion(content[15:4], content[31:16], content[34:32], content[35], follows, data, cycle);
        slot += follows ? 5 : 1;
      end else begin
        fail($sformatf("tx slot %0d has kind %0d outside a completion", slot, kind));
        slot++;
      end
    end
    if (count == 0) fail("tx flit without a completion");
  endtask

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------
  task automatic serve_memory();
    if (mreq_held && handshake_rules_hold()) begin
      if (mreq_valid !== 1'b1 || {mreq_write, mreq_addr, mreq_tag, mreq_data} !== mreq_held_value) begin
        fail("mreq_ request changed or withdrawn while mreq_ready was low");
      end
    end
    mreq_held = mreq_valid === 1'b1 && mreq_ready === 1'b0;
    mreq_held_value = {mreq_write, mreq_addr, mreq_tag, mreq_data};

    if (mreq_valid === 1'b1 && mreq_ready === 1'b1) begin
      memory.accept(mreq_tag, mreq_write, mreq_addr, mreq_data, cycle);
      model.memory_request(mreq_tag, mreq_write, mreq_addr, mreq_data, cycle);
      mreq_total++;
      mreq_of_slice[mreq_tag[7:6]]++;
    end

    if (mrsp_valid && mrsp_ready === 1'b1) begin
      model.memory_response(mrsp_tag, mrsp_err, mrsp_data, cycle);
      memory.waiting.delete(offered);
      offered = -1;
    end
    if (offered < 0) begin
      offered = memory.pick(cycle + 1);
      if (offered >= 0) begin
        mrsp_valid <= 1'b1;
        mrsp_tag <= memory.waiting[offered].tag;
        mrsp_err <= memory.waiting[offered].error;
        mrsp_write <= memory.waiting[offered].write;
        mrsp_data <= memory.waiting[offered].data;
      end else begin
        mrsp_valid <= 1'b0;
      end
    end

    mreq_ready <= powered && !mreq_stop && random.chance(mreq_ready_percent);
  endtask

  // --------------------------------------------------------------------------
  // Link driver
  // --------------------------------------------------------------------------
  task automatic drive_link();
    if (rx_valid && rx_ready === 1'b1 && flit_queue.size() == 0) begin
      fail("rx beat accepted while the port is closed");
    end else if (rx_valid && rx_ready === 1'b1) begin
      model.rx_beat(rx_sof, rx_data, cycle);
      link_beat++;
      if (link_beat == flit_queue[0].beat_count) begin
        void'(flit_queue.pop_front());
        link_beat = 0;
      end
      rx_valid <= 1'b0;
    end else if (rx_valid && core_state == CORE_RUNNING) begin
      return;
    end

    if (flit_queue.size() > 0 && !random.chance(rx_gap_percent)) begin
      rx_valid <= 1'b1;
      rx_sof <= flit_queue[0].sof_on_beat[link_beat % 4] && link_beat < 4;
      rx_data <= flit_queue[0].beat(link_beat % 4);
    end else begin
      rx_valid <= 1'b0;
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } apb_command_t;

  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;

  apb_command_t apb_queue [$];
  int           apb_posted   = 0;
  int           apb_finished = 0;
  int           apb_state    = APB_IDLE;
  int           apb_waited   = 0;
  int           apb_gap      = 0;
  logic [31:0]  apb_result_data  [int];
  bit           apb_result_error [int];
  bit           apb_result_abort [int];
  longint       apb_result_begin [int];
  longint       apb_result_end   [int];
  longint       apb_result_start_edge [int];
  longint       apb_result_end_edge   [int];
  longint       pclk_edge          = 0;
  longint       apb_reset_edge     = 0;
  longint       apb_release_edge   = 0;
  bit           apb_in_reset       = 1'b1;
  bit           apb_powered        = 1'b0;
  int           power_on_edges     = 0;
  int           apb_gap_percent    = 0;
  bit           apb_hold_in_reset  = 1'b0;

  // Setup phase of the next queued access
  task automatic apb_start();
    apb_command_t command;
    command = apb_queue.pop_front();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= command.write;
    apb_paddr <= command.addr;
    apb_pwdata <= command.write ? command.data : random.next()[31:0];
    apb_pstrb <= command.write ? command.strb : 4'h0;
    apb_pprot <= random.next()[2:0];
    apb_result_begin[apb_finished] = cycle;
    apb_result_start_edge[apb_finished] = pclk_edge;
    apb_result_abort[apb_finished] = 0;
    apb_state = APB_SETUP;
  endtask

  always @(posedge pclk) begin
    // APB reset: pready stays low from Rp+3 through Qp+2
    if (!presetn && !apb_in_reset) begin
      apb_in_reset = 1;
      apb_reset_edge = pclk_edge;
    end
    if (!presetn && !rst_n && !apb_powered) power_on_edges++;
    if (presetn && apb_in_reset) begin
      if (!apb_powered && power_on_edges < POWER_ON_PCLK_EDGES) begin
        fail($sformatf("bench: both resets were sampled low together on %0d pclk edges at power-on, fewer than %0d",
                       power_on_edges, POWER_ON_PCLK_EDGES));
      end
      if (pclk_edge - apb_reset_edge < RESET_ALONE_EDGES) begin
        fail($sformatf("bench: presetn was sampled low on %0d pclk edges, fewer than %0d",
                       pclk_edge - apb_reset_edge, RESET_ALONE_EDGES));
      end
      apb_in_reset = 0;
      apb_powered = 1;
      apb_release_edge = pclk_edge;
    end
    if ((apb_in_reset && pclk_edge >= apb_reset_edge + 3 && pclk_edge > 3) ||
        (!apb_in_reset && pclk_edge <= apb_release_edge + 2)) begin
      if (apb_pready !== 1'b0) fail("apb_pready is high while the APB domain is in reset");
    end
    if (!apb_in_reset && pclk_edge > apb_release_edge + 2 && $isunknown(apb_pready)) begin
      fail("unknown apb_pready");
    end

    // A master that is reset too abandons its access; one that is not holds it
    if (!presetn && !apb_hold_in_reset) begin
      if (apb_state != APB_IDLE) begin
        apb_result_abort[apb_finished] = 1;
        apb_result_error[apb_finished] = 1;
        apb_result_data[apb_finished] = '0;
        apb_result_end[apb_finished] = cycle;
        apb_result_end_edge[apb_finished] = pclk_edge;
        apb_finished++;
      end
      apb_state = APB_IDLE;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_gap > 0) apb_gap--;
          else if (apb_queue.size() > 0) apb_start();
        end
        APB_SETUP: begin
          apb_penable <= 1'b1;
          apb_waited = 0;
          apb_state = APB_ACCESS;
        end
        default: begin
          if (apb_pready === 1'b1) begin
            if (trace) begin
              $display("trace %0d: APB %s %04h %08h pslverr=%b", cycle, apb_pwrite ? "write" : "read",
                       apb_paddr, apb_pwrite ? apb_pwdata : apb_prdata, apb_pslverr);
            end
            apb_result_data[apb_finished] = apb_prdata;
            apb_result_error[apb_finished] = apb_pslverr === 1'b1;
            apb_result_end[apb_finished] = cycle;
            apb_result_end_edge[apb_finished] = pclk_edge;
            check_wait_states(apb_result_start_edge[apb_finished]);
            apb_finished++;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = APB_IDLE;
            apb_gap = random.chance(apb_gap_percent) ? random.range(1, 3) : 0;
            if (apb_gap == 0 && apb_queue.size() > 0) apb_start();
          end else begin
            apb_waited++;
            if (apb_waited == 2000) fail("APB access not completed after 2000 pclk cycles");
          end
        end
      endcase
    end
    pclk_edge++;
  end

  // Wait states, with clk at 1.0 ns and pclk at 10 ns. A transfer answered
  // in the APB domain has one; a core access has five after an idle gap of
  // four cycles or more and at most seven otherwise. Core accesses near a
  // reset of either side are not timed.
  longint last_core_end_edge = -100;

  function automatic bit apb_refused_locally(bit write, logic [15:0] addr, logic [3:0] strb);
    bit mapped;
    bit read_only;
    if (addr[1:0] != 2'b00) return 1;
    mapped = addr <= ADDR_MALFORMED || (addr >= ADDR_POOL && addr < ADDR_POOL + 16'h10) ||
             (addr >= ADDR_PERM && addr < 16'h6000) || (addr >= ADDR_CREDIT && addr < 16'h9000);
    read_only = addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_STALE || addr == ADDR_MALFORMED;
    return !mapped || (write && (read_only || strb != 4'hF));
  endfunction

  function automatic void check_wait_states(longint start_edge);
    longint waits;
    longint gap;
    bit     local_answer;
    waits = pclk_edge - start_edge - 2;
    local_answer = apb_refused_locally(apb_pwrite, apb_paddr, apb_pstrb) ||
                   (!apb_pwrite && (apb_paddr == ADDR_ID || apb_paddr == ADDR_STATUS));
    if (!local_answer) begin
      gap = start_edge + 2 - last_core_end_edge;
      last_core_end_edge = pclk_edge;
    end
    if (pclk_period_ns != 10.0 || apb_hold_in_reset || start_edge < apb_release_edge + 8) return;
    if (local_answer) begin
      if (waits != 1) begin
        fail($sformatf("APB transfer at %04h, answered in the APB domain, took %0d wait states", apb_paddr, waits));
      end
    end else if (core_state == CORE_RUNNING && apb_result_begin[apb_finished] > core_running_since + 100) begin
      if ((gap >= 4 && waits != 5) || (gap < 4 && (waits < 5 || waits > 7))) begin
        fail($sformatf("APB core access at %04h took %0d wait states, %0d cycles after the last one",
                       apb_paddr, waits, gap));
      end
    end
  endfunction

  // Queue one access and return its ticket
  function automatic int apb_post(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    apb_command_t command;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.strb = strb;
    apb_queue.push_back(command);
    return apb_posted++;
  endfunction

  task automatic apb_wait(input int ticket);
    while (apb_finished <= ticket) @(posedge pclk);
  endtask

  // One access; returns when it completed or was cut by an APB reset
  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] read_data,
                            output bit error, output longint first, output longint last);
    int ticket;
    ticket = apb_post(write, addr, data, strb);
    apb_wait(ticket);
    read_data = apb_result_data[ticket];
    error = apb_result_error[ticket];
    if (write && !error && addr >= ADDR_PERM && addr < 16'h6000 && addr[2:0] == 3'b000) begin
      staging[addr[4:3]] = data;
    end
    first = apb_result_begin[ticket] - 1;
    last = apb_result_end[ticket] + 1;
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] read_data, output bit error);
    longint first;
    longint last;
    apb_access(0, addr, '0, 4'h0, read_data, error, first, last);
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output bit error, output longint first, output longint last);
    logic [31:0] ignored;
    apb_access(1, addr, data, strb, ignored, error, first, last);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] value;
    bit          error;
    apb_read(addr, value, error);
    if (error) fail($sformatf("APB read of %s (%04h) gave pslverr", what, addr));
    else if ((value & mask) != (expected & mask)) begin
      fail($sformatf("APB read of %s (%04h) gave %08h, expected %08h under mask %08h",
                     what, addr, value, expected, mask));
    end
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input bit expect_error, input string what);
    bit     error;
    longint first;
    longint last;
    apb_write(addr, data, strb, error, first, last);
    if (error != expect_error) begin
      fail($sformatf("APB write of %s (%04h <= %08h, pstrb %h) gave pslverr=%0d, expected %0d",
                     what, addr, data, strb, error, expect_error));
    end
  endtask

  task automatic read_error_expect(input logic [15:0] addr, input string what);
    logic [31:0] value;
    bit          error;
    apb_read(addr, value, error);
    if (!error) fail($sformatf("APB read of %s (%04h) completed without pslverr", what, addr));
  endtask

  // --------------------------------------------------------------------------
  // Programming through the model
  // --------------------------------------------------------------------------
  // A write is proposed to the model when it is posted and settled when APB
  // completes it, so that requests judged meanwhile may see either value.
  task automatic settle(fdp_ref_setting setting, input bit error, input longint last);
    if (error) setting.withdraw();
    else setting.confirm(last);
  endtask

  task automatic write_ctrl(input int window, input int shift);
    bit     error;
    longint first;
    longint last;
    model.ctrl_setting.propose(model.ctrl_value(window, shift), cycle);
    apb_write(ADDR_CTRL, 32'(window & 3) | (32'(shift & 63) << 8), 4'hF, error, first, last);
    if (error != (shift > 35)) fail($sformatf("CTRL write of shift %0d gave pslverr=%0d", shift, error));
    settle(model.ctrl_setting, error, last);
    if (!error) region_shift = 6'(shift);
  endtask

  task automatic write_pool(input int slice, input int size);
    bit     error;
    bit     allowed;
    longint first;
    longint last;
    allowed = model.pool_write_allowed(slice, size);
    model.pool_setting[slice].propose(64'(size), cycle);
    apb_write(ADDR_POOL + 16'(4 * slice), 32'(size), 4'hF, error, first, last);
    if (error == allowed) begin
      fail($sformatf("POOL_SIZE[%0d] write of %0d gave pslverr=%0d, expected %0d", slice, size, error, !allowed));
    end
    settle(model.pool_setting[slice], error, last);
  endtask

  // The staging register of a slice keeps its value, so the low half is
  // written only when it changes.
  task automatic write_perm(input logic [11:0] srcid, input logic [63:0] word);
    bit     error;
    longint first;
    longint last;
    if (staging[srcid[1:0]] !== word[31:0]) begin
      apb_write(ADDR_PERM + 16'({srcid[9:0], 3'b000}), word[31:0], 4'hF, error, first, last);
      if (error) fail($sformatf("PERM_LO write for %03h gave pslverr", srcid));
    end
    model.perm_of(int'(srcid[9:0])).propose(word, cycle);
    apb_write(ADDR_PERM + 16'({srcid[9:0], 3'b100}), word[63:32], 4'hF, error, first, last);
    if (error) fail($sformatf("PERM_HI write for %03h gave pslverr", srcid));
    settle(model.perm_of(int'(srcid[9:0])), error, last);
  endtask

  task automatic write_credit(input logic [11:0] srcid, input int reserve, input int cap);
    bit     error;
    bit     allowed;
    longint first;
    longint last;
    allowed = model.credit_write_allowed(int'(srcid[9:0]), reserve);
    model.credit_of(int'(srcid[9:0])).propose(model.credit_value(reserve, cap), cycle);
    apb_write(ADDR_CREDIT + 16'({srcid[9:0], 2'b00}), 32'(reserve) | (32'(cap) << 8), 4'hF,
              error, first, last);
    if (error == allowed) begin
      fail($sformatf("CREDIT write for %03h (reserve %0d, cap %0d) gave pslverr=%0d, expected %0d",
                     srcid, reserve, cap, error, !allowed));
    end
    settle(model.credit_of(int'(srcid[9:0])), error, last);
  endtask

  task automatic setup_source(input logic [11:0] srcid, input logic [63:0] word,
                              input int reserve, input int cap);
    write_perm(srcid, word);
    write_credit(srcid, reserve, cap);
  endtask

  task automatic check_credit(input logic [11:0] srcid, input int reserve, input int cap,
                              input int used, input int pool_held);
    read_expect(ADDR_CREDIT + 16'({srcid[9:0], 2'b00}),
                32'(reserve) | (32'(cap) << 8) | (32'(used) << 16) | (32'(pool_held) << 24),
                32'hFFFF_FFFF, $sformatf("CREDIT of %03h", srcid));
  endtask

  task automatic check_counters();
    read_expect(ADDR_STALE, 32'(model.stale & 16'hFFFF), 32'hFFFF_FFFF, "STALE_COUNT");
    read_expect(ADDR_MALFORMED, 32'(model.malformed & 16'hFFFF), 32'hFFFF_FFFF, "MALFORMED_COUNT");
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit link_idle();
    return flit_queue.size() == 0 && !rx_valid;
  endfunction

  // A port that stops moving ends the run at once
  task automatic stop_run();
    $display("BENCH FAIL: %0d errors, stopped at a timeout", error_count());
    $finish;
  endtask

  task automatic wait_quiet(input int limit, input string what);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && !(link_idle() && model.outstanding_total() == 0)) @(posedge clk);
    if (!(link_idle() && model.outstanding_total() == 0)) begin
      fail($sformatf("%s: %0d requests outstanding and %0d flits unsent after %0d cycles",
                     what, model.outstanding_total(), flit_queue.size(), limit));
      stop_run();
    end
    wait_cycles(4);
  endtask

  task automatic wait_completions(input logic [11:0] srcid, input int count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && model.completed_of(int'(srcid)) < count) @(posedge clk);
    if (model.completed_of(int'(srcid)) < count) begin
      fail($sformatf("source %03h: %0d of %0d completions after %0d cycles",
                     srcid, model.completed_of(int'(srcid)), count, limit));
      stop_run();
    end
  endtask

  task automatic wait_issued(input int count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && memory.accepted < count) @(posedge clk);
    if (memory.accepted < count) begin
      fail($sformatf("%0d of %0d memory requests after %0d cycles", memory.accepted, count, limit));
      stop_run();
    end
  endtask

  // Poll STATUS until the core is usable; ports must be open by then
  task automatic wait_core_ready();
    logic [31:0] value;
    bit          error;
    for (int poll = 0; poll < 400; poll++) begin
      apb_read(ADDR_STATUS, value, error);
      if (error) fail("STATUS read gave pslverr");
      if (value[0]) break;
    end
    if (!value[0]) fail("STATUS.core_ready never rose");
    if (core_state != CORE_RUNNING) fail("STATUS.core_ready is 1 before rx_ready rose");
    if (value[2:1] != model.epoch) fail($sformatf("STATUS.epoch is %0d, expected %0d", value[2:1], model.epoch));
  endtask

  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    model.power_on();
    repeat (POWER_ON_PCLK_EDGES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================
  function automatic logic [11:0] source_id(int window, int local_index, int slice);
    return {2'(window), 8'(local_index), 2'(slice)};
  endfunction

  function automatic logic [15:0] take_tag(logic [11:0] srcid);
    logic [15:0] tag;
    tag = tag_counter.exists(int'(srcid)) ? tag_counter[int'(srcid)] : 16'(random.next());
    tag_counter[int'(srcid)] = tag + 1;
    return tag;
  endfunction

  // Unique in its slice below the region bits, so that mreq_ matches one request
  function automatic logic [39:0] fresh_address(logic [11:0] srcid, int region, bit aliased);
    logic [39:0] addr;
    logic [39:0] low;
    int          slice;
    slice = int'(srcid[1:0]);
    low = 40'(address_counter[slice]++);
    addr = (low & ((40'd1 << region_shift) - 1)) | (40'(region) << region_shift);
    if (aliased && region_shift + 5 < 40) addr[random.range(int'(region_shift) + 5, 39)] = 1'b1;
    return addr;
  endfunction

  function automatic logic [15:0] add_read(fdp_tb_flit flit, logic [11:0] srcid, logic [39:0] addr);
    logic [15:0] tag;
    tag = take_tag(srcid);
    if (!flit.add_read(srcid, tag, addr)) fail("bench: a read does not fit the flit");
    model.note_sent(int'(srcid));
    return tag;
  endfunction

  function automatic logic [15:0] add_write(fdp_tb_flit flit, logic [11:0] srcid, logic [39:0] addr);
    logic [15:0] tag;
    tag = take_tag(srcid);
    if (!flit.add_write(srcid, tag, addr, random.line())) fail("bench: a write does not fit the flit");
    model.note_sent(int'(srcid));
    if (!recent_writes.exists(int'(srcid))) recent_writes[int'(srcid)] = {};
    recent_writes[int'(srcid)].push_back(addr);
    if (recent_writes[int'(srcid)].size() > 4) void'(recent_writes[int'(srcid)].pop_front());
    return tag;
  endfunction

  function automatic void expect_status(logic [11:0] srcid, logic [15:0] tag, logic [2:0] status);
    expected_status[{srcid, tag}] = int'(status);
  endfunction

  function automatic void check_expected();
    foreach (expected_status[key]) begin
      int seen;
      seen = model.status_of(key[27:16], key[15:0]);
      if (seen != expected_status[key]) begin
        fail($sformatf("src %03h tag %04h completed with status %0d, the test expects %0d",
                       key[27:16], key[15:0], seen, expected_status[key]));
      end
    end
    expected_status.delete();
  endfunction

  task automatic send(fdp_tb_flit flit);
    flit_queue.push_back(flit);
  endtask

  // --------------------------------------------------------------------------
  // Traffic generator
  // --------------------------------------------------------------------------
  function automatic int next_source();
    for (int tries = 0; tries < traffic_sources.size(); tries++) begin
      logic [11:0] srcid;
      srcid = traffic_sources[traffic_rotation % traffic_sources.size()];
      traffic_rotation++;
      if (traffic_limit == 0 || model.outstanding_of(int'(srcid)) < traffic_limit) return int'(srcid);
    end
    return -1;
  endfunction

  function automatic int pick_region();
    if (traffic_regions.size() == 0) return random.below(32);
    return traffic_regions[random.below(traffic_regions.size())];
  endfunction

  function automatic bit add_request(fdp_tb_flit flit, bit write);
    int          source;
    logic [11:0] srcid;
    logic [39:0] addr;
    source = next_source();
    if (source < 0) return 0;
    srcid = 12'(source);
    // Each line gets one write and at most one read, so that mreq_ names one request
    if (!write && recent_writes.exists(source) && recent_writes[source].size() > 0 && random.chance(40)) begin
      int pick;
      pick = random.below(recent_writes[source].size());
      addr = recent_writes[source][pick];
      recent_writes[source].delete(pick);
    end else begin
      addr = fresh_address(srcid, pick_region(), random.chance(traffic_alias_percent));
    end
    if (write) void'(add_write(flit, srcid, addr));
    else void'(add_read(flit, srcid, addr));
    return 1;
  endfunction

  // Two flit shapes alternate (two writes and five reads, then three writes),
  // which fills all 15 slots with reads and writes in equal numbers.
  function automatic fdp_tb_flit pattern_flit();
    fdp_tb_flit flit;
    int         writes;
    int         reads;
    flit = new();
    writes = traffic_pattern_b ? 3 : 2;
    reads = traffic_pattern_b ? 0 : 5;
    traffic_pattern_b = !traffic_pattern_b;
    for (int i = 0; i < writes; i++) void'(add_request(flit, 1));
    for (int i = 0; i < reads; i++) void'(add_request(flit, 0));
    return flit;
  endfunction

  // Random shapes, with ignored bits and slots filled with noise
  function automatic fdp_tb_flit random_flit();
    fdp_tb_flit flit;
    flit = new();
    if (traffic_junk > 0) begin
      logic [127:0] noise;
      noise = random.slot();
      noise[31:2] = '0;
      flit.slots[0] = noise;
    end
    while (flit.room() > 0) begin
      int choice;
      choice = random.below(100);
      if (choice < 10) begin
        flit.place(flit.next_free, random.chance(50) ? KIND_EMPTY : (random.chance(50) ? KIND_DATA : 2'd3),
                   traffic_junk > 0 ? random.slot() : '0);
      end else if (choice < 10 + traffic_bad_percent) begin
        logic [127:0] bad;
        bad = random.slot();
        if (bad[3:0] == OP_READ || bad[3:0] == OP_WRITE) bad[3:0] = 4'd0;
        flit.place(flit.next_free, KIND_HEADER, bad);
      end else if (random.chance(traffic_read_percent)) begin
        if (!add_request(flit, 0)) break;
      end else if (flit.room() >= 5) begin
        if (!add_request(flit, 1)) break;
      end else begin
        break;
      end
    end
    if (traffic_junk > 0) begin
      for (int slot = 1; slot < 16; slot++) begin
        if (flit.kinds[slot] == KIND_HEADER) flit.slots[slot][127:72] = random.next()[55:0];
      end
    end
    return flit;
  endfunction

  bit traffic_running = 1'b0;

  // Traffic in the background while the test goes on
  task automatic start_traffic(input int length);
    traffic_running = 1;
    fork
      begin
        run_traffic(length);
        traffic_running = 0;
      end
    join_none
  endtask

  task automatic wait_traffic();
    while (traffic_running) @(posedge clk);
  endtask

  task automatic run_traffic(input int length);
    longint stop;
    stop = cycle + length;
    while (cycle < stop) begin
      if (flit_queue.size() < traffic_depth) begin
        fdp_tb_flit flit;
        flit = traffic_style == STYLE_PATTERN ? pattern_flit() : random_flit();
        if (flit.next_free > 1) begin
          send(flit);
          continue;
        end
      end
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Common setups
  // ==========================================================================
  localparam logic [63:0] ALL_REGIONS = 64'hFFFF_FFFF_FFFF_FFFF;

  // Local index of the i-th source of a slice, spread over the 256 indices
  // and so over every destination queue
  function automatic int spread_index(int i, int slice);
    return (i * 45 + slice * 83 + 7) % 256;
  endfunction

  // Sources spread over every slice
  task automatic setup_spread(input int per_slice, input int reserve, input int cap, input int pool);
    traffic_sources.delete();
    for (int slice = 0; slice < 4; slice++) begin
      if (model.pool_setting[slice].current() != 64'(pool)) write_pool(slice, pool);
    end
    for (int i = 0; i < per_slice; i++) begin
      for (int slice = 0; slice < 4; slice++) begin
        logic [11:0] srcid;
        srcid = source_id(0, spread_index(i, slice), slice);
        setup_source(srcid, ALL_REGIONS, reserve, cap);
        traffic_sources.push_back(srcid);
      end
    end
  endtask

  // Requests built into flits in the order given, each with the status the
  // test expects
  fdp_tb_flit batch_flit;

  task automatic batch_add(input logic [11:0] srcid, input bit write, input logic [39:0] addr,
                           input int status);
    logic [15:0] tag;
    if (batch_flit == null) batch_flit = new();
    if (batch_flit.room() < (write ? 5 : 1)) begin
      send(batch_flit);
      batch_flit = new();
    end
    tag = write ? add_write(batch_flit, srcid, addr) : add_read(batch_flit, srcid, addr);
    expect_status(srcid, tag, 3'(status));
  endtask

  task automatic batch_send();
    if (batch_flit != null && batch_flit.next_free > 1) send(batch_flit);
    batch_flit = null;
  endtask

  // Egress and memory port patterns, changed every few hundred cycles
  task automatic cycle_port_patterns(input int length);
    longint stop;
    int     phase;
    stop = cycle + length;
    phase = 0;
    while (cycle < stop) begin
      tx_stop = 0;
      mreq_stop = 0;
      tx_ready_percent = 100;
      mreq_ready_percent = 100;
      tx_ready_period = 0;
      case (phase % 9)
        0: begin
          tx_stop = 1;
        end
        1: begin
          tx_ready_period = 2;
          tx_ready_on = 1;
        end
        2: begin
          tx_ready_period = 3;
          tx_ready_on = 1;
        end
        3: begin
          tx_ready_period = 3;
          tx_ready_on = 2;
        end
        4: begin
          mreq_stop = 1;
        end
        5: begin
          tx_ready_percent = 60;
          mreq_ready_percent = 40;
        end
        6: begin
          tx_ready_period = 11;
          tx_ready_on = 7;
        end
        7: begin
          tx_stop = 1;
          mreq_stop = 1;
        end
        default: begin
        end
      endcase
      wait_cycles(phase % 9 == 0 ? 300 : 200);
      phase++;
    end
    tx_stop = 0;
    mreq_stop = 0;
    tx_ready_percent = 100;
    mreq_ready_percent = 100;
    tx_ready_period = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Sustained workload, measured on mreq_
  task automatic test_workload();
    int  start_count;
    int  rate;
    write_ctrl(0, 24);
    setup_spread(2, 15, 0, 0);
    memory.latency_low = 40;
    memory.latency_high = 40;
    traffic_style = STYLE_PATTERN;
    traffic_limit = 15;
    start_traffic(2350);
    wait_cycles(300);
    start_count = mreq_total;
    wait_cycles(2000);
    rate = (mreq_total - start_count) / 2;
    $display("FIGURE mreq_per_kcycle %0d", rate);
    if (rate < 950) fail($sformatf("mreq_ rate %0d per 1000 cycles is below 950", rate));
    wait_traffic();
    wait_quiet(3000, "workload");
  endtask

  // Isolated requests with their last slot in each beat, in every slice
  task automatic test_latency();
    int reads [$];
    int writes [$];
    write_ctrl(0, 16);
    for (int slice = 0; slice < 4; slice++) setup_source(source_id(0, 3, slice), ALL_REGIONS, 4, 0);
    memory.latency_low = 2;
    memory.latency_high = 2;
    for (int slice = 0; slice < 4; slice++) begin
      logic [11:0] srcid;
      srcid = source_id(0, 3, slice);
      if (slice == 0) begin
        reads = {1, 6, 10, 15};
        writes = {1, 4, 11};
      end else begin
        reads = {1, 15};
        writes = {1, 11};
      end
      foreach (reads[i]) send_alone(srcid, 0, reads[i]);
      foreach (writes[i]) send_alone(srcid, 1, writes[i]);
    end
    $display("FIGURE ingress_latency_cycles %0d", model.max_latency);
    if (model.max_latency > 10) fail($sformatf("ingress latency %0d cycles exceeds 10", model.max_latency));
  endtask

  task automatic send_alone(input logic [11:0] srcid, input bit write, input int slot);
    fdp_tb_flit  flit;
    logic [15:0] tag;
    logic [39:0] addr;
    flit = new();
    flit.next_free = slot;
    addr = fresh_address(srcid, random.below(32), 0);
    tag = write ? add_write(flit, srcid, addr) : add_read(flit, srcid, addr);
    expect_status(srcid, tag, ST_OK);
    send(flit);
    wait_quiet(200, "latency");
  endtask

  // The workload from sources of slice 0 alone
  task automatic test_one_slice();
    int mreq_before;
    int read_before;
    write_ctrl(0, 24);
    traffic_sources.delete();
    for (int local_index = 0; local_index < 8; local_index++) begin
      setup_source(source_id(0, local_index, 0), ALL_REGIONS, 8, 0);
      traffic_sources.push_back(source_id(0, local_index, 0));
    end
    memory.latency_low = 40;
    memory.latency_high = 40;
    traffic_style = STYLE_PATTERN;
    traffic_limit = 8;
    start_traffic(1300);
    wait_cycles(300);
    mreq_before = mreq_total;
    read_before = read_cpl_total;
    wait_cycles(1000);
    $display("FIGURE one_slice_mreq_per_kcycle %0d", mreq_total - mreq_before);
    $display("FIGURE one_slice_read_cpl_per_kcycle %0d", read_cpl_total - read_before);
    wait_traffic();

    // The same sources with responses in random order under port patterns
    memory.latency_low = 2;
    memory.latency_high = 60;
    memory.reorder = 1;
    traffic_style = STYLE_RANDOM;
    start_traffic(1500);
    cycle_port_patterns(1500);
    wait_traffic();
    wait_quiet(3000, "one_slice");
  endtask

  // One source floods at its limit while another's reserve must hold
  task automatic test_flood();
    logic [11:0] flooder;
    logic [11:0] guarded;
    logic [11:0] neighbour;
    longint      stop;
    int          guarded_sent;
    flooder = source_id(0, 0, 0);
    guarded = source_id(0, 1, 0);
    neighbour = source_id(0, 0, 1);
    write_ctrl(0, 20);
    write_pool(0, 8);
    setup_source(flooder, ALL_REGIONS, 2, 4);
    setup_source(guarded, ALL_REGIONS, 2, 0);
    setup_source(neighbour, ALL_REGIONS, 4, 0);
    memory.latency_low = 40;
    memory.latency_high = 40;
    region_shift = 20;
    guarded_sent = 0;
    stop = cycle + 1200;
    while (cycle < stop) begin
      if (flit_queue.size() < 3) begin
        fdp_tb_flit  flit;
        logic [15:0] tag;
        flit = new();
        if (model.outstanding_of(int'(guarded)) < 2) begin
          tag = add_read(flit, guarded, fresh_address(guarded, random.below(32), 0));
          expect_status(guarded, tag, ST_OK);
          guarded_sent++;
        end
        if (model.outstanding_of(int'(neighbour)) < 4) begin
          void'(add_write(flit, neighbour, fresh_address(neighbour, random.below(32), 0)));
        end
        while (flit.room() > 0) void'(add_read(flit, flooder, fresh_address(flooder, random.below(32), 0)));
        send(flit);
      end else begin
        @(posedge clk);
      end
    end
    wait_quiet(3000, "flood");
    $display("flood: guarded source sent %0d, flooder OK %0d OVERLIMIT %0d", guarded_sent,
             model.status_count[ST_OK] - guarded_sent, model.status_count[ST_OVERLIMIT]);
    if (model.status_count[ST_OVERLIMIT] == 0) fail("the flooding source never reached its limit");
    if (guarded_sent < 10) fail("the guarded source sent too few requests");
  endtask

  // Every status, malformed messages and framing
  task automatic test_outcomes();
    fdp_tb_flit  flit;
    logic [11:0] mixed;
    logic [11:0] denied;
    logic [11:0] starved;
    logic [11:0] failing;
    logic [15:0] tag;
    logic [39:0] bad_line;
    logic [63:0] mixed_word;

    // Beats before the first start of flit
    flit = new();
    void'(flit.add_read(source_id(1, 9, 0), 16'h0bad, 40'h0));
    flit.beat_count = 2;
    flit.sof_on_beat[0] = 0;
    send(flit);
    wait_quiet(200, "framing before sof");

    write_ctrl(1, 8);
    for (int slice = 0; slice < 4; slice++) write_pool(slice, 8);
    mixed = source_id(1, 1, 0);
    denied = source_id(1, 1, 1);
    starved = source_id(1, 1, 2);
    failing = source_id(1, 1, 3);

    // Reads everywhere, writes only in regions 0 to 15
    mixed_word = 64'h5555_5555_5555_5555 | 64'h0000_0000_AAAA_AAAA;
    setup_source(mixed, mixed_word, 8, 0);
    setup_source(denied, 64'h0, 4, 0);
    setup_source(starved, ALL_REGIONS, 0, 0);
    setup_source(failing, ALL_REGIONS, 4, 0);
    memory.latency_low = 12;
    memory.latency_high = 30;
    memory.reorder = 1;

    // Permission, aliasing and window
    flit = new();
    tag = add_read(flit, mixed, 40'(20) << 8 | 40'h11);
    expect_status(mixed, tag, ST_OK);
    tag = add_write(flit, mixed, 40'(3) << 8 | 40'h12);
    expect_status(mixed, tag, ST_OK);
    tag = add_write(flit, mixed, 40'(20) << 8 | 40'h13);
    expect_status(mixed, tag, ST_DENIED);
    tag = add_read(flit, mixed, 40'h2000 | 40'h14);
    expect_status(mixed, tag, ST_DENIED);
    tag = add_read(flit, mixed, 40'h80_0000_0000 | (40'(2) << 8));
    expect_status(mixed, tag, ST_DENIED);
    tag = add_read(flit, denied, 40'h0021);
    expect_status(denied, tag, ST_DENIED);
    tag = add_read(flit, starved, 40'h0022);
    expect_status(starved, tag, ST_OVERLIMIT);
    send(flit);

    flit = new();
    for (int window = 0; window < 4; window++) begin
      if (window == 1) continue;
      tag = add_read(flit, source_id(window, 1, 0), 40'h0030 + 40'(window));
      expect_status(source_id(window, 1, 0), tag, ST_UNMAPPED);
    end
    tag = add_write(flit, denied, 40'h0040);
    expect_status(denied, tag, ST_DENIED);
    tag = add_write(flit, starved, 40'h0041);
    expect_status(starved, tag, ST_OVERLIMIT);
    send(flit);
    wait_quiet(600, "permission outcomes");

    // Memory errors on reads and writes
    flit = new();
    bad_line = 40'h0_0000_0550;
    memory.error_lines[bad_line] = 1;
    memory.error_lines[bad_line + 1] = 1;
    tag = add_read(flit, failing, bad_line);
    expect_status(failing, tag, ST_MEMERR);
    tag = add_write(flit, failing, bad_line + 1);
    expect_status(failing, tag, ST_MEMERR);
    tag = add_read(flit, failing, bad_line + 2);
    expect_status(failing, tag, ST_OK);
    tag = add_write(flit, failing, bad_line + 3);
    expect_status(failing, tag, ST_OK);
    send(flit);
    wait_quiet(600, "memory errors");

    // Malformed headers and ignored slots
    flit = new();
    flit.place(1, KIND_HEADER, '0);
    flit.place(2, KIND_HEADER, request_slot(0, mixed, 16'h7001, 40'h0) | 128'h3);
    flit.place(3, KIND_HEADER, 128'h8);
    flit.place(4, KIND_HEADER, {124'h1234, 4'hF});
    tag = take_tag(mixed);
    flit.place(5, KIND_HEADER, request_slot(0, mixed, tag, 40'h0060) | {56'hFF_FFFF_FFFF_FFFF, 72'h0});
    model.note_sent(int'(mixed));
    expect_status(mixed, tag, ST_OK);
    flit.place(6, 2'd3, request_slot(0, mixed, 16'h7002, 40'h0061));
    flit.place(7, KIND_DATA, request_slot(0, mixed, 16'h7003, 40'h0062));
    flit.place(8, KIND_EMPTY, request_slot(0, mixed, 16'h7004, 40'h0063));
    tag = take_tag(mixed);
    flit.place(9, KIND_HEADER, request_slot(1, mixed, tag, 40'h0064));
    flit.place(10, KIND_HEADER, request_slot(0, mixed, 16'h7005, 40'h0065));
    flit.place(11, 2'd3, random.slot());
    flit.place(12, KIND_EMPTY, random.slot());
    flit.place(13, KIND_HEADER, random.slot());
    model.note_sent(int'(mixed));
    expect_status(mixed, tag, ST_OK);
    flit.slots[0] = {96'hDEAD_BEEF_0000_0000_0000_FFFF, 32'h3};
    send(flit);

    // Write headers that would cross the flit
    for (int slot = 12; slot < 16; slot++) begin
      flit = new();
      flit.place(slot, KIND_HEADER, request_slot(1, mixed, 16'h7100 + 16'(slot), 40'h0070));
      for (int data = slot + 1; data < 16; data++) flit.place(data, KIND_DATA, random.slot());
      send(flit);
    end

    // A flit of five beats and one of six
    flit = new();
    tag = add_read(flit, mixed, 40'h0080);
    expect_status(mixed, tag, ST_OK);
    flit.beat_count = 5;
    send(flit);
    flit = new();
    tag = add_read(flit, mixed, 40'h0081);
    expect_status(mixed, tag, ST_OK);
    flit.beat_count = 6;
    send(flit);

    // A write cut off by an early start of flit; the read before it stands
    flit = new();
    flit.next_free = 2;
    tag = add_read(flit, mixed, 40'h0090);
    expect_status(mixed, tag, ST_OK);
    flit.next_free = 6;
    flit.place(6, KIND_HEADER, request_slot(1, mixed, 16'h7200, 40'h0091));
    for (int data = 7; data < 11; data++) flit.place(data, KIND_DATA, random.slot());
    flit.beat_count = 2;
    send(flit);
    flit = new();
    tag = add_read(flit, mixed, 40'h0092);
    expect_status(mixed, tag, ST_OK);
    send(flit);
    wait_quiet(600, "malformed messages");

    // Malformed headers past the low bits of the counter, up to four a beat
    for (int count = 0; count < 24; count++) begin
      flit = new();
      for (int slot = 1; slot < 16; slot++) begin
        logic [127:0] bad;
        bad = random.slot();
        bad[3:0] = random.chance(20) ? 4'd0 : 4'(random.range(3, 15));
        if (random.chance(80)) flit.place(slot, KIND_HEADER, bad);
        else flit.place(slot, KIND_EMPTY, bad);
      end
      send(flit);
    end
    wait_quiet(600, "malformed headers");
    check_counters();

    // Region shift at both ends of its range
    write_ctrl(1, 35);
    flit = new();
    tag = add_read(flit, mixed, 40'(20) << 35);
    expect_status(mixed, tag, ST_OK);
    tag = add_write(flit, mixed, (40'(20) << 35) | 40'h1);
    expect_status(mixed, tag, ST_DENIED);
    tag = add_write(flit, mixed, (40'(2) << 35) | 40'h2);
    expect_status(mixed, tag, ST_OK);
    send(flit);
    wait_quiet(600, "region shift 35");
    write_ctrl(1, 0);
    flit = new();
    tag = add_write(flit, mixed, 40'd5);
    expect_status(mixed, tag, ST_OK);
    tag = add_read(flit, mixed, 40'd32 | 40'd5);
    expect_status(mixed, tag, ST_DENIED);
    tag = add_write(flit, mixed, 40'd17);
    expect_status(mixed, tag, ST_DENIED);
    send(flit);
    wait_quiet(600, "region shift 0");
    write_ctrl(1, 36);
    read_expect(ADDR_CTRL, 32'h0000_0001, 32'hFFFF_FFFF, "CTRL after a rejected shift");
    check_expected();
  endtask

  // Reserve, cap and pool edges with responses held in memory
  task automatic test_credits();
    fdp_tb_flit  flit;
    logic [11:0] first_source;
    logic [11:0] second_source;
    logic [15:0] tags [$];
    logic [39:0] addrs [$];
    logic [11:0] holders [$];
    logic [11:0] takers [$];
    int          start_count;

    write_ctrl(0, 20);
    fill_all_slots();
    memory.latency_low = 10;
    memory.latency_high = 25;
    memory.hold = 1;

    // Reserve edge
    first_source = source_id(0, 16, 0);
    write_pool(0, 0);
    setup_source(first_source, ALL_REGIONS, 3, 0);
    flit = new();
    for (int i = 0; i < 4; i++) tags.push_back(add_read(flit, first_source, fresh_address(first_source, i, 0)));
    send(flit);
    wait_completions(first_source, 1, 300);
    for (int i = 0; i < 3; i++) expect_status(first_source, tags[i], ST_OK);
    expect_status(first_source, tags[3], ST_OVERLIMIT);
    if (model.status_of(first_source, tags[3]) != ST_OVERLIMIT) fail("reserve edge: the fourth request did not fail first");
    check_credit(first_source, 3, 0, 3, 0);
    memory.release_all(cycle);
    wait_quiet(400, "reserve edge");

    // Cap edge
    write_pool(0, 8);
    write_credit(first_source, 1, 2);
    tags.delete();
    flit = new();
    for (int i = 0; i < 4; i++) tags.push_back(add_read(flit, first_source, fresh_address(first_source, i, 0)));
    send(flit);
    wait_completions(first_source, 5, 300);
    for (int i = 0; i < 3; i++) expect_status(first_source, tags[i], ST_OK);
    expect_status(first_source, tags[3], ST_OVERLIMIT);
    check_credit(first_source, 1, 2, 3, 2);
    memory.release_all(cycle);
    wait_quiet(400, "cap edge");

    // Common pool shared by two sources
    first_source = source_id(0, 16, 1);
    second_source = source_id(0, 17, 1);
    write_pool(1, 3);
    setup_source(first_source, ALL_REGIONS, 0, 2);
    setup_source(second_source, ALL_REGIONS, 0, 2);
    tags.delete();
    flit = new();
    for (int i = 0; i < 2; i++) tags.push_back(add_read(flit, first_source, fresh_address(first_source, i, 0)));
    for (int i = 0; i < 2; i++) tags.push_back(add_read(flit, second_source, fresh_address(second_source, i, 0)));
    send(flit);
    wait_completions(second_source, 1, 300);
    expect_status(first_source, tags[0], ST_OK);
    expect_status(first_source, tags[1], ST_OK);
    expect_status(second_source, tags[2], ST_OK);
    expect_status(second_source, tags[3], ST_OVERLIMIT);
    check_credit(second_source, 0, 2, 1, 1);
    memory.release_all(cycle);
    wait_quiet(400, "common pool");

    // A source may not pass its cap while its reserve is unused
    first_source = source_id(0, 16, 2);
    second_source = source_id(0, 17, 2);
    write_pool(2, 4);
    setup_source(first_source, ALL_REGIONS, 2, 2);
    setup_source(second_source, ALL_REGIONS, 0, 2);
    tags.delete();
    addrs.delete();
    flit = new();
    for (int i = 0; i < 4; i++) begin
      addrs.push_back(fresh_address(first_source, i, 0));
      tags.push_back(add_read(flit, first_source, addrs[i]));
      expect_status(first_source, tags[i], ST_OK);
    end
    send(flit);
    wait_cycles(80);
    check_credit(first_source, 2, 2, 4, 2);
    void'(memory.release_address(addrs[0], cycle));
    void'(memory.release_address(addrs[1], cycle));
    wait_completions(first_source, 2, 300);
    check_credit(first_source, 2, 2, 2, 2);
    flit = new();
    for (int i = 0; i < 3; i++) begin
      tags.push_back(add_read(flit, first_source, fresh_address(first_source, i, 0)));
    end
    expect_status(first_source, tags[4], ST_OK);
    expect_status(first_source, tags[5], ST_OK);
    expect_status(first_source, tags[6], ST_OVERLIMIT);
    for (int i = 0; i < 3; i++) tags.push_back(add_read(flit, second_source, fresh_address(second_source, i, 0)));
    expect_status(second_source, tags[7], ST_OK);
    expect_status(second_source, tags[8], ST_OK);
    expect_status(second_source, tags[9], ST_OVERLIMIT);
    send(flit);
    wait_completions(second_source, 1, 300);
    wait_cycles(40);
    check_credit(first_source, 2, 2, 4, 2);
    check_credit(second_source, 0, 2, 2, 2);
    memory.release_all(cycle);
    wait_quiet(400, "pool held rule");

    // Reserves moved while their charges are outstanding
    write_pool(3, 4);
    holders.delete();
    takers.delete();
    for (int i = 0; i < 4; i++) begin
      holders.push_back(source_id(0, i, 3));
      takers.push_back(source_id(0, 4 + i, 3));
      setup_source(holders[i], ALL_REGIONS, 15, 0);
    end
    start_count = memory.accepted;
    foreach (holders[h]) begin
      flit = new();
      for (int i = 0; i < 15; i++) void'(add_read(flit, holders[h], fresh_address(holders[h], random.below(32), 0)));
      send(flit);
    end
    wait_issued(start_count + 60, 600);
    foreach (holders[h]) write_credit(holders[h], 0, 0);
    foreach (takers[t]) setup_source(takers[t], ALL_REGIONS, 15, 0);
    write_credit(holders[0], 1, 0);
    check_credit(holders[0], 0, 0, 15, 0);
    start_count = memory.accepted;
    foreach (takers[t]) begin
      flit = new();
      for (int i = 0; i < 15; i++) begin
        tag_expect_ok(flit, takers[t]);
      end
      send(flit);
    end
    wait_cycles(300);
    if (memory.accepted - start_count > 4) begin
      fail($sformatf("%0d requests reached memory with only 4 response slots free", memory.accepted - start_count));
    end
    memory.hold = 0;
    memory.release_all(cycle);
    wait_quiet(2000, "reserves moved");
    flit = new();
    tags.delete();
    tags.push_back(add_read(flit, holders[0], fresh_address(holders[0], 1, 0)));
    expect_status(holders[0], tags[0], ST_OVERLIMIT);
    send(flit);
    wait_quiet(400, "holder after its reserve moved");
    check_credit(holders[0], 0, 0, 0, 0);
    check_expected();
  endtask

  // Every response slot of every slice. Two sources a slice hold exactly the
  // 64 credits, with their reserves and the whole pool, so exactly 64
  // requests a slice reach memory while it holds the responses. In two rounds
  // they all fail, and in a third every slot is used again. The egress is
  // stopped while the responses return, and the reads of one half come back
  // first and fill it, so that the other half waits in the slots with its
  // error flags; the halves change places in the second round. The source
  // with the large pool share has local index 0, the first in every select
  // of the per-source counters.
  task automatic fill_all_slots();
    logic [11:0] heavy [4];
    logic [11:0] light [4];
    logic [39:0] early [$];
    logic [39:0] single [4];
    int          total_before;
    int          slice_before [4];

    for (int slice = 0; slice < 4; slice++) begin
      heavy[slice] = source_id(0, 0, slice);
      light[slice] = source_id(0, 37 + 50 * slice, slice);
      write_pool(slice, 34);
      setup_source(heavy[slice], ALL_REGIONS, 15, 30);
      setup_source(light[slice], ALL_REGIONS, 15, 31);
    end
    memory.latency_low = 5;
    memory.latency_high = 30;
    memory.reorder = 1;

    for (int round = 0; round < 3; round++) begin
      memory.hold = 1;
      memory.error_percent = round < 2 ? 100 : 0;
      total_before = memory.accepted;
      slice_before = mreq_of_slice;
      early.delete();
      for (int slice = 0; slice < 4; slice++) begin
        for (int i = 0; i < 64; i++) begin
          logic [11:0] srcid;
          logic [39:0] addr;
          bit          first_half;
          srcid = i < 45 ? heavy[slice] : light[slice];
          addr = fresh_address(srcid, random.below(32), 0);
          first_half = (round == 0 && i < 32) || (round == 1 && i >= 32);
          if (first_half) early.push_back(addr);
          if (i == 20) single[slice] = addr;
          batch_add(srcid, !first_half && random.chance(25), addr, round < 2 ? ST_MEMERR : ST_OK);
        end
      end
      batch_send();
      wait_issued(total_before + 256, 3000);
      wait_cycles(100);
      for (int slice = 0; slice < 4; slice++) begin
        if (mreq_of_slice[slice] - slice_before[slice] != 64) begin
          fail($sformatf("slice %0d issued %0d requests with 64 slots and 64 credits",
                         slice, mreq_of_slice[slice] - slice_before[slice]));
        end
      end
      if (round == 0) begin
        for (int slice = 0; slice < 4; slice++) begin
          check_credit(heavy[slice], 15, 30, 45, 30);
          check_credit(light[slice], 15, 31, 19, 4);
        end

        // One pool charge returns alone, from a full share
        foreach (single[slice]) void'(memory.release_address(single[slice], cycle));
        wait_cycles(150);
        foreach (heavy[slice]) check_credit(heavy[slice], 15, 30, 44, 29);
      end

      tx_stop = 1;
      foreach (early[i]) void'(memory.release_address(early[i], cycle));
      wait_cycles(200);
      memory.hold = 0;
      memory.release_all(cycle);
      wait_cycles(250);
      tx_stop = 0;
      tx_ready_period = 2 + round;
      tx_ready_on = 1 + round;
      wait_quiet(5000, "every slot");
      tx_ready_period = 0;
      check_expected();
      for (int slice = 0; slice < 4; slice++) check_credit(heavy[slice], 15, 30, 0, 0);
    end

    memory.error_percent = 0;
    for (int slice = 0; slice < 4; slice++) begin
      write_credit(heavy[slice], 0, 0);
      write_credit(light[slice], 0, 0);
    end
  endtask

  task automatic tag_expect_ok(fdp_tb_flit flit, logic [11:0] srcid);
    logic [15:0] tag;
    tag = add_read(flit, srcid, fresh_address(srcid, random.below(32), 0));
    expect_status(srcid, tag, ST_OK);
  endtask

  // Register map, access errors and table writes during traffic
  task automatic test_apb();
    logic [11:0] first_source;
    logic [11:0] second_source;
    logic [11:0] third_source;
    logic [15:0] unmapped [$];
    logic [63:0] narrow_word;

    // Identification and reset values
    read_expect(ADDR_ID, FDP_ID, 32'hFFFF_FFFF, "ID");
    read_expect(ADDR_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS");
    read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    read_expect(ADDR_POOL + 16'hC, 0, 32'hFFFF_FFFF, "POOL_SIZE[3]");
    read_expect(ADDR_PERM + 16'h0128, 0, 32'hFFFF_FFFF, "PERM_LO");
    read_expect(ADDR_PERM + 16'h012C, 0, 32'hFFFF_FFFF, "PERM_HI");
    read_expect(ADDR_CREDIT + 16'h0094, 0, 32'hFFFF_FFFF, "CREDIT");

    // CTRL fields and rejected writes
    write_ctrl(2, 20);
    read_expect(ADDR_CTRL, 32'h0000_1402, 32'hFFFF_FFFF, "CTRL");
    write_ctrl(3, 36);
    read_expect(ADDR_CTRL, 32'h0000_1402, 32'hFFFF_FFFF, "CTRL after shift 36");
    write_ctrl(1, 35);
    read_expect(ADDR_CTRL, 32'h0000_2301, 32'hFFFF_FFFF, "CTRL");
    write_expect(ADDR_CTRL, 32'h0000_0C02, 4'h7, 1, "CTRL with pstrb 7");
    write_expect(ADDR_CTRL, 32'h0000_0C02, 4'hE, 1, "CTRL with pstrb E");
    read_expect(ADDR_CTRL, 32'h0000_2301, 32'hFFFF_FFFF, "CTRL after pstrb errors");
    write_ctrl(0, 20);

    // Unmapped and unaligned addresses, and read-only registers
    unmapped = {16'h0014, 16'h001C, 16'h0030, 16'h1000, 16'h6000, 16'h9000, 16'hFFFC,
                16'h0006, 16'h400A, 16'h8003};
    foreach (unmapped[i]) begin
      read_error_expect(unmapped[i], "an unmapped address");
      write_expect(unmapped[i], 32'h1, 4'hF, 1, "an unmapped address");
    end
    write_expect(ADDR_ID, 32'h0, 4'hF, 1, "ID");
    write_expect(ADDR_STATUS, 32'h0, 4'hF, 1, "STATUS");
    write_expect(ADDR_STALE, 32'h0, 4'hF, 1, "STALE_COUNT");
    write_expect(ADDR_MALFORMED, 32'h0, 4'hF, 1, "MALFORMED_COUNT");
    read_expect(ADDR_ID, FDP_ID, 32'hFFFF_FFFF, "ID after a write");

    // Pool sizes and the reserve sum
    first_source = source_id(0, 5, 2);
    second_source = source_id(0, 6, 2);
    write_pool(1, 10);
    read_expect(ADDR_POOL + 16'h4, 10, 32'hFFFF_FFFF, "POOL_SIZE[1]");
    write_pool(2, 65);
    write_pool(2, 64);
    write_credit(first_source, 1, 3);
    write_pool(2, 60);
    write_credit(first_source, 4, 3);
    write_credit(second_source, 1, 0);
    write_pool(2, 61);
    read_expect(ADDR_POOL + 16'h8, 60, 32'hFFFF_FFFF, "POOL_SIZE[2]");
    check_credit(first_source, 4, 3, 0, 0);
    check_credit(second_source, 0, 0, 0, 0);
    write_expect(ADDR_CREDIT + 16'({second_source[9:0], 2'b00}), 32'h0000_0001, 4'h3, 1, "CREDIT with pstrb 3");
    write_pool(2, 8);
    write_expect(ADDR_CREDIT + 16'({second_source[9:0], 2'b00}), 32'hFFFF_E0F2 | 32'h0000_0500, 4'hF, 0,
                 "CREDIT with other bits set");
    model.credit_of(int'(second_source[9:0])).update(model.credit_value(2, 5), cycle, cycle);
    check_credit(second_source, 2, 5, 0, 0);

    // Permission words through the staging register
    first_source = source_id(0, 9, 1);
    write_expect(ADDR_PERM + 16'({first_source[9:0], 3'b000}), 32'h1234_5678, 4'hF, 0, "PERM_LO");
    read_expect(ADDR_PERM + 16'({first_source[9:0], 3'b000}), 0, 32'hFFFF_FFFF, "PERM_LO before commit");
    read_expect(ADDR_PERM + 16'({first_source[9:0], 3'b100}), 0, 32'hFFFF_FFFF, "PERM_HI before commit");
    write_expect(ADDR_PERM + 16'({first_source[9:0], 3'b100}), 32'h9ABC_DEF0, 4'hF, 0, "PERM_HI");
    model.perm_of(int'(first_source[9:0])).update(64'h9ABC_DEF0_1234_5678, cycle, cycle);
    read_expect(ADDR_PERM + 16'({first_source[9:0], 3'b000}), 32'h1234_5678, 32'hFFFF_FFFF, "PERM_LO");
    read_expect(ADDR_PERM + 16'({first_source[9:0], 3'b100}), 32'h9ABC_DEF0, 32'hFFFF_FFFF, "PERM_HI");
    write_expect(ADDR_PERM + 16'({first_source[9:0], 3'b100}), 32'h0F0F_0F0F, 4'hF, 0, "PERM_HI again");
    model.perm_of(int'(first_source[9:0])).update(64'h0F0F_0F0F_1234_5678, cycle, cycle);
    read_expect(ADDR_PERM + 16'({first_source[9:0], 3'b000}), 32'h1234_5678, 32'hFFFF_FFFF, "PERM_LO kept");
    read_expect(ADDR_PERM + 16'({first_source[9:0], 3'b100}), 32'h0F0F_0F0F, 32'hFFFF_FFFF, "PERM_HI");
    write_expect(ADDR_PERM + 16'({first_source[9:0], 3'b100}), 32'h0, 4'h8, 1, "PERM_HI with pstrb 8");
    read_expect(ADDR_PERM + 16'({first_source[9:0], 3'b100}), 32'h0F0F_0F0F, 32'hFFFF_FFFF, "PERM_HI");

    // One staging register for the sources of a slice
    second_source = source_id(0, 10, 1);
    write_expect(ADDR_PERM + 16'({first_source[9:0], 3'b000}), 32'h1111_2222, 4'hF, 0, "PERM_LO");
    write_expect(ADDR_PERM + 16'({second_source[9:0], 3'b000}), 32'h3333_4444, 4'hF, 0, "PERM_LO");
    write_expect(ADDR_PERM + 16'({first_source[9:0], 3'b100}), 32'h5555_6666, 4'hF, 0, "PERM_HI");
    model.perm_of(int'(first_source[9:0])).update(64'h5555_6666_3333_4444, cycle, cycle);
    read_expect(ADDR_PERM + 16'({first_source[9:0], 3'b000}), 32'h3333_4444, 32'hFFFF_FFFF, "PERM_LO from the last staging write");
    read_expect(ADDR_PERM + 16'({second_source[9:0], 3'b000}), 32'h0, 32'hFFFF_FFFF, "PERM_LO of the other source");

    // Table writes while the same sources send
    first_source = source_id(0, 2, 1);
    second_source = source_id(0, 3, 1);
    third_source = source_id(0, 2, 2);
    write_pool(1, 6);
    write_pool(2, 6);
    setup_source(first_source, ALL_REGIONS, 6, 2);
    setup_source(second_source, ALL_REGIONS, 6, 2);
    setup_source(third_source, ALL_REGIONS, 6, 2);
    narrow_word = ALL_REGIONS & ~(64'h3 << 6) & ~(64'h2 << 14);
    traffic_sources = {first_source, second_source, third_source};
    traffic_regions = {3, 7, 12};
    traffic_style = STYLE_RANDOM;
    traffic_limit = 10;
    memory.latency_low = 10;
    memory.latency_high = 50;
    memory.reorder = 1;
    apb_gap_percent = 50;
    start_traffic(1500);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(100);
      write_perm(first_source, round % 2 ? ALL_REGIONS : narrow_word);
      write_credit(second_source, round % 2 ? 6 : 1, round % 3);
      write_pool(1, round % 2 ? 6 : 1);
      write_perm(third_source, round % 2 ? narrow_word : ALL_REGIONS);
      if (round == 1) write_ctrl(0, 21);
      if (round == 2) write_ctrl(0, 20);
    end
    wait_traffic();
    wait_quiet(3000, "table writes during traffic");
  endtask

  // Memory errors, stray and stale responses, and resets with held responses
  task automatic test_memerr();
    fdp_tb_flit  flit;
    logic [11:0] lone;
    logic [15:0] tag;
    int          held;

    write_ctrl(0, 20);
    setup_spread(1, 12, 0, 0);
    traffic_style = STYLE_RANDOM;
    traffic_limit = 12;
    memory.latency_low = 10;
    memory.latency_high = 60;
    memory.reorder = 1;
    memory.error_percent = 30;
    run_traffic(600);
    wait_quiet(2000, "memory errors");
    memory.error_percent = 0;

    // A response for an idle slot, and one from an earlier epoch
    memory.inject({model.epoch, 2'd1, 6'd7}, 0, random.line(), cycle);
    memory.inject({model.epoch - 2'd1, 2'd2, 6'd3}, 1, random.line(), cycle);
    wait_cycles(100);
    check_counters();

    // Stale responses past the low bits of the counter, one a cycle
    for (int i = 0; i < 300; i++) begin
      memory.inject({model.epoch + 2'(1 + i % 3), 2'(i % 4), 6'(i)}, i % 2 == 1, random.line(), cycle);
    end
    wait_cycles(330);
    check_counters();

    // A core reset with responses outstanding, some returned in the drain
    // interval and some after it
    memory.latency_low = 300;
    memory.latency_high = 300;
    memory.reorder = 0;
    run_traffic(150);
    wait_cycles(60);
    for (int i = 0; i < memory.waiting.size(); i++) begin
      if (i % 2 == 1) memory.waiting[i].held = 1;
    end
    core_reset_pulse(20);
    wait_core_ready();
    check_counters();
    write_ctrl(0, 20);
    setup_spread(1, 12, 0, 0);
    memory.latency_low = 10;
    memory.latency_high = 40;
    memory.release_all(cycle);
    run_traffic(200);
    wait_quiet(2000, "after the core reset");
    check_counters();

    // Four resets in a row with one response held through all of them
    lone = traffic_sources[0];
    memory.hold = 1;
    flit = new();
    tag = add_read(flit, lone, fresh_address(lone, 1, 0));
    send(flit);
    held = memory.accepted;
    wait_issued(held + 1, 200);
    for (int i = 0; i < 4; i++) begin
      core_reset_pulse(8);
      wait_cycles(40);
    end
    wait_cycles(100);
    memory.hold = 0;
    memory.release_all(cycle);
    wait_core_ready();
    check_counters();
    if (model.stale != 1) fail($sformatf("%0d responses counted stale after four resets, expected 1", model.stale));
    write_ctrl(0, 20);
    setup_source(lone, ALL_REGIONS, 8, 0);
    flit = new();
    tag = add_read(flit, lone, fresh_address(lone, 1, 0));
    expect_status(lone, tag, ST_OK);
    send(flit);
    wait_quiet(400, "after four resets");
    check_expected();
  endtask

  // Every destination queue of every slice under egress and memory patterns,
  // with denied and permitted requests of each destination in flight. Traffic
  // starts with the first source and takes each one as it is programmed.
  task automatic test_backpressure();
    write_ctrl(0, 20);
    for (int slice = 0; slice < 4; slice++) write_pool(slice, 16);
    traffic_sources.delete();
    traffic_style = STYLE_RANDOM;
    traffic_limit = 6;
    memory.latency_low = 5;
    memory.latency_high = 80;
    memory.reorder = 1;
    start_traffic(13600);
    fork
      cycle_port_patterns(13200);
    join_none

    // Sixteen sources a slice, whose low four local index bits take every
    // value, so that they share out every destination queue. Even regions of
    // 0 to 15 are permitted and the upper 16 regions at random.
    for (int i = 0; i < 16; i++) begin
      for (int slice = 0; slice < 4; slice++) begin
        logic [11:0] srcid;
        srcid = source_id(0, i + 16 * ((i * 7 + slice * 5 + 3) % 16), slice);
        setup_source(srcid, {random.next()[31:0], 32'h3333_3333}, 3, 2);
        traffic_sources.push_back(srcid);
      end
    end
    wait_traffic();
    wait_quiet(4000, "backpressure");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [11:0] sample;
    logic [15:0] tag;
    fdp_tb_flit  flit;
    bit          error;
    longint      first;
    longint      last;
    logic [31:0] value;
    int          ticket;

    // Reserves, caps and pool charges outstanding at the reset
    write_ctrl(0, 20);
    setup_spread(2, 3, 5, 12);
    sample = traffic_sources[6];
    traffic_style = STYLE_RANDOM;
    traffic_limit = 8;
    memory.latency_low = 10;
    memory.latency_high = 60;
    memory.reorder = 1;
    tx_ready_percent = 90;
    mreq_ready_percent = 90;
    run_traffic(400);

    // Every port offers or takes a transfer on the edges around the reset
    tx_ready_percent = 100;
    mreq_ready_percent = 100;
    for (int i = 0; i < 6; i++) begin
      flit = new();
      for (int k = 0; k < 15; k++) begin
        logic [11:0] srcid;
        srcid = traffic_sources[k % traffic_sources.size()];
        void'(add_read(flit, srcid, fresh_address(srcid, random.below(32), 0)));
      end
      send(flit);
    end

    // A core access is pending when the reset arrives, and the link offers a
    // flit from the first cycle after the reset
    ticket = apb_post(1, ADDR_CTRL, 32'h0000_1400, 4'hF);
    @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    flit = new();
    tag = add_read(flit, sample, fresh_address(sample, 1, 0));
    expect_status(sample, tag, ST_OVERLIMIT);
    send(flit);
    repeat (9) @(negedge clk);
    rst_n = 1'b1;
    apb_wait(ticket);
    $display("core reset at edge %0d: rx_valid, mrsp_valid, tx_ready, mreq_ready at R+3 = %b",
             reset_edge, offered_at_close);

    // APB side during clearing and drain
    apb_read(ADDR_ID, value, error);
    if (error || value != FDP_ID) fail("ID read failed during core clearing");
    apb_write(ADDR_CTRL, 32'h0000_1400, 4'hF, error, first, last);
    if (!error) fail("a CTRL write during core clearing completed without pslverr");
    read_error_expect(ADDR_POOL, "POOL_SIZE during core clearing");
    wait_core_ready();
    wait_quiet(400, "first request after the core reset");
    check_counters();

    // Tables cleared to deny all
    read_expect(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after core reset");
    read_expect(ADDR_POOL + 16'h8, 0, 32'hFFFF_FFFF, "POOL_SIZE after core reset");
    read_expect(ADDR_PERM + 16'({sample[9:0], 3'b000}), 0, 32'hFFFF_FFFF, "PERM_LO after core reset");
    read_expect(ADDR_PERM + 16'({sample[9:0], 3'b100}), 0, 32'hFFFF_FFFF, "PERM_HI after core reset");
    check_credit(sample, 0, 0, 0, 0);

    // The staging register is cleared too
    write_expect(ADDR_PERM + 16'({sample[9:0], 3'b100}), 32'h0000_0001, 4'hF, 0, "PERM_HI after core reset");
    read_expect(ADDR_PERM + 16'({sample[9:0], 3'b000}), 0, 32'hFFFF_FFFF, "PERM_LO from a cleared staging register");
    write_expect(ADDR_PERM + 16'({sample[9:0], 3'b100}), 32'h0000_0000, 4'hF, 0, "PERM_HI");
    write_ctrl(0, 20);
    write_credit(sample, 4, 0);
    flit = new();
    tag = add_read(flit, sample, fresh_address(sample, 2, 0));
    expect_status(sample, tag, ST_DENIED);
    tag = add_write(flit, sample, fresh_address(sample, 3, 0));
    expect_status(sample, tag, ST_DENIED);
    send(flit);
    wait_quiet(400, "deny all after core reset");

    // The sources that were busy start again from zero: each takes exactly
    // its reserve and cap
    setup_spread(2, 3, 5, 12);
    memory.hold = 1;
    first = memory.accepted;
    foreach (traffic_sources[i]) begin
      for (int k = 0; k < 8; k++) begin
        batch_add(traffic_sources[i], random.chance(30), fresh_address(traffic_sources[i], random.below(32), 0), ST_OK);
      end
    end
    batch_send();
    wait_issued(int'(first) + 64, 2000);
    foreach (traffic_sources[i]) check_credit(traffic_sources[i], 3, 5, 8, 5);
    foreach (traffic_sources[i]) batch_add(traffic_sources[i], 0, fresh_address(traffic_sources[i], 1, 0), ST_OVERLIMIT);
    batch_send();
    wait_cycles(200);
    memory.hold = 0;
    memory.release_all(cycle);
    wait_quiet(2000, "sources after the core reset");

    // Traffic again, then a reset with the egress stopped
    setup_spread(1, 8, 0, 0);
    run_traffic(300);
    tx_stop = 1;
    wait_cycles(200);
    core_reset_pulse(10);
    tx_stop = 0;
    wait_core_ready();
    check_counters();
    write_ctrl(0, 20);
    setup_spread(1, 8, 0, 0);
    run_traffic(200);
    wait_quiet(2000, "after the second core reset");
    check_expected();
  endtask

  // APB reset alone while traffic runs
  task automatic test_apb_reset();
    logic [11:0] idle_source;
    logic [31:0] value;
    logic [31:0] low_half;
    bit          error;

    write_ctrl(0, 20);
    setup_spread(1, 8, 0, 0);
    idle_source = source_id(0, 15, 0);
    setup_source(idle_source, 64'h0000_0000_0000_00FF, 2, 0);
    traffic_style = STYLE_RANDOM;
    traffic_limit = 8;
    memory.latency_low = 10;
    memory.latency_high = 60;
    memory.reorder = 1;
    start_traffic(2000);

    for (int round = 0; round < 3; round++) begin
      logic [15:0] addr;
      logic [31:0] data;
      int          cut;
      int          first_after;
      wait_cycles(150);

      // Cut a table write in its setup or access phase
      if (round == 1) begin
        addr = ADDR_CREDIT + 16'({idle_source[9:0], 2'b00});
        data = 32'h0000_0003;
      end else begin
        addr = ADDR_PERM + 16'({idle_source[9:0], 3'b100});
        data = 32'hA5A5_0000 | 32'(round);
      end
      if (round == 1) model.credit_of(int'(idle_source[9:0])).propose(64'h3, cycle);
      else model.perm_of(int'(idle_source[9:0])).propose({data, 32'h0000_00FF}, cycle);
      cut = apb_post(1, addr, data, 4'hF);
      while (apb_state == APB_IDLE) @(posedge pclk);
      if (round == 2) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b0;
      apb_wait(cut);
      if (!apb_result_abort[cut]) fail("the cut APB access was not abandoned");
      repeat (4) @(negedge pclk);

      // An access waits for the first cycle after the reset
      first_after = apb_post(0, ADDR_CTRL, 32'h0, 4'h0);
      @(negedge pclk);
      presetn = 1'b1;
      apb_wait(first_after);
      if (apb_result_error[first_after] || apb_result_data[first_after] != 32'h1400) begin
        fail($sformatf("first APB read after presetn gave %08h, pslverr=%0d",
                       apb_result_data[first_after], apb_result_error[first_after]));
      end

      // Software reads the table back
      if (round == 1) begin
        apb_read(addr, value, error);
        if (error || !model.credit_of(int'(idle_source[9:0])).resolve(64'(value & 32'h1F0F), cycle)) begin
          fail($sformatf("CREDIT after a cut write reads %08h", value));
        end
      end else begin
        apb_read(addr - 16'h4, low_half, error);
        apb_read(addr, value, error);
        if (error || !model.perm_of(int'(idle_source[9:0])).resolve({value, low_half}, cycle)) begin
          fail($sformatf("PERM after a cut write reads %08h_%08h", value, low_half));
        end
      end
      read_expect(ADDR_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS after presetn");
    end
    wait_traffic();
    wait_quiet(3000, "APB reset");

    // Exact edges, with the access phase of a held read on each side of them
    begin
      int ticket;
      int local_delay;
      ticket = apb_post(0, ADDR_ID, 32'h0, 4'h0);
      apb_wait(ticket);
      local_delay = int'(apb_result_end_edge[ticket] - apb_result_start_edge[ticket]) - 2;
      held_access_around_reset(3, ADDR_ID, local_delay);
      held_access_around_reset(2, 16'h0014, local_delay);
      held_access_around_reset(1, ADDR_ID, local_delay);
      held_access_around_reset(0, ADDR_ID, local_delay);
      held_access_around_reset(-1, ADDR_ID, local_delay);
      held_access_around_reset(-3, 16'h0018, local_delay);
    end
  endtask

  // An access held by a master that is not reset with the port. The port
  // answers it as usual on edges up to S+2 and from T+3 on, and never in
  // between; a read answered locally takes the same number of edges as the
  // calibration read.
  task automatic held_access_around_reset(input int offset, input logic [15:0] addr,
                                          input int local_delay);
    int     ticket;
    longint start_edge;
    longint access_edge;
    longint expected_edge;
    bit     expect_error;
    apb_hold_in_reset = 1;
    if (offset <= 0) begin
      @(negedge pclk);
      presetn = 1'b0;
      repeat (-offset) @(negedge pclk);
    end
    ticket = apb_post(0, addr, 32'h0, 4'h0);
    do @(negedge pclk); while (apb_state == APB_IDLE);
    start_edge = apb_result_start_edge[ticket];
    if (offset > 0) begin
      repeat (offset - 1) @(negedge pclk);
      presetn = 1'b0;
    end
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    apb_wait(ticket);
    apb_hold_in_reset = 0;

    access_edge = start_edge + 2;
    if (access_edge + local_delay <= apb_reset_edge + 2) expected_edge = access_edge + local_delay;
    else expected_edge = apb_release_edge + 3 + local_delay;
    expect_error = addr != ADDR_ID && addr != ADDR_STATUS;
    if (apb_result_end_edge[ticket] != expected_edge || apb_result_abort[ticket] ||
        apb_result_error[ticket] != expect_error ||
        (!expect_error && apb_result_data[ticket] != FDP_ID)) begin
      fail($sformatf("APB read of %04h started %0d edges after S completed at S+%0d (T+%0d) with pslverr=%0d data %08h, expected edge S+%0d",
                     addr, start_edge - apb_reset_edge, apb_result_end_edge[ticket] - apb_reset_edge,
                     apb_result_end_edge[ticket] - apb_release_edge, apb_result_error[ticket],
                     apb_result_data[ticket], expected_edge - apb_reset_edge));
    end
    repeat (3) @(negedge pclk);
  endtask

  // A short randomized mix
  task automatic test_random();
    int window;
    int shifts [$];
    int reserve_left [4];
    shifts = {12, 16, 20, 28};
    window = random.below(4);
    write_ctrl(window, shifts[random.below(4)]);
    for (int slice = 0; slice < 4; slice++) begin
      reserve_left[slice] = 64 - random.range(0, 12);
      write_pool(slice, 64 - reserve_left[slice]);
    end
    traffic_sources.delete();
    for (int i = 0; i < 6; i++) begin
      logic [11:0] srcid;
      logic [63:0] word;
      int          reserve;
      srcid = source_id(i < 5 ? window : window + 1, random.below(256), random.below(4));
      word = random.next() | random.next() | random.next();
      reserve = random.range(0, 6);
      if (reserve > reserve_left[srcid[1:0]]) reserve = 0;
      reserve_left[srcid[1:0]] -= reserve;
      setup_source(srcid, word, reserve, random.range(0, 8));
      traffic_sources.push_back(srcid);
    end
    traffic_style = STYLE_RANDOM;
    traffic_limit = 10;
    traffic_alias_percent = 5;
    traffic_junk = 1;
    traffic_bad_percent = 2;
    memory.latency_low = 1;
    memory.latency_high = 60;
    memory.reorder = 1;
    memory.error_percent = 5;
    tx_ready_percent = 85;
    mreq_ready_percent = 85;
    rx_gap_percent = 10;
    apb_gap_percent = 30;
    start_traffic(1500);
    for (int round = 0; round < 3; round++) begin
      logic [11:0] srcid;
      wait_cycles(300);
      srcid = traffic_sources[random.below(traffic_sources.size())];
      write_perm(srcid, random.next() | random.next());
    end
    wait_traffic();
    tx_ready_percent = 100;
    mreq_ready_percent = 100;
    wait_quiet(3000, "random");
  endtask

  // ==========================================================================
  // Source sweep
  // ==========================================================================
  // The four slices are one design, so every source of slice 0 is checked
  // once over the twelve runs, one local index in twelve a run. Each source
  // gets a reserve of 1 and a pool share of 17, which carries its pool_held
  // counter through bit 4. Memory holds the responses until the request past
  // the share has failed with OVERLIMIT. A second round shows a counter that
  // did not count back, since the reserve rule reads released through used.
  localparam int SWEEP_PARTS = 12;
  localparam int SWEEP_CAP   = 17;

  function automatic int sweep_part();
    string names [SWEEP_PARTS];
    names = '{"workload", "latency", "one_slice", "flood", "outcomes", "credits", "apb",
              "memerr", "backpressure", "core_reset", "apb_reset", "random"};
    foreach (names[i]) begin
      if (names[i] == test_name) return (i + seed - 1) % SWEEP_PARTS;
    end
    return 0;
  endfunction

  // One round: the reserve and the whole pool share outstanding, then one
  // more request. In a late round that request goes in only after the others
  // have reached memory. Directly behind them it would take pool_held from
  // the charge bypass, and the counter's upper bits would never be read.
  task automatic sweep_round(input logic [11:0] srcid, input bit late);
    int     credits;
    int     completed;
    int     accepted;
    longint deadline;
    credits = 1 + SWEEP_CAP;
    completed = model.completed_of(int'(srcid));
    accepted = memory.accepted;

    for (int i = 0; i <= credits; i++) begin
      if (i == credits && late) begin
        batch_send();
        wait_issued(accepted + credits, 600);
      end
      batch_add(srcid, random.chance(50), fresh_address(srcid, random.below(32), 0),
                i < credits ? ST_OK : ST_OVERLIMIT);
    end
    batch_send();
    wait_issued(accepted + credits, 600);

    // The request past the share completes alone, or is charged and held
    deadline = cycle + 600;
    while (cycle < deadline && model.completed_of(int'(srcid)) == completed &&
           memory.accepted == accepted + credits) @(posedge clk);
    if (memory.accepted != accepted + credits) begin
      fail($sformatf("source sweep: %03h was charged past its reserve of 1 and pool share of %0d",
                     srcid, SWEEP_CAP));
    end
    memory.release_all(cycle);
    wait_completions(srcid, completed + credits + 1, 600);
  endtask

  task automatic sweep_sources();
    logic [11:0] sweep [$];
    bit          in_sweep [int];
    int          window;
    int          others;
    int          needed;
    int          programmed;

    tx_stop = 0;
    mreq_stop = 0;
    tx_ready_percent = 100;
    mreq_ready_percent = 100;
    tx_ready_period = 0;
    memory.hold = 0;
    memory.error_percent = 0;
    window = int'(model.ctrl_setting.current() & 64'h3);
    for (int local_index = sweep_part(); local_index < 256; local_index += SWEEP_PARTS) begin
      sweep.push_back(source_id(window, local_index, 0));
      in_sweep[local_index * 4] = 1;
    end

    // Reserve and pool budget
    others = model.reserve_sum(0);
    needed = 0;
    foreach (sweep[i]) begin
      int old;
      old = int'(model.credit_of(int'(sweep[i][9:0])).current() & 64'hF);
      others -= old;
      needed += old > 1 ? old : 1;
    end

    // The pool is kept above the share, so that only the cap refuses the
    // last request of a round. Other sources give up their reserves for it.
    // Without that margin a lost pool_held bit would not change an outcome.
    foreach (model.credit_setting[source]) begin
      logic [63:0] value;
      if (others + needed + SWEEP_CAP < 64) break;
      value = model.credit_setting[source].current();
      if ((source & 3) != 0 || in_sweep.exists(source) || value[3:0] == 0) continue;
      write_credit(12'(source), 0, int'(value[12:8]));
      others -= int'(value[3:0]);
    end
    if (others + needed + SWEEP_CAP >= 64) fail("source sweep: no pool above the share");
    write_pool(0, 64 - others - needed);

    // Rounds with the responses held
    memory.latency_low = 4;
    memory.latency_high = 4;
    memory.hold = 1;
    programmed = 0;

    // APB programming runs ahead of the rounds
    fork
      foreach (sweep[i]) begin
        if (model.perm_of(int'(sweep[i][9:0])).current() != ALL_REGIONS) write_perm(sweep[i], ALL_REGIONS);
        write_credit(sweep[i], 1, SWEEP_CAP);
        programmed++;
      end
      foreach (sweep[i]) begin
        while (programmed <= i) @(posedge clk);
        sweep_round(sweep[i], 1);
        sweep_round(sweep[i], 0);
      end
    join
    memory.hold = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam real WATCHDOG_NS = 30000.0;

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog after %0.0f ns in test %s", WATCHDOG_NS, test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(64'(seed) * 64'd7919 + 64'd17);
    memory = new(random);
    if (test_name == "random") pclk_period_ns = 10.0 + 0.003 * (seed % 10);

    power_on();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "one_slice":    test_one_slice();
      "flood":        test_flood();
      "outcomes":     test_outcomes();
      "credits":      test_credits();
      "apb":          test_apb();
      "memerr":       test_memerr();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_quiet(3000, "end of run");
    if (core_state == CORE_RUNNING) sweep_sources();
    wait_cycles(50);
    check_expected();
    model.final_check(cycle);
    if (core_state == CORE_RUNNING) check_counters();
    $display("%s: %0d requests, OK %0d DENIED %0d OVERLIMIT %0d UNMAPPED %0d MEMERR %0d, malformed %0d, stale %0d, %0d cycles",
             test_name, model.request_count, model.status_count[ST_OK], model.status_count[ST_DENIED],
             model.status_count[ST_OVERLIMIT], model.status_count[ST_UNMAPPED], model.status_count[ST_MEMERR],
             model.malformed, model.stale, cycle);
    foreach (repeats[rule]) $display("%s: broken %0d times", rule, repeats[rule]);
    if (error_count() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count());
    $finish;
  endtask

endmodule
