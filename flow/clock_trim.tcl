# CLOCK TRIM, IN A SESSION OF ITS OWN
# The trim (flow/clock_trim_body.tcl) takes tree delay buffers out and puts delay cells in, then routes again.
# Run inside the route stage's own session, right after its detailed route, the router crashed twice in
# pin access (signal 11 in FlexGCWorker::initDesign) once the trim was free to take out delay buffers on
# shared nets, while the same trim routed clean in a session that had not routed before. So this hook
# writes the routed layout out, runs the trim in a session of its own (flow/clock_trim_run.tcl), which
# writes the stage's database and checks that every net is routed, and then ends the stage's session.
set dir [file dirname [info script]]
set work $::env(RESULTS_DIR)/clock_trim
file mkdir $work
write_db $work/routed.odb
set ::env(TRIM_IN) $work/routed.odb
set ::env(TRIM_OUT) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(TRIM_DRT_ARGS) $::all_args
file delete -force $::env(TRIM_OUT)
exec openroad -no_init -threads $::env(NUM_CORES) -exit $dir/clock_trim_run.tcl >@ stdout 2>@ stderr
if {![file exists $::env(TRIM_OUT)]} { error "clock_trim: the trim's session wrote no $::env(TRIM_OUT)" }
file delete $work/routed.odb
puts "clock_trim: $::env(TRIM_OUT) written by the trim's session"
exit
