// ----------------------------------------------------------------------------
// fdp_rx_unpack.sv : link flit unpacking and request steering
// ----------------------------------------------------------------------------
module fdp_rx_unpack
  import fdp_pkg::*;
#(
  parameter int ROWS          = 3,
  parameter int WRITE_ENTRIES = 2
) (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   port_close,
  input  logic                   scan_en,
  input  logic                   core_ready,
  input  logic [1:0]             src_window,

  // Link ingress
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic                   rx_sof,
  input  logic [511:0]           rx_data,

  // Malformed messages and beats in this cycle
  output logic [2:0]             malformed_increment,

  // Ingress buses, header lanes per slice, write data per side
  output logic [FDP_SLICES-1:0]  ing_valid,
  output logic [FDP_SLICES-1:0]  ing_write,
  output logic [FDP_SLICES-1:0]  ing_unmapped,
  output logic [3:0][11:0]       ing_srcid,
  output logic [3:0][15:0]       ing_tag,
  output logic [3:0][39:0]       ing_addr,
  output logic [1:0][511:0]      ing_data,
  input  logic [FDP_SLICES-1:0]  ing_credit
);

  logic accept;
  logic ready_q;

  assign accept   = rx_valid && rx_ready;
  assign rx_ready = ready_q && !port_close;

  // --------------------------------------------------------------------------
  // Framing and slot kinds, decoded ahead of the input register
  // --------------------------------------------------------------------------
  logic        in_flit;
  logic [1:0]  last_index;
  logic        arriving_framed;
  logic [1:0]  arriving_index;
  logic [23:0] later_kinds;
  logic [3:0]  arriving_header;
  logic [3:0]  arriving_read;
  logic [3:0]  arriving_write;

  assign arriving_framed = rx_sof || in_flit;
  assign arriving_index  = rx_sof ? 2'd0 : last_index + 2'd1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_flit    <= 1'b0;
      last_index <= 2'd0;
    end else if (accept) begin
      in_flit    <= arriving_framed && (arriving_index != 2'd3);
      last_index <= arriving_index;
    end
  end

  // Kinds of slots 4 to 15, kept from the flit header for beats 1 to 3
  always_ff @(posedge clk) begin
    if (accept && rx_sof) begin
      later_kinds <= rx_data[31:8];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_arriving
    logic [1:0] kind;

    always_comb begin
      case (arriving_index)
        2'd0:    kind = (j == 0) ? KIND_EMPTY : rx_data[2*j +: 2];
        2'd1:    kind = later_kinds[2*j +: 2];
        2'd2:    kind = later_kinds[8 + 2*j +: 2];
        default: kind = later_kinds[16 + 2*j +: 2];
      endcase
    end

    assign arriving_header[j] = arriving_framed && (kind == KIND_HEADER);
    assign arriving_read[j]   = rx_data[128*j +: 4] == OP_READ;
    assign arriving_write[j]  = rx_data[128*j +: 4] == OP_WRITE;
  end : g_arriving

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic         beat_clk;
  logic         beat_valid;
  logic         beat_sof;
  logic         beat_framed;
  logic [1:0]   index;
  logic [3:0]   beat_header;
  logic [3:0]   opcode_read;
  logic [3:0]   opcode_write;
  logic [511:0] beat_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  fdp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_sof     <= rx_sof;
    beat_framed  <= arriving_framed;
    index        <= arriving_index;
    beat_header  <= arriving_header;
    opcode_read  <= arriving_read;
    opcode_write <= arriving_write;
    beat_data    <= rx_data;
  end

  logic         framed;
  logic         unframed;
  logic [3:0]   header;
  logic [271:0] slot_request;

  assign framed   = beat_valid && beat_framed;
  assign unframed = beat_valid && !beat_framed;
  assign header   = {4{beat_valid}} & beat_header;

  // Request fields of a slot: {srcid, tag, addr} as in fdp_ing_queue
  for (genvar j = 0; j < 4; j++) begin : g_slot
    assign slot_request[68*j +: 68] = {beat_data[128*j + 4 +: 12],
                                       beat_data[128*j + 16 +: 16],
                                       beat_data[128*j + 32 +: 40]};
  end : g_slot

  // --------------------------------------------------------------------------
  // Message decode
  // --------------------------------------------------------------------------
  logic         pending_valid;
  logic [3:0]   pending_position;
  logic [1:0]   pending_slice;
  logic [65:0]  first_slot;
  logic [383:0] previous_slots;
  logic [65:0]  pending_rest;
  logic         pending_done;
  logic         pending_cut;
  logic [3:0]   lead_cover;
  logic [3:0]   start_candidate;
  logic [3:0]   start_cover;
  logic [3:0]   write_start;
  logic [3:0]   live_header;
  logic [3:0]   read_request;
  logic [3:0]   bad_header;
  logic         any_start;
  logic [1:0]   start_slice;

  assign pending_done = framed && pending_valid && !beat_sof;
  assign pending_cut  = framed && pending_valid && beat_sof;

  // Positions 0 to the pending header's position carry the write's last
  // slots (pending_position is one-hot)
  assign lead_cover = {4{pending_done}} & {pending_position[3], |pending_position[3:2],
                                           |pending_position[3:1], 1'b1};

  // A write header covers the rest of its beat, so only the first write
  // start of a beat counts.
  assign start_candidate = header & ~lead_cover & opcode_write & {4{index != 2'd3}};
  assign start_cover     = {|start_candidate[2:0], |start_candidate[1:0], start_candidate[0], 1'b0};
  assign write_start     = start_candidate & ~start_cover;
  assign live_header     = header & ~lead_cover & ~start_cover;
  assign read_request    = live_header & opcode_read;
  assign bad_header      = live_header & ~read_request & ~write_start;
  assign any_start       = |write_start;

  assign start_slice = ({2{write_start[0]}} & slot_request[56 +: 2])
                       | ({2{write_start[1]}} & slot_request[68 + 56 +: 2])
                       | ({2{write_start[2]}} & slot_request[136 + 56 +: 2])
                       | ({2{write_start[3]}} & slot_request[204 + 56 +: 2]);

  // Pending write, completed by the next beat
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending_valid <= 1'b0;
    end else if (framed) begin
      pending_valid <= any_start;
    end
  end

  logic start_clk;

  fdp_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (any_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    pending_position <= write_start;
    pending_slice    <= start_slice;
    first_slot       <= {slot_request[67:58], slot_request[55:0]};
    previous_slots   <= beat_data[511:128];
  end

  // The pending header is picked in the next beat, from a registered position,
  // except its slice bits, which steer the launch and are kept apart
  assign pending_rest = ({66{pending_position[0]}} & first_slot)
                        | ({66{pending_position[1]}} & {previous_slots[6 +: 10], previous_slots[16 +: 16],
                                                       previous_slots[32 +: 40]})
                        | ({66{pending_position[2]}} & {previous_slots[134 +: 10], previous_slots[144 +: 16],
                                                       previous_slots[160 +: 40]})
                        | ({66{pending_position[3]}} & {previous_slots[262 +: 10], previous_slots[272 +: 16],
                                                       previous_slots[288 +: 40]});

  // Write data: slot s+1 of a header in slot s gives bits [127:0]
  logic [895:0] data_window;
  logic [511:0] write_data;

  assign data_window = {beat_data, previous_slots};

  assign write_data = ({512{pending_position[0]}} & data_window[511:0])
                      | ({512{pending_position[1]}} & data_window[639:128])
                      | ({512{pending_position[2]}} & data_window[767:256])
                      | ({512{pending_position[3]}} & data_window[895:384]);

  // --------------------------------------------------------------------------
  // Requests completed by this beat, by the position of their last slot
  // --------------------------------------------------------------------------
  // A write completing here covers position 0, so it takes the column of a
  // read in position 0.
  logic [3:0]   request_valid;
  logic [275:0] request;
  logic         request_write;

  assign request_valid = {read_request[3:1], read_request[0] || pending_done};
  assign request_write = pending_done;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [67:0] fields;

    if (c == 0) begin : g_first
      assign fields = pending_done ? {pending_rest[65:56], pending_slice, pending_rest[55:0]}
                                   : slot_request[67:0];
    end else begin : g_read
      assign fields = slot_request[68*c +: 68];
    end

    assign request[69*c +: 69] = {fields[67:66] != src_window, fields};
  end : g_column

  // Malformed count: an unframed beat, a cut-off write, bad headers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      malformed_increment <= 3'd0;
    end else begin
      malformed_increment <= 3'(unframed) + 3'(pending_cut)
                             + 3'(bad_header[0]) + 3'(bad_header[1])
                             + 3'(bad_header[2]) + 3'(bad_header[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Request buffer and launch to the slices
  // --------------------------------------------------------------------------
  fdp_ing_queue #(
    .ROWS          (ROWS),
    .WRITE_ENTRIES (WRITE_ENTRIES)
  ) u_queue (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .accept           (accept),
    .ready            (ready_q),
    .request_valid    (request_valid),
    .request          (request),
    .request_write    (request_write),
    .write_data       (write_data),
    .ing_valid        (ing_valid),
    .ing_write        (ing_write),
    .ing_unmapped     (ing_unmapped),
    .ing_srcid        (ing_srcid),
    .ing_tag          (ing_tag),
    .ing_addr         (ing_addr),
    .ing_data         (ing_data),
    .ing_credit       (ing_credit)
  );

endmodule
