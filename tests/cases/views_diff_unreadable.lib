/* ============================================================================
   views_diff_unreadable.lib: timing model with a broken pin statement
   ============================================================================ */

library (tdmr_det_func_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";

  cell ("tdmr_det") {
    area : 22764.553
    pin("ring_out_data[2]") {
      direction : output;
      capacitance 0.8198;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("283.49011");
        }
      }
    }
  }
}
