// ============================================================================
// scan_shift_tb.sv: shift pseudo-random patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  MAX_SHIFT = 8192;
  localparam real PERIOD    = 10.0;

  // Clocks at 100 MHz
  // ring_clk lags det_clk by a quarter period, so a chain that mixes the two
  // clocks moves a bit twice in one period and shows the wrong length.
  logic det_clk  = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #(PERIOD / 2) det_clk = ~det_clk;
  end

  initial begin
    #(PERIOD / 4);
    forever begin
      #(PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  // Design in shift mode
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic              smp_ready;
  logic [1:0]        llr_valid;
  logic [63:0]       llr_data;
  logic              ring_out_valid;
  logic [31:0]       ring_out_data;

  tdmr_det dut (
    .det_clk        (det_clk),
    .det_rst_n      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_first      (1'b0),
    .smp_last       (1'b0),
    .smp_data       (32'd0),
    .smp_ready      (smp_ready),
    .llr_ready      (2'b00),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Chain lengths and inversions from the trace
  int unsigned length   [CHAINS];
  bit          inverted [CHAINS];
  int unsigned shifts;

  // Patterns and observations, one row per chain
  bit pattern  [CHAINS][MAX_SHIFT];
  bit observed [CHAINS][MAX_SHIFT];

  // Pseudo-random bits, one xorshift generator per chain
  function automatic bit [31:0] xorshift(input bit [31:0] state);
    bit [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // After t rising edges, scan_out shows the bit that entered length
  // edges earlier, inverted where the chain inverts.
  function automatic int errors_at(int chain, int lag, bit first_only);
    int count;
    count = 0;
    for (int t = lag; t < int'(shifts); t++) begin
      if (observed[chain][t] != (pattern[chain][t-lag] ^ inverted[chain])) begin
        count++;
        if (first_only) begin
          break;
        end
      end
    end
    return count;
  endfunction

  // Shortest lag at which the pattern appears, over at least 64 bits
  function automatic int measured_lag(int chain);
    for (int lag = 0; lag <= int'(shifts) - 64; lag++) begin
      if (errors_at(chain, lag, 1'b1) == 0) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    bit [31:0] state;
    int        failures;
    int        errors;
    int        lag;

    // Arguments
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("scan_shift: no +length%0d", i);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), inverted[i])) begin
        $display("scan_shift: no +inverted%0d", i);
        $finish;
      end
    end
    if (!$value$plusargs("shifts=%d", shifts) || shifts > MAX_SHIFT - 1) begin
      $display("scan_shift: +shifts missing or over %0d", MAX_SHIFT - 1);
      $finish;
    end

    // Patterns
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E3779B9 * (i + 1);
      for (int t = 0; t < MAX_SHIFT; t++) begin
        state         = xorshift(state);
        pattern[i][t] = state[31];
      end
    end

    // Shift
    // Each domain is driven and sampled between its rising edges: det_clk
    // rises at 5 ns and ring_clk at 7.5 ns into each period.
    fork
      begin
        #(PERIOD * 0.7);
        for (int t = 0; t <= int'(shifts); t++) begin
          for (int i = 0; i < CHAINS - 1; i++) begin
            observed[i][t] = scan_out[i];
            scan_in[i]     = pattern[i][t];
          end
          #(PERIOD);
        end
      end
      begin
        #(PERIOD * 0.35);
        for (int t = 0; t <= int'(shifts); t++) begin
          observed[CHAINS-1][t] = scan_out[CHAINS-1];
          scan_in[CHAINS-1]     = pattern[CHAINS-1][t];
          #(PERIOD);
        end
      end
    join

    // Compare
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      errors = errors_at(i, int'(length[i]), 1'b0);
      lag    = measured_lag(i);
      if (errors == 0 && lag == int'(length[i])) begin
        $display("scan_shift: chain %0d shifts %0d bits through %0d flops", i, shifts, lag);
      end else if (lag < 0) begin
        failures++;
        $display("scan_shift: chain %0d: pattern never seen at scan_out[%0d] (%0d errors at the traced length %0d)",
                 i, i, errors, length[i]);
      end else begin
        failures++;
        $display("scan_shift: chain %0d: pattern seen after %0d shifts, traced length %0d", i, lag, length[i]);
      end
    end
    $display("scan_shift: simulation done, %0d chains failed", failures);
    $finish;
  end

endmodule
