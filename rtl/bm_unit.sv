// ============================================================================
// bm_unit.sv: branch metrics and coefficient copy for one lane
// ============================================================================

module bm_unit
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  step_t                step_in,
  input  logic [31:0]          samples_in,

  input  logic                 coef_we,
  input  logic [1:0]           coef_row,
  input  logic [255:0]         coef_data,
  input  logic                 target_we,
  input  logic [63:0]          target_data,

  output step_t                step_out,
  output logic [16*BM_W-1:0]   bm_out
);

  // D_bm = 4: tap offsets, predictor products, error magnitudes, metrics

  localparam int READERS     = 2;
  localparam int PATTERNS    = 16;
  localparam int ROWS        = 4;
  localparam int ROW_ENTRIES = 8;
  localparam int DIGITS      = 4;
  localparam int TERM_W      = 17;

  // Radix-4 digits of the tap c, a magnitude select and a sign per digit
  typedef struct packed {
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [7:0]        bias;
    logic [1:0]        shift;
  } entry_t;

  // ==========================================================================
  // Coefficient copy
  // ==========================================================================

  entry_t entry_load [ROW_ENTRIES];
  entry_t entry      [READERS*PATTERNS];

  // Tap recoding
  for (genvar k = 0; k < ROW_ENTRIES; k++) begin : g_recode
    logic [7:0]        tap;
    logic [8:0]        tap_low;
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;

    assign tap     = coef_data[32*k +: 8];
    assign tap_low = {tap, 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0] bits;

      assign bits        = tap_low[2*j +: 3];
      assign negative[j] = bits[2] & ~(bits[1] & bits[0]);
      assign one[j]      = bits[1] ^ bits[0];
      assign two[j]      = (bits == 3'b100) | (bits == 3'b011);
    end

    // Fields in entry_t order: negative, one, two, bias, shift
    assign entry_load[k] = {negative, one, two, coef_data[32*k+8 +: 8], coef_data[32*k+16 +: 2]};
  end

  // Row banks
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic   row_clk;
    entry_t bank [ROW_ENTRIES];

    clk_gate u_row_gate (
      .clk         (clk),
      .enable      (coef_we && coef_row == i),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int k = 0; k < ROW_ENTRIES; k++) begin
        bank[k] <= entry_load[k];
      end
    end

    for (genvar k = 0; k < ROW_ENTRIES; k++) begin : g_entry
      localparam int INDEX = ROW_ENTRIES * i + k;

      assign entry[INDEX] = bank[k];
    end
  end

  // ==========================================================================
  // Target copy
  // ==========================================================================

  // Sums and differences of the a and b taps, for the current bit (h0) and
  // the previous bit (h1)
  logic signed [8:0] h0_sum  [READERS];
  logic signed [8:0] h0_diff [READERS];
  logic signed [8:0] h1_sum  [READERS];
  logic signed [8:0] h1_diff [READERS];
  logic              target_clk;

  clk_gate u_target_gate (
    .clk         (clk),
    .enable      (target_we),
    .test_enable (test_enable),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    for (int r = 0; r < READERS; r++) begin
      h0_sum[r]  <= 9'($signed(target_data[32*r    +: 8])) + 9'($signed(target_data[32*r+16 +: 8]));
      h0_diff[r] <= 9'($signed(target_data[32*r    +: 8])) - 9'($signed(target_data[32*r+16 +: 8]));
      h1_sum[r]  <= 9'($signed(target_data[32*r+8  +: 8])) + 9'($signed(target_data[32*r+24 +: 8]));
      h1_diff[r] <= 9'($signed(target_data[32*r+8  +: 8])) - 9'($signed(target_data[32*r+24 +: 8]));
    end
  end

  // ==========================================================================
  // Stage 1: previous-sample residuals and sample offsets
  // ==========================================================================

  // For previous pair q = 2a[k-1] + b[k-1]:
  //   residual = y[k-1] - n(q)
  //   offset   = h1 term of m(q) - y[k], held negated for q = 0 and 1
  logic signed [9:0] residual [READERS][4];
  logic signed [9:0] offset   [READERS][4];
  step_t             step_1;

  for (genvar r = 0; r < READERS; r++) begin : g_offset
    logic signed [9:0] sample_now;
    logic signed [9:0] sample_last;

    assign sample_now  = 10'($signed(samples_in[8*r +: 8]));
    assign sample_last = 10'($signed(samples_in[16+8*r +: 8]));

    always_ff @(posedge clk) begin
      residual[r][0] <= sample_last + 10'(h0_sum[r]);
      residual[r][1] <= sample_last + 10'(h0_diff[r]);
      residual[r][2] <= sample_last - 10'(h0_diff[r]);
      residual[r][3] <= sample_last - 10'(h0_sum[r]);
      offset[r][0]   <= 10'(h1_sum[r]) + sample_now;
      offset[r][1]   <= 10'(h1_diff[r]) + sample_now;
      offset[r][2]   <= 10'(h1_diff[r]) - sample_now;
      offset[r][3]   <= 10'(h1_sum[r]) - sample_now;
    end
  end

  // ==========================================================================
  // Stage 2: predictor products
  // ==========================================================================

  // floor(c (y[k-1] - n) / 16) from four Booth rows. Each row enters with its
  // sign bit inverted, and the constant takes back the four offsets.
  localparam logic [TERM_W-1:0] ROW_OFFSETS = TERM_W'(-87040);

  logic [12:0]       product    [READERS][PATTERNS];
  logic signed [9:0] offset_2   [READERS][4];
  step_t             step_2;

  for (genvar r = 0; r < READERS; r++) begin : g_product
    for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
      localparam int LAST = p / 4;

      entry_t             coef;
      logic signed [10:0] single;
      logic signed [10:0] double;
      logic [10:0]        partial [DIGITS];
      logic [TERM_W-1:0]  total;

      assign coef   = entry[PATTERNS*r+p];
      assign single = {residual[r][LAST][9], residual[r][LAST]};
      assign double = {residual[r][LAST], 1'b0};

      for (genvar j = 0; j < DIGITS; j++) begin : g_partial
        logic [10:0] chosen;

        assign chosen     = ({11{coef.one[j]}} & single) | ({11{coef.two[j]}} & double);
        assign partial[j] = chosen ^ {11{coef.negative[j]}};
      end

      assign total = TERM_W'({~partial[0][10], partial[0][9:0]})
                   + TERM_W'({~partial[1][10], partial[1][9:0], 2'b00})
                   + TERM_W'({~partial[2][10], partial[2][9:0], 4'b0000})
                   + TERM_W'({~partial[3][10], partial[3][9:0], 6'b000000})
                   + TERM_W'({coef.negative[3], 1'b0, coef.negative[2], 1'b0, coef.negative[1], 1'b0, coef.negative[0]})
                   + ROW_OFFSETS;

      always_ff @(posedge clk) begin
        product[r][p] <= total[TERM_W-1:4];
      end
    end

    always_ff @(posedge clk) begin
      for (int q = 0; q < 4; q++) begin
        offset_2[r][q] <= offset[r][q];
      end
    end
  end

  // ==========================================================================
  // Stage 3: predicted error, magnitude in ones' complement
  // ==========================================================================

  // -e = floor(c (y[k-1] - n) / 16) + m - y[k]. A negated term enters
  // inverted, with its +1 in the constant.
  logic              error_sign [READERS][PATTERNS];
  logic [9:0]        error_mag  [READERS][PATTERNS];
  logic              error_big  [READERS][PATTERNS];
  step_t             step_3;

  for (genvar r = 0; r < READERS; r++) begin : g_error
    for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
      localparam int LAST = p / 4;
      localparam int NOW  = p % 4;
      localparam int FIX  = ((LAST < 2) ? 1 : 0) + ((NOW < 2) ? 1 : 0);

      logic signed [9:0]  offset_term;
      logic signed [8:0]  mean_tap;
      logic signed [8:0]  mean_term;
      logic signed [12:0] floor_error;
      logic [12:0]        ones_error;

      assign offset_term = (LAST >= 2) ? offset_2[r][LAST] : ~offset_2[r][LAST];
      assign mean_tap    = (NOW == 0 || NOW == 3) ? h0_sum[r] : h0_diff[r];
      assign mean_term   = (NOW >= 2) ? mean_tap : ~mean_tap;

      assign floor_error = $signed(product[r][p]) + 13'(offset_term) + 13'(mean_term) + 13'(FIX);
      assign ones_error  = floor_error ^ {13{floor_error[12]}};

      always_ff @(posedge clk) begin
        error_sign[r][p] <= floor_error[12];
        error_mag[r][p]  <= ones_error[9:0];
        error_big[r][p]  <= |ones_error[12:10];
      end
    end
  end

  // ==========================================================================
  // Stage 4: reader metrics and joint metrics
  // ==========================================================================

  // |e| = mag + sign. The +1 of a negative error enters as the carry into
  // the bias add, reduced by the bits that the shift drops.
  for (genvar p = 0; p < PATTERNS; p++) begin : g_metric
    logic [7:0] lambda [READERS];

    for (genvar r = 0; r < READERS; r++) begin : g_reader
      entry_t     coef;
      logic [9:0] mag;
      logic       sign;
      logic [7:0] scaled;
      logic       carry;
      logic       over;
      logic [8:0] biased;

      assign coef = entry[PATTERNS*r+p];
      assign mag  = error_mag[r][p];
      assign sign = error_sign[r][p];

      always_comb begin
        case (coef.shift)
          2'd0: begin
            scaled = mag[9:2];
            carry  = sign & mag[1] & mag[0];
            over   = error_big[r][p];
          end
          2'd1: begin
            scaled = mag[8:1];
            carry  = sign & mag[0];
            over   = error_big[r][p] | mag[9];
          end
          2'd2: begin
            scaled = mag[7:0];
            carry  = sign;
            over   = error_big[r][p] | (|mag[9:8]);
          end
          default: begin
            scaled = {mag[6:0], sign};
            carry  = sign;
            over   = error_big[r][p] | (|mag[9:7]);
          end
        endcase
      end

      assign biased     = 9'(scaled) + 9'(coef.bias) + 9'(carry);
      assign lambda[r]  = (over || biased[8]) ? 8'hFF : biased[7:0];
    end

    always_ff @(posedge clk) begin
      bm_out[p*BM_W +: BM_W] <= BM_W'(lambda[0]) + BM_W'(lambda[1]);
    end
  end

  // ==========================================================================
  // Step descriptor
  // ==========================================================================

  step_t step_4;

  always_ff @(posedge clk) begin
    step_1 <= step_in;
    step_2 <= step_1;
    step_3 <= step_2;
    step_4 <= step_3;
    if (rst) begin
      step_1.valid <= 1'b0;
      step_2.valid <= 1'b0;
      step_3.valid <= 1'b0;
      step_4.valid <= 1'b0;
    end
  end

  assign step_out = step_4;

endmodule
