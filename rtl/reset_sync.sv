// ============================================================================
// reset_sync.sv: reset pin synchronizer and registered reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;
  logic rst_q;

  // The pin is asynchronous, so it passes two stages before it is used
  always_ff @(posedge clk) begin
    stage1_q <= rst_pin_n;
    stage2_q <= stage1_q;
    rst_q    <= ~stage2_q;
  end

  assign rst = rst_q;

endmodule
