# ============================================================================
# clock_slew_sram_buffer.tcl: one SRAM clock buffer at the smallest drive
# ============================================================================

# The buffer is found from the SRAM clock pin, so the case follows any
# renaming of the tree.
set sram_clock [get_pins u_split.u_buffer_2.u_macro/clk]
set driver [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
set buffer [get_cells -of_objects $driver]
replace_cell $buffer BUFx2_ASAP7_75t_L
puts "clock_slew: case drives [get_full_name $sram_clock] from [get_full_name $buffer] as a BUFx2"
