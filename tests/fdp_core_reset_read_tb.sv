// ----------------------------------------------------------------------------
// fdp_core_reset_read_tb.sv : APB read of CTRL across a core reset
// ----------------------------------------------------------------------------
module fdp_core_reset_read_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fdp_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk rises at 0.5 ns modulo 1 ns. The phase of pclk is the time of its
  // rising edges modulo 1 ns, and it is moved by stretching one low half.
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  real  pclk_stretch = 0.0;

  always #0.5 clk = ~clk;

  initial begin
    forever begin
      #(5.0 + pclk_stretch);
      pclk_stretch = 0.0;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  // Called just after a rising pclk edge, while the APB port is idle
  task automatic set_phase(input real phase);
    real offset;
    offset = phase - ($realtime + 10.0);
    offset = offset - $floor(offset);
    offset = $floor(offset * 1000.0 + 0.5) / 1000.0;
    if (offset >= 1.0) begin
      offset = offset - 1.0;
    end
    pclk_stretch = offset;
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // The top's reset controller and APB block, connected as in fdp_top. The
  // slices are not needed for CTRL, so their configuration bus is idle and
  // each reports its tables cleared 256 cycles after its reset copy is
  // released (Interface, section 3).
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;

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

  logic                  core_rst;
  logic                  port_close;
  logic                  unit_rst_n;
  logic [FDP_SLICES-1:0] slice_rst_n;
  logic [FDP_SLICES-1:0] slice_cfg_ready;
  logic [1:0]            epoch;
  logic                  draining;
  logic                  core_ready;
  logic [1:0]            src_window;
  logic [5:0]            region_shift;
  logic [3:0]            cfg_valid;
  logic                  cfg_write;
  logic [1:0]            cfg_sel;
  logic [8:0]            cfg_index;
  logic [31:0]           cfg_wdata;
  int                    clear_count [FDP_SLICES];

  fdp_core_ctrl u_core_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .slice_cfg_ready (slice_cfg_ready),
    .core_rst        (core_rst),
    .port_close      (port_close),
    .unit_rst_n      (unit_rst_n),
    .slice_rst_n     (slice_rst_n),
    .epoch           (epoch),
    .draining        (draining),
    .core_ready      (core_ready)
  );

  fdp_apb u_apb (
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_pprot           (apb_pprot),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .core_ready          (core_ready),
    .epoch               (epoch),
    .stale_increment     (1'b0),
    .malformed_increment (3'b0),
    .src_window          (src_window),
    .region_shift        (region_shift),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_sel             (cfg_sel),
    .cfg_index           (cfg_index),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (4'b0),
    .cfg_err             (4'b0),
    .cfg_rdata           ('0)
  );

  // Slice table clearing
  always @(posedge clk) begin
    for (int slice = 0; slice < FDP_SLICES; slice++) begin
      if (slice_rst_n[slice] !== 1'b1) begin
        clear_count[slice]     <= 0;
        slice_cfg_ready[slice] <= 1'b0;
      end else if (clear_count[slice] < 256) begin
        clear_count[slice]     <= clear_count[slice] + 1;
      end else begin
        slice_cfg_ready[slice] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam logic [15:0] CtrlAddress = 16'h0008;
  localparam logic [31:0] CtrlValue   = 32'h0000_1403;
  localparam int          Phases      = 5;

  // A core access has up to 7 wait states (Interface, section 9.1). A core
  // reset can end it later, once STATUS.core_ready has followed core_ready,
  // which takes up to three pclk cycles (Interface, section 12.1).
  localparam int WaitLimit = 7 + 3;

  // At 0.52 ns a pclk edge comes 0.02 ns after a clk edge
  real phase_list [Phases] = '{0.02, 0.27, 0.45, 0.52, 0.77};
  int  first_offset        = -4;
  int  last_offset         = 32;

  initial begin
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
  end

  // ==========================================================================
  // Core cycle count and handshake edges
  // ==========================================================================
  // Edge k is the rising clk edge after which core_cycle is k. Edges are
  // recorded at the falling edge that follows them.
  int core_cycle        = 0;
  int acknowledge_edge  = -1;
  int master_reset_edge = -1;
  bit acknowledge_last  = 1'b0;
  bit master_reset_last = 1'b0;

  always @(posedge clk) begin
    core_cycle++;
  end

  always @(negedge clk) begin
    if (u_apb.u_master.acknowledge === 1'b1 && !acknowledge_last) begin
      acknowledge_edge = core_cycle;
    end
    if (u_apb.u_master.rst_n === 1'b0 && !master_reset_last) begin
      master_reset_edge = core_cycle + 1;
    end
    acknowledge_last  = (u_apb.u_master.acknowledge === 1'b1);
    master_reset_last = (u_apb.u_master.rst_n === 1'b0);
  end

  // ==========================================================================
  // Answer hold assertion
  // ==========================================================================
  // Once the acknowledge has risen, the APB side can take the answer at any
  // pclk edge until it leaves its wait state and lowers its request. Because
  // its acknowledge synchroniser lags by two pclk edges, this can be after the
  // acknowledge has fallen again, so the window closes on the request only.
  // The request is sampled at the clk edge, which no pclk edge meets.
  logic [32:0] answer_last;
  logic        request_at_edge;
  bit          exposed          = 1'b0;
  int          hold_violations  = 0;
  int          windows          = 0;
  real         phase_now        = 0.0;
  int          offset_now       = 0;

  always @(posedge clk) begin
    request_at_edge = u_apb.request;
  end

  always @(negedge clk) begin
    logic [32:0] answer;
    answer = {u_apb.u_master.answer_error, u_apb.u_master.answer_rdata};
    if (exposed && request_at_edge === 1'b1 && answer !== answer_last) begin
      hold_violations++;
      if (hold_violations <= 10) begin
        $display("FAIL answer changed while the APB side can take it: phase %.2f ns, offset %0d, edge %0d,",
                 phase_now, offset_now, core_cycle,
                 " error %b data 0x%08h to error %b data 0x%08h", answer_last[32], answer_last[31:0], answer[32],
                 answer[31:0]);
      end
    end
    if (request_at_edge !== 1'b1) begin
      exposed = 1'b0;
    end else if (u_apb.u_master.acknowledge === 1'b1 && !exposed) begin
      exposed = 1'b1;
      windows++;
    end
    answer_last = answer;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  int access_cycle = 0;
  int wait_states  = 0;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit hung);
    @(posedge pclk);
    access_cycle = core_cycle;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? wdata : '0;
    apb_pstrb   <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    wait_states = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && wait_states < WaitLimit) begin
      wait_states++;
      @(posedge pclk);
    end
    hung  = (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= '0;
    apb_pwdata  <= '0;
    apb_pstrb   <= '0;
  endtask

  int failures = 0;

  // STATUS until core_ready reads 1
  task automatic wait_core_ready();
    logic [31:0] value;
    logic        error;
    bit          hung;
    int          polls;
    polls = 0;
    do begin
      repeat (8) @(posedge pclk);
      apb_access(1'b0, 16'h0004, '0, value, error, hung);
      polls++;
    end while (value[0] !== 1'b1 && polls < 40);
    if (value[0] !== 1'b1) begin
      $display("FAIL core_ready not read as 1 after %0d polls of STATUS", polls);
      failures++;
      report();
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // A trial writes CTRL and reads it back after a fixed idle gap, so that the
  // read's acknowledge comes at the same distance from its start each time.
  // With an offset, rst_n is lowered so that the core reset reaches the
  // configuration master (its first edge sampling its reset low) that many
  // clk edges after the predicted acknowledge edge.
  typedef enum int {
    DATA,
    ERROR,
    MIXED,
    HUNG
  } outcome_t;

  // rst_n is lowered just after edge R-1, and the configuration master's
  // reset copy is first sampled low at edge R+4
  localparam int ResetToMaster = 5;

  int acknowledge_delay = 0;
  int reads             = 0;
  int mixed_reads       = 0;
  int hung_reads        = 0;
  int misplaced         = 0;
  int longest_wait      = 0;

  task automatic trial(input bit with_reset, input int offset, output outcome_t outcome);
    logic [31:0] value;
    logic        error;
    bit          hung;
    int          target;

    wait_core_ready();
    apb_access(1'b1, CtrlAddress, CtrlValue, value, error, hung);
    if (hung || error) begin
      $display("FAIL CTRL write of 0x%08h refused before the read", CtrlValue);
      failures++;
    end
    repeat (8) @(posedge pclk);

    acknowledge_edge  = -1;
    master_reset_edge = -1;
    fork
      apb_access(1'b0, CtrlAddress, '0, value, error, hung);
      if (with_reset) begin
        @(posedge pclk);
        #0.1;
        target = access_cycle + acknowledge_delay + offset - ResetToMaster;
        while (core_cycle < target) begin
          @(posedge clk);
          #0.2;
        end
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
    join
    reads++;
    if (wait_states > longest_wait) begin
      longest_wait = wait_states;
    end

    if (hung) begin
      outcome = HUNG;
    end else if (error) begin
      outcome = ERROR;
    end else if (value === CtrlValue) begin
      outcome = DATA;
    end else begin
      outcome = MIXED;
    end

    if (with_reset && master_reset_edge != access_cycle + acknowledge_delay + offset) begin
      misplaced++;
      $display("FAIL phase %.2f ns, offset %0d: core reset reached the master at edge %0d, not %0d",
               phase_now, offset, master_reset_edge, access_cycle + acknowledge_delay + offset);
    end
    if (outcome == MIXED) begin
      mixed_reads++;
      $display("FAIL phase %.2f ns, offset %0d: read returned 0x%08h without error, written 0x%08h",
               phase_now, offset, value, CtrlValue);
    end
    if (outcome == HUNG) begin
      hung_reads++;
      $display("FAIL phase %.2f ns, offset %0d: read not complete after %0d wait states",
               phase_now, offset, WaitLimit);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    outcome_t outcome;
    string    outcomes;
    string    letters;
    int       violations_before;

    // Power-on
    #80.2;
    presetn = 1'b1;
    #10.3;
    rst_n = 1'b1;

    foreach (phase_list[index]) begin
      @(posedge pclk);
      set_phase(phase_list[index]);
      phase_now = phase_list[index];
      repeat (2) @(posedge pclk);

      // Calibration read without a reset
      trial(1'b0, 0, outcome);
      acknowledge_delay = acknowledge_edge - access_cycle;
      if (outcome != DATA || acknowledge_edge < 0) begin
        $display("FAIL phase %.2f ns: read without reset gave outcome %s", phase_now, outcome.name());
        failures++;
      end

      // D data, E error, M mixed, H hung, lower case where the answer changed
      outcomes = "";
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        offset_now        = offset;
        violations_before = hold_violations;
        trial(1'b1, offset, outcome);
        letters  = (hold_violations != violations_before) ? "demh" : "DEMH";
        outcomes = {outcomes, letters.substr(int'(outcome), int'(outcome))};
      end
      $display("     phase %.2f ns, acknowledge at edge %0d of the read, offsets %0d to %0d: %s",
               phase_now, acknowledge_delay, first_offset, last_offset, outcomes);
    end

    report();
  end

  // Watchdog
  initial begin
    #2_000_000;
    $display("FAIL run did not finish within 2 ms");
    failures++;
    report();
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic void report();
    int missed;
    missed = failures;
    if (mixed_reads + hung_reads != 0 || reads == 0) begin
      missed++;
      $display("FAIL %-44s %0d mixed and %0d hung of %0d reads", "read returns CTRL or an error", mixed_reads,
               hung_reads, reads);
    end else begin
      $display("pass %-44s all %0d reads, up to %0d wait states", "read returns CTRL or an error", reads,
               longest_wait);
    end
    if (hold_violations != 0) begin
      missed++;
      $display("FAIL %-44s %0d changes", "answer held while the APB side can take it", hold_violations);
    end else begin
      $display("pass %-44s no change in %0d acknowledged accesses", "answer held while the APB side can take it",
               windows);
    end
    if (misplaced != 0) begin
      missed++;
      $display("FAIL %-44s %0d trials misplaced", "core reset placed at its offset", misplaced);
    end else begin
      $display("pass %-44s every trial", "core reset placed at its offset");
    end
    if (missed != 0) begin
      $display("FAIL: core reset under a CTRL read, %0d checks missed", missed);
      $fatal(1);
    end
    $display("PASS: core reset under a CTRL read, %0d reads", reads);
    $finish;
  endfunction

endmodule
