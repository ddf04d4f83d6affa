// ----------------------------------------------------------------------------
// fdp_reset_sync.sv : three-flop reset synchroniser with test bypass
// ----------------------------------------------------------------------------
// Assertion is synchronous too, so that the outputs gated by this reset change
// only just after a clock edge and never inside a neighbour's setup window.
module fdp_reset_sync #(
  parameter bit GATE_COPY = 1'b0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic reset_gate_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage3;

  // Gate copy
  // A second last stage, equal to the first, can close a block's transfer
  // ports without passing through the reset's fan-out tree.
  if (GATE_COPY) begin : g_gate_copy
    logic stage3_gate;

    (* keep *)
    always_ff @(posedge clk) begin
      stage3_gate <= stage2;
    end

    assign reset_gate_n = test_mode ? reset_in_n : stage3_gate;
  end else begin : g_no_gate_copy
    assign reset_gate_n = reset_out_n;
  end

endmodule
