// ----------------------------------------------------------------------------
// fdp_source_counters.sv : per-source release and pool-held counters
// ----------------------------------------------------------------------------
// Each source's counters count by themselves, so a release or a pool charge
// only opens that source's clock gates. The release index therefore reaches
// no more than a decoder, and the only 256-way select is the read for the
// check.
module fdp_source_counters
  import fdp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Release of a charged completion
  input  logic       release_valid,
  input  logic [7:0] release_index,
  input  logic       release_pool,

  // Pool charge
  input  logic       charge_valid,
  input  logic [7:0] charge_index,

  // One source as it stands after the coming edge
  input  logic [7:0] read_index,
  output logic [5:0] read_released,
  output logic [4:0] read_pool_held
);

  logic [5:0] released  [FDP_SOURCES];
  logic [4:0] pool_held [FDP_SOURCES];

  // --------------------------------------------------------------------------
  // Index decode, in two halves of four bits
  // --------------------------------------------------------------------------
  logic [15:0]            release_high;
  logic [15:0]            release_low;
  logic [15:0]            charge_high;
  logic [15:0]            charge_low;
  logic [FDP_SOURCES-1:0] release_hit;
  logic [FDP_SOURCES-1:0] charge_hit;

  assign release_high = {16{release_valid}} & (16'd1 << release_index[7:4]);
  assign release_low  = 16'd1 << release_index[3:0];
  assign charge_high  = {16{charge_valid}} & (16'd1 << charge_index[7:4]);
  assign charge_low   = 16'd1 << charge_index[3:0];

  for (genvar i = 0; i < FDP_SOURCES; i++) begin : g_decode
    assign release_hit[i] = release_high[i / 16] && release_low[i % 16];
    assign charge_hit[i]  = charge_high[i / 16] && charge_low[i % 16];
  end

  // --------------------------------------------------------------------------
  // Counter registers
  // --------------------------------------------------------------------------
  // A pool charge and a pool release of one source in one cycle cancel, so
  // neither opens the gate. Reset opens every gate and loads 0.
  for (genvar i = 0; i < FDP_SOURCES; i++) begin : g_source
    logic       return_hit;
    logic       released_load;
    logic       pool_load;
    logic       released_clk;
    logic       pool_clk;
    logic [5:0] released_q;
    logic [4:0] pool_held_q;

    assign return_hit    = release_hit[i] && release_pool;
    assign released_load = !rst_n || release_hit[i];
    assign pool_load     = !rst_n || (charge_hit[i] != return_hit);

    fdp_clock_gate u_released_gate (
      .clk         (clk),
      .enable      (released_load),
      .test_enable (scan_en),
      .gated_clk   (released_clk)
    );

    fdp_clock_gate u_pool_gate (
      .clk         (clk),
      .enable      (pool_load),
      .test_enable (scan_en),
      .gated_clk   (pool_clk)
    );

    always_ff @(posedge released_clk) begin
      if (!rst_n) begin
        released_q <= '0;
      end else begin
        released_q <= released_q + 6'd1;
      end
    end

    always_ff @(posedge pool_clk) begin
      if (!rst_n) begin
        pool_held_q <= '0;
      end else if (charge_hit[i]) begin
        pool_held_q <= pool_held_q + 5'd1;
      end else begin
        pool_held_q <= pool_held_q - 5'd1;
      end
    end

    assign released[i]  = released_q;
    assign pool_held[i] = pool_held_q;
  end

  // --------------------------------------------------------------------------
  // Read for the check, with this cycle's events applied
  // --------------------------------------------------------------------------
  logic [15:0]            read_high;
  logic [15:0]            read_low;
  logic [FDP_SOURCES-1:0] read_select;
  logic [5:0]             read_released_now;
  logic [4:0]             read_pool_held_now;
  logic                   read_release;
  logic                   read_return;
  logic                   read_charge;

  assign read_high = 16'd1 << read_index[7:4];
  assign read_low  = 16'd1 << read_index[3:0];

  for (genvar i = 0; i < FDP_SOURCES; i++) begin : g_select
    assign read_select[i] = read_high[i / 16] && read_low[i % 16];
  end

  always_comb begin
    read_released_now  = '0;
    read_pool_held_now = '0;
    for (int i = 0; i < FDP_SOURCES; i++) begin
      read_released_now  = read_released_now | (released[i] & {6{read_select[i]}});
      read_pool_held_now = read_pool_held_now | (pool_held[i] & {5{read_select[i]}});
    end
  end

  assign read_release = release_valid && (release_index == read_index);
  assign read_return  = read_release && release_pool;
  assign read_charge  = charge_valid && (charge_index == read_index);

  assign read_released = read_released_now + 6'(read_release);

  always_comb begin
    read_pool_held = read_pool_held_now;
    if (read_charge && !read_return) begin
      read_pool_held = read_pool_held_now + 5'd1;
    end else if (read_return && !read_charge) begin
      read_pool_held = read_pool_held_now - 5'd1;
    end
  end

endmodule
