// ----------------------------------------------------------------------------
// fdp_tx_pack.sv : completion packing and egress buffer
// ----------------------------------------------------------------------------
module fdp_tx_pack
  import fdp_pkg::*;
(
  // Clock, core reset, clock gate test enable
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Core usable (registered in the top), gates tx_valid
  input  logic                core_ready,

  // Completion announcements straight from the slices, grants straight to them
  input  logic [3:0]          cpl_avail,
  output logic [3:0]          cpl_grant,

  // Completion buses per side (0: slices 0 and 1, 1: slices 2 and 3), ORed and registered in the top
  input  logic [1:0]          cpl_valid,
  input  logic [1:0][11:0]    cpl_dstid,
  input  logic [1:0][15:0]    cpl_tag,
  input  logic [1:0][2:0]     cpl_status,
  input  logic [1:0]          cpl_read,
  input  logic [1:0]          cpl_long,
  input  logic [1:0][511:0]   cpl_data,

  // Link egress
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic                tx_sof,
  output logic [511:0]        tx_data
);

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  logic       grant_enable;
  logic       announced;
  logic       arrival_due;
  logic       arrival_side;
  logic [2:0] in_flight;
  logic [5:0] closed_count;

  // Five completions in flight close at most two flits, because a flit then
  // closes only when one does not fit or when it is full, and three always
  // fit. Near full, grants are held to three in four cycles, the rate the
  // egress takes read completions at, so that the writes come in steadily
  // instead of in bursts that starve the reads.
  assign grant_enable = (closed_count <= 6'd29) && ((closed_count < 6'd24) || (in_flight <= 3'd2));

  fdp_tx_grant u_grant (
    .clk          (clk),
    .rst_n        (rst_n),
    .cpl_avail    (cpl_avail),
    .cpl_grant    (cpl_grant),
    .grant_enable (grant_enable),
    .announced    (announced),
    .arrival_due  (arrival_due),
    .arrival_side (arrival_side),
    .in_flight    (in_flight)
  );

  // ---------------------------------------------------------------------------
  // Arriving completion
  // ---------------------------------------------------------------------------

  logic         arrival;
  logic [11:0]  arrival_dstid;
  logic [15:0]  arrival_tag;
  logic [2:0]   arrival_status;
  logic         arrival_read;
  logic [511:0] arrival_data;
  logic         long_form;
  logic [36:0]  header_slot;

  // The side not granted carries zeros, so the sides are simply ORed
  assign arrival        = arrival_due && cpl_valid[arrival_side];
  assign arrival_dstid  = cpl_dstid[0] | cpl_dstid[1];
  assign arrival_tag    = cpl_tag[0] | cpl_tag[1];
  assign arrival_status = cpl_status[0] | cpl_status[1];
  assign arrival_read   = cpl_read[0] | cpl_read[1];
  assign arrival_data   = cpl_data[0] | cpl_data[1];

  assign long_form = arrival && (cpl_long[0] || cpl_long[1]);

  assign header_slot = {long_form, arrival_read, arrival_status, arrival_tag, arrival_dstid, OP_COMPLETION};

  // ---------------------------------------------------------------------------
  // Placement in the open flit
  // ---------------------------------------------------------------------------

  logic [4:0]  write_flit;
  logic [3:0]  write_slot;
  logic [31:0] flit_header;
  logic        pending_dirty;

  logic        fits;
  logic        start_new;
  logic [3:0]  place_slot;
  logic [4:0]  next_slot;
  logic        fill_close;
  logic        idle_close;
  logic        close_flit;
  logic [31:0] arrival_kinds;
  logic [31:0] merged_header;
  logic [31:0] close_header;

  assign fits       = !long_form || (write_slot <= 4'd11);
  assign start_new  = arrival && !fits;
  assign place_slot = start_new ? 4'd1 : write_slot;
  assign next_slot  = {1'b0, place_slot} + (long_form ? 5'd5 : 5'd1);
  assign fill_close = arrival && (next_slot == 5'd16);

  // A flit stays open while any completion is announced or on its way
  assign idle_close = !arrival && (write_slot != 4'd1) && !pending_dirty &&
                      (in_flight == '0) && !announced && (closed_count <= 6'd30);

  assign close_flit = start_new || fill_close || idle_close;

  always_comb begin
    arrival_kinds = '0;
    for (int slot = 1; slot < 16; slot++) begin
      if (4'(slot) == place_slot) begin
        arrival_kinds[2*slot +: 2] = KIND_HEADER;
      end else if (long_form && (4'(slot) > place_slot) && (5'(slot) < next_slot)) begin
        arrival_kinds[2*slot +: 2] = KIND_DATA;
      end
    end
  end

  assign merged_header = (start_new ? '0 : flit_header) | arrival_kinds;
  assign close_header  = fill_close ? merged_header : flit_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_flit    <= '0;
      write_slot    <= 4'd1;
      flit_header   <= '0;
      pending_dirty <= 1'b0;
    end else begin
      write_flit <= write_flit + 5'(close_flit);

      if (fill_close || idle_close) begin
        write_slot  <= 4'd1;
        flit_header <= '0;
      end else if (arrival) begin
        write_slot  <= next_slot[3:0];
        flit_header <= merged_header;
      end

      // A lone even slot is written at once only if the next completion may
      // not fit; otherwise the next one completes the pair, or an idle cycle
      // writes it.
      pending_dirty <= arrival && next_slot[0] && (next_slot < 5'd12);
    end
  end

  // ---------------------------------------------------------------------------
  // Held slots
  // ---------------------------------------------------------------------------
  // Slot 1 shares a macro word with the flit header, so it waits for the close.
  // The last slot written stays for the pair it may share with the next one.

  logic         first_clk;
  logic         pending_clk;
  logic         first_load;
  logic [36:0]  first_slot;
  logic [127:0] pending_slot;

  assign first_load = arrival && (place_slot == 4'd1);

  fdp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  fdp_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge first_clk) begin
    first_slot <= header_slot;
  end

  always_ff @(posedge pending_clk) begin
    pending_slot <= long_form ? arrival_data[511:384] : {91'b0, header_slot};
  end

  // ---------------------------------------------------------------------------
  // Buffer writes
  // ---------------------------------------------------------------------------
  // Half-beat h (slots 2h and 2h+1) of flit f lives in macro h%4 at word
  // {f, h/4}, so beat b is in macros 2(b%2) and 2(b%2)+1. A window of at most
  // three consecutive halves is written per cycle, one per macro, and the
  // close write of half 0 never meets a window half in macro 0.

  logic         window_write;
  logic [3:0]   window_start;
  logic [2:0]   half_first;
  logic [2:0]   half_last;
  logic [4:0]   window_flit;
  logic [1:0]   rotation;
  logic [511:0] rotated;

  assign window_write = arrival || pending_dirty;
  assign window_start = arrival ? place_slot : write_slot;
  assign half_first   = window_start[3:1];
  assign half_last    = arrival ? 3'((next_slot - 5'd1) >> 1) : 3'((write_slot - 4'd1) >> 1);
  assign window_flit  = start_new ? (write_flit + 5'd1) : write_flit;

  // Data slot i (1 to 4) goes to slot place_slot+i, so it takes beat
  // position (place_slot+i)%4 in every macro pair.
  assign rotation = 2'(window_start + 4'd1);
  assign rotated  = (arrival_data << (128 * rotation)) | (arrival_data >> (512 - 128 * rotation));

  logic [3:0]         new_write;
  logic [3:0][5:0]    new_address;
  logic [3:0][255:0]  new_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0]   distance;
      logic [3:0]   half;
      logic [3:0]   index_low;
      logic [3:0]   index_high;
      logic         deferred;
      logic [127:0] low_slot;
      logic [127:0] high_slot;

      // Slot index from the window start: 0 pending, 1 header, 2 to 5 data
      distance   = 2'(2'(m) - half_first[1:0]);
      half       = {1'b0, half_first} + {2'b0, distance};
      index_low  = {1'b0, distance, 1'b0} + {3'b0, !window_start[0]};
      index_high = index_low + 4'd1;
      deferred   = arrival && (half[2:0] == half_last) && next_slot[0] && (next_slot < 5'd12);

      low_slot  = ({128{index_low == 4'd0}} & pending_slot) |
                  ({128{arrival && (index_low == 4'd1)}} & {91'b0, header_slot}) |
                  ({128{long_form && (index_low >= 4'd2) && (index_low <= 4'd5)}} & rotated[256*(m%2) +: 128]);
      high_slot = ({128{arrival && (index_high == 4'd1)}} & {91'b0, header_slot}) |
                  ({128{long_form && (index_high >= 4'd2) && (index_high <= 4'd5)}} & rotated[256*(m%2)+128 +: 128]);

      new_write[m]   = window_write && (half <= {1'b0, half_last}) && (half != 4'd0) && !deferred;
      new_address[m] = {window_flit, half[2]};
      new_data[m]    = {high_slot, low_slot};
    end

    // Close: flit header and slot 1 into half 0
    if (close_flit) begin
      new_write[0]   = 1'b1;
      new_address[0] = {write_flit, 1'b0};
      new_data[0]    = {91'b0, first_slot, 96'b0, close_header};
    end
  end

  // ---------------------------------------------------------------------------
  // Read order
  // ---------------------------------------------------------------------------
  // Beats go in order through the macro outputs, a one-beat skid register and
  // the output registers. A read is issued only when its data has a place at
  // the next edge: the skid register, or for beat 1 of a flit not yet started
  // the pair 1 macro outputs, which then hold it. Beat 0 enters the output
  // register only together with beat 1 entering the skid register. Beats 2
  // and 3 are then each read in the edge where the output register takes the
  // beat two ahead of them, so a started flit leaves without a gap.

  logic [6:0]         read_next;
  logic               read_pending;
  logic [1:0]         pending_index;
  logic               held;
  logic [3:0][255:0]  read_data;
  logic [31:0]        out_header;
  logic               skid_valid;
  logic [1:0]         skid_index;
  logic [511:0]       skid_data;

  logic               spare_valid;
  logic [511:0]       pending_data;
  logic               candidate;
  logic [1:0]         candidate_index;
  logic [511:0]       candidate_data;
  logic               start_ready;
  logic               load;
  logic               skid_from_pending;
  logic               skid_from_held;
  logic               skid_load;
  logic               skid_busy;
  logic               pending_to_held;
  logic               keep_held;
  logic               held_lost;
  logic               flit_closed;
  logic               read_first;
  logic               read_second;
  logic               free_flit;

  assign pending_data = pending_index[0] ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

  // Next beat in order for the output register: skid first, then the macros
  assign candidate       = skid_valid || read_pending;
  assign candidate_index = skid_valid ? skid_index : pending_index;
  assign candidate_data  = skid_valid ? skid_data : pending_data;

  assign load = !spare_valid && candidate && ((candidate_index != 2'd0) || start_ready);

  // Skid register: the beat after the one the output register takes
  always_comb begin
    skid_from_pending = 1'b0;
    skid_from_held    = 1'b0;
    pending_to_held   = 1'b0;
    if (load && skid_valid) begin
      skid_from_pending = read_pending;
      skid_from_held    = !read_pending && held;
    end else if (load) begin
      skid_from_held = held;
    end else if (!skid_valid) begin
      skid_from_pending = read_pending;
    end else begin
      pending_to_held = read_pending;
    end
  end

  assign skid_load = skid_from_pending || skid_from_held;
  assign skid_busy = skid_load || (skid_valid && !load);
  assign keep_held = (held && !skid_from_held) || pending_to_held;

  // The flit of read_next is closed; its last read frees it
  assign flit_closed = closed_count != '0;
  assign free_flit   = read_first && (read_next[1:0] == 2'd3);

  // ---------------------------------------------------------------------------
  // Macro scheduling
  // ---------------------------------------------------------------------------
  // Every write passes through a two-entry queue per macro and leaves it in
  // any cycle the macro is not read. A read needs room in the queues of its
  // pair for this cycle's new writes and no queued write to its own word,
  // and goes before the queued writes. Beats 2 and 3 always find that room:
  // no queue is full with a new write at the start, every queue drains in
  // the start edge, and their pair is not read again before their own read.
  // A write to pair 1 while beat 1 is held overwrites the macro outputs, so
  // beat 1 is read again.

  logic [3:0]             queue_first;
  logic [3:0][1:0]        queue_count;
  logic [5:0]             queue_address [4][2];
  logic [255:0]           queue_data [4][2];
  logic [3:0][5:0]        oldest_address;
  logic [3:0][255:0]      oldest_data;
  logic [1:0]             pair_room;
  logic [1:0]             pair_hit;
  logic                   stale_queued;
  logic                   queues_low;
  logic [3:0]             read_enable;
  logic [3:0]             write_enable;
  logic [3:0][1:0]        push;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_room[p] = !((queue_count[2*p] == 2'd2) && new_write[2*p]) &&
                     !((queue_count[2*p+1] == 2'd2) && new_write[2*p+1]);
    end

    // Queued writes to the word of read_next, and to the word of beats 2
    // and 3 of its flit
    pair_hit     = '0;
    stale_queued = 1'b0;
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < 2; e++) begin
        if ((queue_count[m] == 2'd2) || ((queue_count[m] == 2'd1) && (queue_first[m] == 1'(e)))) begin
          if (queue_address[m][e] == read_next[6:1]) begin
            pair_hit[m / 2] = 1'b1;
          end
          if (queue_address[m][e] == {read_next[6:2], 1'b1}) begin
            stale_queued = 1'b1;
          end
        end
      end
    end
  end

  // A full queue is fine at the start if it takes no new write now, since
  // every queue drains in the start edge
  always_comb begin
    queues_low = 1'b1;
    for (int m = 0; m < 4; m++) begin
      if ((queue_count[m] == 2'd2) && new_write[m]) begin
        queues_low = 1'b0;
      end
    end
  end

  assign start_ready = (skid_valid ? (read_pending || held) : held) && queues_low && !stale_queued;

  // Beat read_next goes to the skid register, or to the held outputs when it
  // is beat 1; beat 0 and beat 1 are read together when both pairs are free
  assign read_first  = flit_closed && !held && pair_room[read_next[0]] && !pair_hit[read_next[0]] &&
                       (!skid_busy || (read_next[1:0] == 2'd1));
  assign read_second = read_first && (read_next[1:0] == 2'd0) && pair_room[1] && !pair_hit[1];

  always_comb begin
    held_lost = 1'b0;
    for (int m = 0; m < 4; m++) begin
      logic tail;

      read_enable[m]  = (read_first && (read_next[0] == 1'(m / 2))) || (read_second && (m >= 2));
      write_enable[m] = !read_enable[m] && (queue_count[m] != 2'd0);
      if ((m >= 2) && write_enable[m] && keep_held) begin
        held_lost = 1'b1;
      end

      // A full queue frees its oldest entry for the new write in this cycle
      tail    = (queue_count[m] == 2'd1) ? !queue_first[m] : queue_first[m];
      push[m] = tail ? {new_write[m], 1'b0} : {1'b0, new_write[m]};

      oldest_address[m] = queue_address[m][queue_first[m]];
      oldest_data[m]    = queue_data[m][queue_first[m]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next     <= '0;
      read_pending  <= 1'b0;
      pending_index <= '0;
      held          <= 1'b0;
      skid_valid    <= 1'b0;
      skid_index    <= '0;
      queue_first   <= '0;
      queue_count   <= '0;
      closed_count  <= '0;
    end else begin
      // A lost beat 1 is read again
      read_next     <= read_next + 7'(read_first) + 7'(read_second) - 7'(held_lost);
      read_pending  <= read_first;
      pending_index <= read_next[1:0];
      held          <= (keep_held && !held_lost) || read_second;
      skid_valid    <= skid_busy;
      if (skid_load) begin
        skid_index <= skid_from_held ? 2'd1 : pending_index;
      end
      closed_count <= closed_count + 6'(close_flit) - 6'(free_flit);
      for (int m = 0; m < 4; m++) begin
        queue_first[m] <= queue_first[m] ^ write_enable[m];
        queue_count[m] <= queue_count[m] + 2'(new_write[m]) - 2'(write_enable[m]);
      end
    end
  end

  // Queue entries, loaded only through their clock gates
  for (genvar m = 0; m < 4; m++) begin : g_queue
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic         entry_clk;
      logic [5:0]   entry_address;
      logic [255:0] entry_data;

      fdp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[m][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_address <= new_address[m];
        entry_data    <= new_data[m];
      end

      assign queue_address[m][e] = entry_address;
      assign queue_data[m][e]    = entry_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  fdp_ram_64x256 u_buffer0 (
    .clk        (clk),
    .enable     (write_enable[0] || read_enable[0]),
    .write      (write_enable[0]),
    .address    (write_enable[0] ? oldest_address[0] : read_next[6:1]),
    .write_data (oldest_data[0]),
    .read_data  (read_data[0])
  );

  fdp_ram_64x256 u_buffer1 (
    .clk        (clk),
    .enable     (write_enable[1] || read_enable[1]),
    .write      (write_enable[1]),
    .address    (write_enable[1] ? oldest_address[1] : read_next[6:1]),
    .write_data (oldest_data[1]),
    .read_data  (read_data[1])
  );

  fdp_ram_64x256 u_buffer2 (
    .clk        (clk),
    .enable     (write_enable[2] || read_enable[2]),
    .write      (write_enable[2]),
    .address    (write_enable[2] ? oldest_address[2] : read_next[6:1]),
    .write_data (oldest_data[2]),
    .read_data  (read_data[2])
  );

  fdp_ram_64x256 u_buffer3 (
    .clk        (clk),
    .enable     (write_enable[3] || read_enable[3]),
    .write      (write_enable[3]),
    .address    (write_enable[3] ? oldest_address[3] : read_next[6:1]),
    .write_data (oldest_data[3]),
    .read_data  (read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------
  // Slots after the last completion of a flit hold stale data in the macros,
  // so every slot whose kind is empty is cleared on the way out. The output
  // registers keep one flag a slot and clear the slot behind them, which
  // keeps the kind decode and its fan-out off the path from the macros.

  logic [31:0]  beat_kinds;
  logic [3:0]   beat_keep;
  logic         beat_sof;
  logic         header_clk;
  logic         skid_clk;

  assign beat_sof   = candidate_index == 2'd0;
  assign beat_kinds = beat_sof ? candidate_data[31:0] : out_header;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] slot;
      slot         = {candidate_index, 2'(j)};
      beat_keep[j] = (slot == 4'd0) || (beat_kinds[2*slot +: 2] != KIND_EMPTY);
    end
  end

  fdp_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (load && beat_sof),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  fdp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge header_clk) begin
    out_header <= candidate_data[31:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= (skid_from_held || pending_index[0]) ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
  end

  // ---------------------------------------------------------------------------
  // Link output stage
  // ---------------------------------------------------------------------------
  // The output register is a head register, which drives tx_, and a spare.
  // A beat is taken whenever the spare is empty, and one that the head cannot
  // take while the link stalls waits in the spare. tx_ready therefore steers
  // only these two registers, and the read order never depends on it in the
  // same cycle.

  logic         send;
  logic         head_valid;
  logic         head_sof;
  logic [3:0]   head_keep;
  logic [511:0] head_data;
  logic         head_load;
  logic         spare_sof;
  logic [3:0]   spare_keep;
  logic [511:0] spare_data;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign send       = head_valid && tx_ready && core_ready;
  assign head_load  = (!head_valid || send) && (spare_valid || load);
  assign spare_load = load && head_valid && !send;

  fdp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  fdp_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_sof  <= spare_valid ? spare_sof : beat_sof;
    head_keep <= spare_valid ? spare_keep : beat_keep;
    head_data <= spare_valid ? spare_data : candidate_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_sof  <= beat_sof;
    spare_keep <= beat_keep;
    spare_data <= candidate_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= (head_valid && !send) || spare_valid || load;
      spare_valid <= spare_load || (spare_valid && head_valid && !send);
    end
  end

  // The head's payload registers have no reset, so tx_sof is qualified by
  // the head's valid to be known from the reset on.
  assign tx_valid = head_valid && core_ready;
  assign tx_sof   = head_sof && head_valid;

  for (genvar j = 0; j < 4; j++) begin : g_tx_slot
    assign tx_data[128*j +: 128] = head_data[128*j +: 128] & {128{head_keep[j]}};
  end

endmodule
