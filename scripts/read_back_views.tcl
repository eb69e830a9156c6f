# Runs a step and fails the read-back on an error or on any warning that the step prints.
proc without_warnings {step script} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set printed [sta::redirect_string_end]
  if {$failed} {
    puts $printed
    puts "read_back: $step failed: $message"
    exit 1
  }
  set warnings [lsearch -all -inline -regexp [split $printed "\n"] {Warning|Error}]
  if {[llength $warnings] > 0} {
    puts [join $warnings "\n"]
    puts "read_back: [llength $warnings] warnings in $step"
    exit 1
  }
  puts "read_back: $step without a warning"
}

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
without_warnings "linking $::env(VIEW_NETLIST)" {
  read_verilog $::env(VIEW_NETLIST)
  link_design shiso_ec
}

# CONSTRAINTS
# A name that matches nothing, an option left without objects and an ignored command all print a warning.
without_warnings "reading $::env(VIEW_SDC)" {
  read_sdc $::env(VIEW_SDC)
}

# PARASITICS AND PORT SLACKS
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
source scripts/port_slacks.tcl
write_port_slacks $::env(VIEW_SLACKS)

# TIMING MODEL
without_warnings "reading $::env(VIEW_MODEL)" {
  read_liberty $::env(VIEW_MODEL)
}
if {[get_lib_cells -quiet shiso_ec_$::env(VIEW_CORNER)/shiso_ec] eq ""} {
  puts "read_back: $::env(VIEW_MODEL) has no cell shiso_ec in library shiso_ec_$::env(VIEW_CORNER)"
  exit 1
}
