// ----------------------------------------------------------------------------
// fdp_fourstate_tb.sv : four-state reset check of fdp_top
// ----------------------------------------------------------------------------
// Every flop and SRAM word starts at X. Payload inputs are X whenever their
// valid or select is low, and random otherwise.
module fdp_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fdp_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  // The APB clock starts 3.37 ns late, so its edges never meet the core clock's
  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = 'x;

  logic         rx_valid    = 1'b0;
  logic         rx_ready;
  logic         rx_sof      = 'x;
  logic [511:0] rx_data     = 'x;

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
  logic         mrsp_write  = 'x;
  logic         mrsp_err    = 'x;
  logic [9:0]   mrsp_tag    = 'x;
  logic [511:0] mrsp_data   = 'x;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 'x;
  logic [15:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  logic [3:0]   apb_pstrb   = 'x;
  logic [2:0]   apb_pprot   = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [19:0]  scan_out;

  fdp_top dut (.*);

  // ==========================================================================
  // Settings
  // ==========================================================================
  int unsigned seed           = 1;
  int          traffic_cycles = 1500;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    void'($urandom(seed));
  end

  // ==========================================================================
  // Reset edges
  // ==========================================================================
  // The transfer outputs are gated by the core reset register, asserted at
  // edge R+2, and the APB outputs by the APB reset register, asserted at S+2
  // (Whiting-FDP Interface, section 12). The packer and the slices get
  // registered copies, and the last of them reaches the slices' units at
  // edge R+4 (Whiting-FDP Specification, section 4.2). A reset has taken
  // effect at the edge after its register or copy is asserted, and each
  // output is checked from then to the end of the run.
  int core_low_edges  = 0;
  int apb_low_edges   = 0;
  bit transfer_armed  = 1'b0;
  bit core_armed      = 1'b0;
  bit apb_armed       = 1'b0;
  int core_cycle      = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      if (core_low_edges >= 3) begin
        transfer_armed <= 1'b1;
      end
      if (core_low_edges >= 5) begin
        core_armed <= 1'b1;
      end
    end else begin
      core_low_edges <= 0;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges <= apb_low_edges + 1;
      if (apb_low_edges >= 3) begin
        apb_armed <= 1'b1;
      end
    end else begin
      apb_low_edges <= 0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Outputs are sampled in the middle of each cycle of their clock.
  localparam int Targets = 12;

  string  target_name [Targets] = '{
    "rx_ready",
    "tx_valid",
    "tx_sof",
    "mreq_valid",
    "mreq_write",
    "mrsp_ready",
    "scan_out[19:0]",
    "apb_pready",
    "apb_pslverr",
    "tx_data while tx_valid",
    "mreq_addr, mreq_tag, mreq_data while mreq_valid",
    "apb_prdata on a read without error"
  };
  int     checked [Targets];
  int     unknown [Targets];
  string  first_unknown [Targets];
  logic   apb_reading = 1'b0;

  function automatic void sample(int index, bit is_unknown, string clock_name, int cycle);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $sformatf("first at %0t, %s cycle %0d", $realtime, clock_name, cycle);
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (transfer_armed) begin
      sample(0, $isunknown(rx_ready), "clk", core_cycle);
      sample(1, $isunknown(tx_valid), "clk", core_cycle);
      sample(3, $isunknown(mreq_valid), "clk", core_cycle);
      sample(5, $isunknown(mrsp_ready), "clk", core_cycle);
      if (tx_valid === 1'b1) begin
        sample(9, $isunknown(tx_data), "clk", core_cycle);
      end
      if (mreq_valid === 1'b1) begin
        sample(10, $isunknown({mreq_addr, mreq_tag, mreq_data}), "clk", core_cycle);
      end
    end
    if (core_armed) begin
      sample(2, $isunknown(tx_sof), "clk", core_cycle);
      sample(4, $isunknown(mreq_write), "clk", core_cycle);
      sample(6, $isunknown(scan_out), "clk", core_cycle);
    end
  end

  int apb_cycle = 0;

  always @(negedge pclk) begin
    apb_cycle++;
    if (apb_armed) begin
      sample(7, $isunknown(apb_pready), "pclk", apb_cycle);
      sample(8, $isunknown(apb_pslverr), "pclk", apb_cycle);
      if (apb_reading && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
        sample(11, $isunknown(apb_prdata), "pclk", apb_cycle);
      end
    end
  end

  // ==========================================================================
  // Link egress and memory neighbours
  // ==========================================================================
  bit traffic     = 1'b0;
  bit slice_phase = 1'b0;

  always @(posedge clk) begin
    tx_ready   <= slice_phase || ($urandom_range(3) != 0);
    mreq_ready <= slice_phase || ($urandom_range(7) != 0);
  end

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32*word +: 32] = $urandom();
    end
    return beat;
  endfunction

  // Memory: in-order responses after 8 to 40 cycles, and stray responses
  // while the port drains, which it drops
  int          response_due [$];
  logic [9:0]  response_tag [$];
  bit          stray = 1'b0;
  logic        answer_err  [FDP_SLICES];
  logic [511:0] answer_data [FDP_SLICES];

  always @(posedge clk) begin
    bit           busy;
    logic [9:0]   tag;
    logic         error;
    logic [511:0] data;

    if (mreq_valid === 1'b1 && mreq_ready) begin
      response_tag.push_back(mreq_tag);
      response_due.push_back(core_cycle + 8 + $urandom_range(32));
    end

    busy = mrsp_valid && mrsp_ready !== 1'b1;
    if (!busy) begin
      mrsp_valid <= 1'b0;
      mrsp_write <= 'x;
      mrsp_err   <= 'x;
      mrsp_tag   <= 'x;
      mrsp_data  <= 'x;
      if (response_due.size() > 0 && response_due[0] <= core_cycle) begin
        void'(response_due.pop_front());
        tag = response_tag.pop_front();
        mrsp_valid <= 1'b1;
        mrsp_tag   <= tag;
        mrsp_write <= $urandom_range(1);
        error = ($urandom_range(15) == 0);
        data  = random_beat();
        mrsp_err   <= error;
        mrsp_data  <= data;
        answer_err[tag[7:6]]  = error;
        answer_data[tag[7:6]] = data;
      end else if (stray && $urandom_range(7) == 0) begin
        mrsp_valid <= 1'b1;
        mrsp_tag   <= 10'($urandom());
        mrsp_write <= $urandom_range(1);
        mrsp_err   <= $urandom_range(1);
        mrsp_data  <= random_beat();
      end
    end
  end

  // ==========================================================================
  // Link ingress
  // ==========================================================================
  // Flits of random requests, three quarters of them from the eight sources
  // that the run programs. REGION_SHIFT stays 0, so an address above bit 4
  // is denied, as one in eight is.
  logic [511:0] flit_beat [4];
  int           beat_index = 4;

  function automatic logic [127:0] request_slot(logic [3:0] opcode);
    logic [11:0] srcid;
    logic [39:0] address;
    srcid   = ($urandom_range(3) != 0) ? 12'($urandom_range(7)) : 12'($urandom());
    address = ($urandom_range(7) != 0) ? 40'($urandom_range(31)) : 40'({$urandom(), $urandom()});
    return {$urandom(), 24'($urandom()), address, 16'($urandom()), srcid, opcode};
  endfunction

  function automatic void build_flit();
    logic [127:0] slots [16];
    logic [1:0]   kinds [16];
    int           slot;
    int           choice;
    for (int index = 0; index < 16; index++) begin
      slots[index] = {$urandom(), $urandom(), $urandom(), $urandom()};
      kinds[index] = KIND_EMPTY;
    end
    slot = 1;
    while (slot < 16) begin
      choice = $urandom_range(4);
      if (choice == 0 || choice == 1) begin
        kinds[slot] = KIND_HEADER;
        slots[slot] = request_slot(OP_READ);
        slot++;
      end else if (choice == 2 && slot <= 11) begin
        kinds[slot] = KIND_HEADER;
        slots[slot] = request_slot(OP_WRITE);
        for (int data = 1; data <= 4; data++) begin
          kinds[slot + data] = KIND_DATA;
        end
        slot += 5;
      end else begin
        kinds[slot] = (choice == 3) ? KIND_DATA : KIND_EMPTY;
        slot++;
      end
    end
    slots[0] = '0;
    for (int index = 1; index < 16; index++) begin
      slots[0][2*index +: 2] = kinds[index];
    end
    for (int beat = 0; beat < 4; beat++) begin
      flit_beat[beat] = {slots[4*beat+3], slots[4*beat+2], slots[4*beat+1], slots[4*beat]};
    end
  endfunction

  always @(posedge clk) begin
    if (rx_valid && rx_ready === 1'b1) begin
      beat_index++;
      rx_valid <= 1'b0;
      rx_sof   <= 'x;
      rx_data  <= 'x;
    end
    if ((traffic || beat_index < 4) && (!rx_valid || rx_ready === 1'b1) && $urandom_range(3) != 0) begin
      if (beat_index >= 4) begin
        build_flit();
        beat_index = 0;
      end
      rx_valid <= 1'b1;
      rx_sof   <= (beat_index == 0);
      rx_data  <= flit_beat[beat_index];
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? wdata : 'x;
    apb_pstrb   <= write ? 4'hF : 4'h0;
    apb_pprot   <= 3'($urandom());
    apb_reading <= !write;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    rdata = apb_prdata;
    error = (apb_pready !== 1'b1) || (apb_pslverr !== 1'b0);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 'x;
    apb_paddr   <= 'x;
    apb_pwdata  <= 'x;
    apb_pstrb   <= 'x;
    apb_pprot   <= 'x;
    apb_reading <= 1'b0;
  endtask

  // STATUS until core_ready reads 1
  task automatic wait_core_ready();
    logic [31:0] value;
    logic        error;
    int          polls;
    polls = 0;
    stray = 1'b1;
    do begin
      repeat (8) @(posedge pclk);
      apb_access(1'b0, 16'h0004, 'x, value, error);
      polls++;
    end while (value[0] !== 1'b1 && polls < 40);
    stray = 1'b0;
    if (value[0] !== 1'b1) begin
      $display("FAIL core_ready not read as 1 after %0d polls of STATUS", polls);
      report();
    end
  endtask

  // Sources 0 to 7, two in each slice: all regions allowed, reserve 8
  task automatic program_sources();
    logic [31:0] value;
    logic        error;
    for (int source = 0; source < 8; source++) begin
      apb_access(1'b1, 16'h4000 + 16'(8 * source), 32'hFFFF_FFFF, value, error);
      apb_access(1'b1, 16'h4004 + 16'(8 * source), 32'hFFFF_FFFF, value, error);
      apb_access(1'b1, 16'h8000 + 16'(4 * source), 32'h0000_0008, value, error);
    end
    apb_access(1'b0, 16'h8000, 'x, value, error);
  endtask

  // ==========================================================================
  // One read from each slice
  // ==========================================================================
  // After power-on, with no other traffic and both neighbours ready, one flit
  // carries a read from source s of slice s in slot 4+s, so that all four are
  // taken with beat 1. Each must be issued on mreq_ and complete on tx_ with
  // its memory response's status and data.
  localparam logic [15:0] SliceTag     = 16'h5A00;
  localparam logic [39:0] SliceAddress = 40'd3;

  // Limits from the edge that takes beat 1. A request reaches mreq_ within
  // 10 cycles uncontended (Interface, section 10), and the slices are granted
  // one a cycle (Interface, section 6). A response slot is held about 83
  // cycles at full load with a memory of 40 cycles, the longest that this
  // model takes (Interface, section 10), and the four completions fill two
  // flits of four beats.
  localparam int IssueLimit      = 10 + 3;
  localparam int CompletionLimit = IssueLimit + 83 + 8;

  int    slice_taken = -1;
  int    slice_issued    [FDP_SLICES];
  int    slice_completed [FDP_SLICES];
  string slice_fault     [FDP_SLICES];
  int    stray_completions = 0;

  initial begin
    for (int slice = 0; slice < FDP_SLICES; slice++) begin
      slice_issued[slice]    = -1;
      slice_completed[slice] = -1;
      slice_fault[slice]     = "";
    end
  end

  function automatic void note_fault(int slice, string fault);
    if (slice_fault[slice] == "") begin
      slice_fault[slice] = fault;
    end
  endfunction

  // Issue on mreq_
  always @(posedge clk) begin
    int slice;
    if (slice_phase && mreq_valid === 1'b1) begin
      slice = mreq_tag[7:6];
      if (slice_issued[slice] < 0) begin
        slice_issued[slice] = core_cycle + 1;
        if (mreq_tag[9:8] !== 2'd1 || mreq_write !== 1'b0 || mreq_addr !== SliceAddress + 40'(slice) ||
            mreq_data !== '0) begin
          note_fault(slice, $sformatf("issued as tag 0x%03h, write %b, address 0x%010h", mreq_tag, mreq_write,
                                      mreq_addr));
        end
      end
    end
  end

  // Completions on tx_, checked a flit at a time
  logic [127:0] tx_slot [16];
  int           tx_beat = 0;

  function automatic void check_flit(int edge_number);
    logic [1:0]   kind;
    logic [127:0] header;
    logic [127:0] expected;
    int           slice;
    for (int slot = 1; slot < 16; slot++) begin
      kind   = tx_slot[0][2*slot +: 2];
      header = tx_slot[slot];
      if (kind == KIND_HEADER) begin
        slice = header[5:4];
        if (header[3:0] !== OP_COMPLETION || header[15:6] !== '0 || header[31:16] !== SliceTag + 16'(slice)) begin
          stray_completions++;
        end else begin
          if (slice_completed[slice] >= 0) begin
            note_fault(slice, "completed twice");
          end
          slice_completed[slice] = edge_number;
          expected = {91'b0, 1'b1, 1'b1, answer_err[slice] ? ST_MEMERR : ST_OK, SliceTag + 16'(slice), 12'(slice),
                      OP_COMPLETION};
          if (header !== expected) begin
            note_fault(slice, $sformatf("completion header 0x%032h, expected 0x%032h", header, expected));
          end else if (slot > 11 || {tx_slot[slot+4], tx_slot[slot+3], tx_slot[slot+2], tx_slot[slot+1]} !==
                       answer_data[slice]) begin
            note_fault(slice, "completion data differs from the memory response");
          end
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (tx_valid === 1'b1 && tx_ready) begin
      if (tx_sof === 1'b1) begin
        tx_beat = 0;
      end
      for (int index = 0; index < 4; index++) begin
        tx_slot[4*tx_beat + index] = tx_data[128*index +: 128];
      end
      tx_beat++;
      if (tx_beat == 4) begin
        if (slice_phase) begin
          check_flit(core_cycle + 1);
        end
        tx_beat = 0;
      end
    end
  end

  task automatic slice_requests();
    logic [127:0] slots [16];
    bit           done;

    slice_phase = 1'b1;
    for (int index = 0; index < 16; index++) begin
      slots[index] = '0;
    end
    for (int slice = 0; slice < FDP_SLICES; slice++) begin
      slots[4 + slice]             = {56'b0, SliceAddress + 40'(slice), SliceTag + 16'(slice), 12'(slice), OP_READ};
      slots[0][2*(4 + slice) +: 2] = KIND_HEADER;
    end
    for (int beat = 0; beat < 4; beat++) begin
      flit_beat[beat] = {slots[4*beat+3], slots[4*beat+2], slots[4*beat+1], slots[4*beat]};
    end
    @(negedge clk);
    beat_index = 0;

    while (beat_index < 2) begin
      @(negedge clk);
    end
    slice_taken = core_cycle;

    do begin
      @(negedge clk);
      done = 1'b1;
      for (int slice = 0; slice < FDP_SLICES; slice++) begin
        done &= (slice_completed[slice] >= 0);
      end
    end while (!done && core_cycle < slice_taken + CompletionLimit);
    repeat (8) @(negedge clk);
    slice_phase = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int completions = 0;
  int requests    = 0;

  always @(posedge clk) begin
    if (tx_valid === 1'b1 && tx_ready) begin
      completions++;
    end
    if (mreq_valid === 1'b1 && mreq_ready) begin
      requests++;
    end
  end

  initial begin
    logic [31:0] value;
    logic        error;

    // Power-on: both resets from an unknown state
    #80.2;
    presetn = 1'b1;
    #10.3;
    rst_n = 1'b1;
    wait_core_ready();
    program_sources();
    slice_requests();
    traffic = 1'b1;
    repeat (traffic_cycles) @(posedge clk);

    // Core reset alone, in mid-traffic
    #0.2;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait_core_ready();
    program_sources();
    repeat (traffic_cycles / 2) @(posedge clk);

    // APB reset alone, then an access in the first cycle after it ends
    fork
      apb_access(1'b0, 16'h0008, 'x, value, error);
    join_none
    repeat (2) @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    disable fork;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_reading <= 1'b0;
    repeat (6) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    apb_access(1'b0, 16'h0000, 'x, value, error);
    apb_access(1'b0, 16'h0008, 'x, value, error);
    repeat (traffic_cycles / 4) @(posedge clk);

    report();
  end

  // Watchdog
  initial begin
    #200_000;
    $display("FAIL run did not finish within 200 us");
    report();
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic void report();
    int    failures;
    string issued;
    string completed;
    failures = 0;
    for (int index = 0; index < Targets; index++) begin
      if (checked[index] == 0 || unknown[index] != 0) begin
        failures++;
        if (checked[index] == 0) begin
          first_unknown[index] = "never checked";
        end
        $display("FAIL %-48s unknown on %0d of %0d cycles, %s", target_name[index], unknown[index], checked[index],
                 first_unknown[index]);
      end else begin
        $display("pass %-48s known on all %0d cycles", target_name[index], checked[index]);
      end
    end
    for (int slice = 0; slice < FDP_SLICES; slice++) begin
      if (slice_issued[slice] < 0 || slice_issued[slice] > slice_taken + IssueLimit || slice_completed[slice] < 0 ||
          slice_completed[slice] > slice_taken + CompletionLimit || slice_fault[slice] != "") begin
        failures++;
        issued    = "never issued";
        completed = "never completed";
        if (slice_issued[slice] >= 0) begin
          issued = $sformatf("issued after %0d cycles", slice_issued[slice] - slice_taken);
        end
        if (slice_completed[slice] >= 0) begin
          completed = $sformatf("completed after %0d", slice_completed[slice] - slice_taken);
        end
        if (slice_fault[slice] != "") begin
          completed = {completed, ", ", slice_fault[slice]};
        end
        $display("FAIL %-48s %s, %s, limits %0d and %0d cycles", $sformatf("read of slice %0d", slice), issued,
                 completed, IssueLimit, CompletionLimit);
      end else begin
        $display("pass %-48s issued after %0d cycles, completed after %0d", $sformatf("read of slice %0d", slice),
                 slice_issued[slice] - slice_taken, slice_completed[slice] - slice_taken);
      end
    end
    if (stray_completions != 0) begin
      failures++;
      $display("FAIL %-48s %0d", "completions of no slice read", stray_completions);
    end
    $display("     %0d requests on mreq_, %0d beats on tx_, %0d core cycles", requests, completions, core_cycle);
    if (failures != 0) begin
      $display("FAIL: fdp_top four-state, %0d targets missed", failures);
      $fatal(1);
    end
    $display("PASS: fdp_top four-state, %0d targets met", Targets);
    $finish;
  endfunction

endmodule
