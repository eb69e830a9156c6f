# Worst setup and hold slack from each data input and to each output, one port a line.
proc write_port_slacks {path} {
  set file [open $path w]
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach port [lsort [lmap object $ports { get_full_name $object }]] {
      set line "$port"
      foreach side {max min} {
        set worst ""
        foreach found [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1] {
          set slack [get_property $found slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        append line " " [expr {$worst eq "" ? "unconstrained" : [format %.4f $worst]}]
      }
      puts $file $line
    }
  }
  close $file
}
