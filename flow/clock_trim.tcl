# CLOCK TRIM, IN A SESSION OF ITS OWN
# The trim (flow/clock_trim_body.tcl) takes tree delay buffers out and puts delay cells in, then routes again.
# Run inside the route stage's own session, right after its detailed route, the router crashed twice in
# pin access (signal 11 in FlexGCWorker::initDesign) once the trim was free to take out delay buffers on
# shared nets, while the same trim routed clean in a session that had not routed before. So this hook
# writes the routed layout out, runs the trim in a session of its own (flow/clock_trim_run.tcl), which
# writes the stage's database and checks that every net is routed, and then ends the stage's session.
# The trim runs twice, each pass in a session of its own: a removed buffer's loads hang on the wire above
# it, which has no parasitics for them until it is routed, so the first pass reads early (on one layout the
# routed mean came out 0.067 ns and the latest register 0.106 ns above its figure). The second pass
# measures the routed first pass and corrects it with far fewer changes.
set dir [file dirname [info script]]
set work $::env(RESULTS_DIR)/clock_trim
file mkdir $work
write_db $work/routed.odb
set ::env(TRIM_DRT_ARGS) $::all_args
file delete -force $::env(RESULTS_DIR)/5_2_route.odb
foreach {pass in out} [list 1 $work/routed.odb $work/trim_1.odb 2 $work/trim_1.odb $::env(RESULTS_DIR)/5_2_route.odb] {
  set ::env(TRIM_PASS) $pass
  set ::env(TRIM_IN) $in
  set ::env(TRIM_OUT) $out
  file delete -force $out
  exec openroad -no_init -threads $::env(NUM_CORES) -exit $dir/clock_trim_run.tcl >@ stdout 2>@ stderr
  if {![file exists $out]} { error "clock_trim: the trim's pass $pass wrote no $out" }
  file delete $in
  puts "clock_trim: $out written by the trim's pass $pass"
}
exit
