// ----------------------------------------------------------------------------
// fdp_cpl_buffer.sv : prefetched completions and the completion port
// ----------------------------------------------------------------------------
module fdp_cpl_buffer #(
  parameter int DEPTH      = 5,
  parameter int DATA_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Allocation, at most one a cycle, announced on cpl_avail
  input  logic         alloc_valid,
  input  logic         alloc_charged,
  input  logic         alloc_has_data,
  input  logic [5:0]   alloc_slot,
  output logic         alloc_room,
  output logic         data_room,

  // Header of the entry allocated at the previous edge
  input  logic [11:0]  header_dstid,
  input  logic [15:0]  header_tag,
  input  logic [2:0]   header_status,
  input  logic         header_read,
  input  logic         header_pool,

  // Data for the entry allocated now (data_now implies an allocation with
  // data) or at the previous edge
  input  logic         data_now,
  input  logic         data_late,
  input  logic [511:0] data,

  // Release, high in the cycle the completion is driven
  output logic         release_valid,
  output logic [7:0]   release_index,
  output logic         release_pool,
  output logic [5:0]   release_slot,

  // Completion port, grant registered here
  output logic         cpl_avail,
  input  logic         cpl_grant,
  output logic         cpl_valid,
  output logic [11:0]  cpl_dstid,
  output logic [15:0]  cpl_tag,
  output logic [2:0]   cpl_status,
  output logic         cpl_read,
  output logic [511:0] cpl_data
);

  localparam int PTR_BITS  = $clog2(DEPTH);
  localparam int DATA_BITS = $clog2(DATA_DEPTH);

  logic                  grant;
  logic                  pop;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [DEPTH-1:0]      entry_valid;
  logic                  fill_valid;
  logic [PTR_BITS-1:0]   fill_ptr;

  // Kept binary. Synthesis would recode it one-hot as a state machine, and
  // the RTL's unused code 3 then has no twin in the netlist.
  (* fsm_encoding = "none" *)
  logic [DATA_BITS-1:0]  fill_data_index;

  logic                  entry_charged  [DEPTH];
  logic                  entry_has_data [DEPTH];
  logic [5:0]            entry_slot     [DEPTH];
  logic [DATA_BITS-1:0]  entry_index    [DEPTH];
  logic [11:0]           entry_dstid    [DEPTH];
  logic [15:0]           entry_tag      [DEPTH];
  logic [2:0]            entry_status   [DEPTH];
  logic                  entry_read     [DEPTH];
  logic                  entry_pool     [DEPTH];
  logic [511:0]          data_entry     [DATA_DEPTH];

  // ---------------------------------------------------------------------------
  // Grant input register and announcement
  // ---------------------------------------------------------------------------
  // An entry is announced when it is allocated, before its header and data
  // land. The grant for it comes back at least three edges later, so the
  // entry is complete by the time it is driven.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant     <= 1'b0;
      cpl_avail <= 1'b0;
    end else begin
      grant     <= cpl_grant;
      cpl_avail <= alloc_valid;
    end
  end

  // Occupancy is kept as a valid bit per entry rather than a count, so an
  // allocation, which is decided late in the cycle, drives no adder.
  assign pop        = grant && entry_valid[read_ptr];
  assign alloc_room = !entry_valid[write_ptr] || pop;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      entry_valid <= '0;
      fill_valid  <= 1'b0;
      fill_ptr    <= '0;
    end else begin
      if (alloc_valid) begin
        write_ptr <= write_ptr == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end

      if (pop) begin
        read_ptr <= read_ptr == PTR_BITS'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end

      for (int e = 0; e < DEPTH; e++) begin
        if (alloc_valid && write_ptr == PTR_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && read_ptr == PTR_BITS'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end

      fill_valid <= alloc_valid;
      fill_ptr   <= write_ptr;
    end
  end

  // ---------------------------------------------------------------------------
  // Data entries
  // ---------------------------------------------------------------------------
  // Only completions with read data take one of the fewer, wide data entries.
  // The head's entry is free again for an allocation in the cycle it is
  // popped, because the output register takes the old contents at that edge.
  logic [DATA_DEPTH-1:0] data_free;
  logic [DATA_DEPTH-1:0] data_available;
  logic [DATA_BITS-1:0]  head_index;
  logic                  head_has_data;
  logic [DATA_BITS-1:0]  alloc_index;
  logic                  data_release;
  logic                  data_take;

  assign head_index     = entry_index[read_ptr];
  assign head_has_data  = entry_has_data[read_ptr];
  assign data_release   = pop && head_has_data;
  assign data_available = data_free | (data_release ? DATA_DEPTH'(1) << head_index : '0);
  assign data_room      = data_available != '0;
  assign data_take      = alloc_valid && alloc_has_data;

  always_comb begin
    alloc_index = '0;
    for (int k = DATA_DEPTH - 1; k >= 0; k--) begin
      if (data_available[k]) begin
        alloc_index = DATA_BITS'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_free <= '1;
    end else begin
      for (int k = 0; k < DATA_DEPTH; k++) begin
        if (data_take && alloc_index == DATA_BITS'(k)) begin
          data_free[k] <= 1'b0;
        end else if (data_release && head_index == DATA_BITS'(k)) begin
          data_free[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_data_index <= alloc_index;
  end

  // Each entry has one clock gate per 64-bit lane. The load enable is decided
  // late in the cycle, and a gate that feeds a small group of registers sits
  // low in the clock tree, so its enable is due later.
  for (genvar k = 0; k < DATA_DEPTH; k++) begin : g_data
    logic data_load;

    assign data_load = (data_now && alloc_index == DATA_BITS'(k))
                       || (data_late && fill_data_index == DATA_BITS'(k));

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        data_clk;
      logic [63:0] stored_data;

      fdp_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        stored_data <= data[lane*64 +: 64];
      end

      assign data_entry[k][lane*64 +: 64] = stored_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion entries
  // ---------------------------------------------------------------------------
  // The header follows one cycle after the allocation, because it comes from
  // the header register file. Data arrives with the allocation (bypass) or one
  // cycle later (data macros).
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         alloc_here;
    logic         fill_here;
    logic         header_clk;
    logic [11:0]  stored_dstid;
    logic [15:0]  stored_tag;
    logic [2:0]   stored_status;
    logic         stored_read;
    logic         stored_pool;

    assign alloc_here = alloc_valid && write_ptr == PTR_BITS'(e);
    assign fill_here  = fill_valid && fill_ptr == PTR_BITS'(e);

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        entry_charged[e]  <= alloc_charged;
        entry_has_data[e] <= alloc_has_data;
        entry_slot[e]     <= alloc_slot;
        entry_index[e]    <= alloc_index;
      end
    end

    fdp_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (fill_here),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      stored_dstid  <= header_dstid;
      stored_tag    <= header_tag;
      stored_status <= header_status;
      stored_read   <= header_read;
      stored_pool   <= header_pool;
    end

    assign entry_dstid[e]  = stored_dstid;
    assign entry_tag[e]    = stored_tag;
    assign entry_status[e] = stored_status;
    assign entry_read[e]   = stored_read;
    assign entry_pool[e]   = stored_pool;
  end

  // ---------------------------------------------------------------------------
  // Output and release registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid     <= 1'b0;
      cpl_dstid     <= '0;
      cpl_tag       <= '0;
      cpl_status    <= '0;
      cpl_read      <= 1'b0;
      release_valid <= 1'b0;
      release_index <= '0;
      release_pool  <= 1'b0;
      release_slot  <= '0;
    end else begin
      cpl_valid     <= pop;
      cpl_dstid     <= pop ? entry_dstid[read_ptr] : '0;
      cpl_tag       <= pop ? entry_tag[read_ptr] : '0;
      cpl_status    <= pop ? entry_status[read_ptr] : '0;
      cpl_read      <= pop && entry_read[read_ptr];
      release_valid <= pop && entry_charged[read_ptr];
      if (pop) begin
        release_index <= entry_dstid[read_ptr][9:2];
        release_pool  <= entry_pool[read_ptr];
        release_slot  <= entry_slot[read_ptr];
      end
    end
  end

  // Read data register, loaded on a pop and once more to return to zero. The
  // head is selected by AND-OR with the zero forcing folded in.
  logic         data_enable;
  logic         data_select;
  logic         output_clk;
  logic [511:0] head_data;

  assign data_enable = pop || cpl_valid || !rst_n;
  assign data_select = rst_n && data_release;

  always_comb begin
    head_data = '0;
    for (int k = 0; k < DATA_DEPTH; k++) begin
      head_data = head_data | (data_entry[k] & {512{data_select && head_index == DATA_BITS'(k)}});
    end
  end

  fdp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cpl_data <= head_data;
  end

endmodule
