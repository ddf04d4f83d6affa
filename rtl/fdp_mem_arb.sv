// ----------------------------------------------------------------------------
// fdp_mem_arb.sv : slice request grants and memory request port
// ----------------------------------------------------------------------------
module fdp_mem_arb
  import fdp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   port_close,
  input  logic                   scan_en,
  input  logic                   core_ready,
  input  logic [1:0]             epoch,

  // Announcements and grants, straight from and to the slices
  input  logic [FDP_SLICES-1:0]  mrq_avail,
  output logic [FDP_SLICES-1:0]  mrq_grant,

  // Request buses per side, the two slices of a side ORed
  input  logic [1:0]             mrq_valid,
  input  logic [1:0]             mrq_write,
  input  logic [1:0][39:0]       mrq_addr,
  input  logic [1:0][5:0]        mrq_slot,
  input  logic [1:0][511:0]      mrq_data,

  // Memory request port
  output logic                   mreq_valid,
  input  logic                   mreq_ready,
  output logic                   mreq_write,
  output logic [45:6]            mreq_addr,
  output logic [9:0]             mreq_tag,
  output logic [511:0]           mreq_data
);

  localparam int Capacity  = QUEUE_DEPTH + 1;
  localparam int CountBits = $clog2(Capacity + 1);
  localparam int PtrBits   = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int FillBits  = $clog2(QUEUE_DEPTH + 1);

  // A request as it waits for the memory port
  typedef struct packed {
    logic         write;
    logic [39:0]  addr;
    logic [1:0]   slice;
    logic [5:0]   slot;
    logic [511:0] data;
  } request_t;

  logic send;
  logic drop;

  // --------------------------------------------------------------------------
  // Announcement counts
  // --------------------------------------------------------------------------
  logic [FDP_SLICES-1:0]      avail_q;
  logic [FDP_SLICES-1:0][6:0] announced;
  logic [FDP_SLICES-1:0]      eligible;
  logic [FDP_SLICES-1:0]      grant_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      avail_q <= '0;
    end else begin
      avail_q <= mrq_avail;
    end
  end

  // The counts saturate: a lost announcement is harmless while a count stays
  // at or above the requests queued in the slice, and a slice holds fewer
  // than 127.
  always_ff @(posedge clk) begin
    for (int s = 0; s < FDP_SLICES; s++) begin
      if (core_rst) begin
        announced[s] <= '0;
      end else if (avail_q[s] && !grant_next[s]) begin
        if (announced[s] != 7'h7f) begin
          announced[s] <= announced[s] + 7'd1;
        end
      end else if (!avail_q[s] && grant_next[s]) begin
        announced[s] <= announced[s] - 7'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < FDP_SLICES; s++) begin
      eligible[s] = (announced[s] != '0) || avail_q[s];
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant, only with room for every grant in flight
  // --------------------------------------------------------------------------
  logic [1:0]           turn;
  logic [CountBits-1:0] outstanding;
  logic                 room;
  logic [1:0]           pick;
  logic                 pick_valid;

  // A send frees its place in the same cycle; a dropped grant frees it one
  // cycle later, since the bus valid arrives late from the slices.
  assign room = (int'(outstanding) < Capacity) || send;

  always_comb begin
    pick       = turn;
    pick_valid = 1'b0;
    for (int k = FDP_SLICES - 1; k >= 0; k--) begin
      if (eligible[2'(turn + 2'(k))]) begin
        pick       = 2'(turn + 2'(k));
        pick_valid = 1'b1;
      end
    end
    grant_next = '0;
    if (core_ready && room && pick_valid) begin
      grant_next[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mrq_grant   <= '0;
      turn        <= 2'd0;
      outstanding <= '0;
    end else begin
      mrq_grant <= grant_next;
      if (|grant_next) begin
        turn <= pick + 2'd1;
      end
      outstanding <= outstanding + CountBits'(|grant_next)
                     - CountBits'(send) - CountBits'(drop);
    end
  end

  // --------------------------------------------------------------------------
  // Grant pipeline: slice grant register, slice output register
  // --------------------------------------------------------------------------
  logic [FDP_SLICES-1:0] due_grant;
  logic [FDP_SLICES-1:0] due_drive;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      due_grant <= '0;
      due_drive <= '0;
    end else begin
      due_grant <= mrq_grant;
      due_drive <= due_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Request queue: its entries are the request-bus registers
  // --------------------------------------------------------------------------
  // The two sides are ORed (an idle side carries zeros) and written into the
  // entry at the write pointer in every cycle a granted slice drives its bus;
  // the pointer moves only when the slice sent a request.
  request_t [QUEUE_DEPTH-1:0] queue;
  logic [PtrBits-1:0]         write_pointer;
  logic [QUEUE_DEPTH-1:0]     read_select;
  logic [FillBits-1:0]        fill;
  logic                       due;
  logic [1:0]                 due_slice;
  logic                       bus_valid;
  logic                       queue_push;
  logic                       queue_pop;
  logic                       out_valid;
  logic                       out_free;
  request_t                   bus;

  always_comb begin
    due_slice = 2'd0;
    for (int s = 0; s < FDP_SLICES; s++) begin
      if (due_drive[s]) begin
        due_slice = 2'(s);
      end
    end
  end

  assign due        = |due_drive;
  assign bus_valid  = mrq_valid[0] || mrq_valid[1];
  assign bus.write  = mrq_write[0] || mrq_write[1];
  assign bus.addr   = mrq_addr[0] | mrq_addr[1];
  assign bus.slice  = due_slice;
  assign bus.slot   = mrq_slot[0] | mrq_slot[1];
  assign bus.data   = mrq_data[0] | mrq_data[1];
  assign queue_push = due && bus_valid;

  // A granted slice whose announced request was rejected drives nothing
  assign drop = due && !bus_valid;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic     entry_clk;
    request_t entry;

    fdp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (due && (write_pointer == PtrBits'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bus;
    end

    assign queue[e] = entry;
  end : g_queue

  // --------------------------------------------------------------------------
  // Memory request register
  // --------------------------------------------------------------------------
  assign mreq_valid = out_valid && !port_close;
  assign send       = mreq_valid && mreq_ready;
  assign out_free   = !out_valid || send;
  assign queue_pop  = out_free && (fill != '0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_select   <= QUEUE_DEPTH'(1);
      fill          <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (queue_push) begin
        write_pointer <= (write_pointer == PtrBits'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      fill <= fill + FillBits'(queue_push) - FillBits'(queue_pop);
      if (out_free) begin
        out_valid <= queue_pop;
      end
    end
  end

  logic     out_clk;
  request_t head;

  // The read pointer is one-hot, so the head is a plain AND-OR
  always_comb begin
    head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head = head | ({$bits(request_t){read_select[e]}} & queue[e]);
    end
  end

  fdp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (queue_pop || core_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (core_rst) begin
      mreq_write <= 1'b0;
      mreq_tag   <= '0;
    end else begin
      mreq_write <= head.write;
      mreq_tag   <= {epoch, head.slice, head.slot};
    end
    mreq_addr <= head.addr;
    mreq_data <= head.data;
  end

endmodule
