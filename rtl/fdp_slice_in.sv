// ----------------------------------------------------------------------------
// fdp_slice_in.sv : slice ingress receive queue and credit return
// ----------------------------------------------------------------------------
// The queue entries are the input registers: a request is written from the
// port straight into the entry at the write pointer, so it can leave for the
// check in the cycle after it arrives. The credit returns when the header
// leaves, but the write data stays in the entry until the check's outcome
// stage reads it two cycles later. This is safe only because a returned credit
// passes the top's input and launch registers, so the next request into that
// entry arrives three cycles after the credit pulse at the earliest.
//
// The entry at the write pointer loads in every cycle in which it holds
// nothing that is still read, whether or not ing_valid is set, so that the
// clock gates' enables come from registers and not from the port. The credits
// ensure that a request never arrives while its entry is held.
module fdp_slice_in
  import fdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Ingress port
  input  logic         ing_valid,
  input  logic         ing_write,
  input  logic         ing_unmapped,
  input  logic [11:0]  ing_srcid,
  input  logic [15:0]  ing_tag,
  input  logic [39:0]  ing_addr,
  input  logic [511:0] ing_data,
  output logic         ing_credit,

  // Queue head to the check
  output logic         head_valid,
  output logic         head_write,
  output logic         head_unmapped,
  output logic [11:0]  head_srcid,
  output logic [15:0]  head_tag,
  output logic [39:0]  head_addr,
  output logic [1:0]   head_entry,
  input  logic         head_pop,

  // Write data of one entry
  input  logic [1:0]   data_entry,
  output logic [511:0] data
);

  localparam int ENTRIES = FDP_ING_CREDITS;

  // Entry storage
  logic         entry_write    [ENTRIES];
  logic         entry_unmapped [ENTRIES];
  logic [11:0]  entry_srcid    [ENTRIES];
  logic [15:0]  entry_tag      [ENTRIES];
  logic [39:0]  entry_addr     [ENTRIES];
  logic [511:0] entry_data     [ENTRIES];

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (ing_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(ing_valid) - 3'(head_pop);
    end
  end

  // Entry whose write data is read in this cycle
  logic       popped;
  logic [1:0] popped_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    popped_entry <= read_pointer;
  end

  // Entry registers
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic header_load;
    logic data_load;
    logic header_clk;
    logic data_clk;

    assign header_load = (write_pointer == 2'(i)) && !count[2];
    assign data_load   = header_load && !(popped && popped_entry == 2'(i));

    fdp_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_load),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    fdp_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic         write_q;
    logic         unmapped_q;
    logic [11:0]  srcid_q;
    logic [15:0]  tag_q;
    logic [39:0]  addr_q;
    logic [511:0] data_q;

    always_ff @(posedge header_clk) begin
      write_q    <= ing_write;
      unmapped_q <= ing_unmapped;
      srcid_q    <= ing_srcid;
      tag_q      <= ing_tag;
      addr_q     <= ing_addr;
    end

    always_ff @(posedge data_clk) begin
      data_q <= ing_data;
    end

    assign entry_write[i]    = write_q;
    assign entry_unmapped[i] = unmapped_q;
    assign entry_srcid[i]    = srcid_q;
    assign entry_tag[i]      = tag_q;
    assign entry_addr[i]     = addr_q;
    assign entry_data[i]     = data_q;
  end

  // Queue head
  assign head_valid    = (count != 3'd0);
  assign head_write    = entry_write[read_pointer];
  assign head_unmapped = entry_unmapped[read_pointer];
  assign head_srcid    = entry_srcid[read_pointer];
  assign head_tag      = entry_tag[read_pointer];
  assign head_addr     = entry_addr[read_pointer];
  assign head_entry    = read_pointer;

  // Write data read
  assign data = entry_data[data_entry];

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_credit <= 1'b0;
    end else begin
      ing_credit <= head_pop;
    end
  end

endmodule
