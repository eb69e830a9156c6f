# The rising edge of one gated leaf buffer is held back by 1 ns, as a weak pull-up would do, while its falling edge keeps its delay.
set leaf_pin [lindex [all_registers -clock_pins -clock core_clk] 100]
set leaf_output [get_pins -of_objects [get_nets -of_objects $leaf_pin] -filter "direction == output"]
set leaf [get_cells -of_objects $leaf_output]
if {![string match sg13g2_buf_* [get_property $leaf ref_name]]} {
  error "gated_phase: fault: [get_full_name $leaf_output] is no leaf buffer"
}
set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
set arc [get_timing_edges -from $leaf_input -to $leaf_output]
foreach side {min max} {
  set delay [get_property $arc delay_${side}_rise]
  set_assigned_delay -cell -rise -$side -from $leaf_input -to $leaf_output [expr {$delay + 1.0}]
}
puts "gated_phase: fault: rising edge of [get_full_name $leaf] 1 ns slower"
