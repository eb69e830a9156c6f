foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# MODEL CONSTRAINTS
# The model describes the block alone. A driving cell on a clock port would be counted into every arc of
# that clock, so the hand-off SDC is read without its set_driving_cell lines.
set file [open $::env(VIEW_SDC)]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "$::env(VIEW_SDC) has a set_driving_cell that is not a line of its own"
}
set file [open $::env(VIEW_MODEL_SDC) w]
puts -nonewline $file [join $kept "\n"]
close $file
read_sdc $::env(VIEW_MODEL_SDC)

# TIMING MODEL
set corner $::env(VIEW_CORNER)
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name shiso_ec_$corner -cell_name shiso_ec $::env(VIEW_LIBERTY_OUT)
