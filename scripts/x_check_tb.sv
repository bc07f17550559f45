// ============================================================================
// x_check_tb.sv: unknown control outputs after both resets
// ============================================================================

`timescale 1ns / 1ps

module x_check_tb;

  localparam real DET_PERIOD  = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_DET   = 8;
  localparam int  RESET_RING  = 8;
  localparam int  IDLE_DET    = 400;

  // Clocks, both running from time zero
  logic det_clk  = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #(DET_PERIOD / 2) det_clk = ~det_clk;
  end

  always begin
    #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Idle inputs
  logic        det_rst_n  = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_ready;
  logic [1:0]  llr_valid;
  logic [63:0] llr_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [7:0]  scan_out;

  tdmr_det dut (
    .det_clk        (det_clk),
    .det_rst_n      (det_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_first      (1'b0),
    .smp_last       (1'b0),
    .smp_data       (32'd0),
    .llr_valid      (llr_valid),
    .llr_ready      (2'b11),
    .llr_data       (llr_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Resets at their minimum lengths
  // Both pins fall together at time zero, from an unknown state, and each
  // rises after its minimum low time on its own clock. Checking starts once
  // the reset has acted, three edges after the pin fell, and one more for
  // the registered outputs.
  localparam int ACT_EDGES = 4;

  logic det_checked   = 1'b0;
  logic ring_checked  = 1'b0;
  logic det_released  = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    repeat (ACT_EDGES) @(posedge det_clk);
    det_checked = 1'b1;
    repeat (RESET_DET - ACT_EDGES) @(posedge det_clk);
    #(DET_PERIOD / 4) det_rst_n = 1'b1;
    det_released = 1'b1;
  end

  initial begin
    repeat (ACT_EDGES) @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (RESET_RING - ACT_EDGES) @(posedge ring_clk);
    #(RING_PERIOD / 4) ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // Checks on the falling edge
  int det_samples;
  int ring_samples;
  int unknown;
  int data_unknown;

  always @(negedge det_clk) begin
    if (det_checked) begin
      det_samples++;
      // Icarus 13 reports $isunknown of any concatenation as true, so each
      // output is tested on its own.
      if ($isunknown(smp_ready) || $isunknown(llr_valid) || $isunknown(scan_out)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("x_check: %0t ps: smp_ready %b llr_valid %b scan_out %b", $realtime, smp_ready, llr_valid, scan_out);
        end
      end
      data_unknown += int'($isunknown(llr_data));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("x_check: %0t ps: ring_out_valid %b", $realtime, ring_out_valid);
        end
      end
      data_unknown += int'($isunknown(ring_out_data));
    end
  end

  initial begin
    wait (det_released && ring_released);
    repeat (IDLE_DET) @(posedge det_clk);
    $display("x_check: %0d det_clk and %0d ring_clk samples from reset on, %0d with an unknown control output",
             det_samples, ring_samples, unknown);
    $display("x_check: %0d samples with unknown llr_data or ring_out_data (not judged)", data_unknown);
    $finish;
  end

endmodule
