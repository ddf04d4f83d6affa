// ----------------------------------------------------------------------------
// fdp_rsp_route.sv : memory response check and routing to slices
// ----------------------------------------------------------------------------
// One register stage takes the response from the port and drives the bus of
// both sides; only the valid bit of the owning slice is set.
module fdp_rsp_route
  import fdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   port_close,
  input  logic                   scan_en,
  input  logic [1:0]             epoch,
  input  logic                   draining,

  // Memory response port
  input  logic                   mrsp_valid,
  output logic                   mrsp_ready,
  input  logic                   mrsp_err,
  input  logic [9:0]             mrsp_tag,
  input  logic [511:0]           mrsp_data,

  // Response dropped for its epoch or in the drain interval
  output logic                   stale_increment,

  // Response bus: valid per slice, the rest shared by all slices
  output logic [FDP_SLICES-1:0]  rsp_valid,
  output logic                   rsp_err,
  output logic [5:0]             rsp_slot,
  output logic [511:0]           rsp_data
);

  logic accept;
  logic stale;
  logic deliver;

  assign mrsp_ready = !port_close;
  assign accept     = mrsp_valid && mrsp_ready;
  assign stale      = accept && (draining || (mrsp_tag[9:8] != epoch));
  assign deliver    = accept && !stale;

  // Epoch and drain check
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stale_increment <= 1'b0;
      rsp_valid       <= '0;
    end else begin
      stale_increment <= stale;
      for (int s = 0; s < FDP_SLICES; s++) begin
        rsp_valid[s] <= deliver && (mrsp_tag[7:6] == 2'(s));
      end
    end
  end

  // Response register
  logic bus_clk;

  fdp_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    rsp_err  <= mrsp_err;
    rsp_slot <= mrsp_tag[5:0];
    rsp_data <= mrsp_data;
  end

endmodule
