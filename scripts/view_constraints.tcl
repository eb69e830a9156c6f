foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# REFERENCE ARRIVALS
# The project's SDC is read as sign-off reads it, with the tree built, so that at_mean_arrival picks the
# reference register that sign-off picks at this corner.
set clock_tree_built 1
source $::env(VIEW_SDC)

set arrivals {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),} $key -> clock
  set pin $::clock_arrival::chosen($key)
  dict set arrivals $clock [list [get_full_name $pin] \
    [format %.3f [get_property $pin arrival_min_rise]] [format %.3f [get_property $pin arrival_max_rise]]]
  puts "view_constraints: $clock [dict get $arrivals $clock]"
}

# STANDALONE COPY
# Each port budget that counts from a reference register becomes a budget from the clock's edge plus the
# register's arrival. The timer takes the late arrival for -max and the early one for -min, on inputs and
# outputs alike, and so does the copy.
set file [open $::env(VIEW_SDC)]
set lines [split [read $file] "\n"]
close $file

set corner $::env(VIEW_CORNER)
set copy [list "# $::env(VIEW_SDC) for the $corner corner, with the clock arrivals measured on" \
  "# $::env(VIEW_ODB) by make views" ""]
set outside {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $arrivals $clock]} { error "line $number: no reference register was chosen for $clock" }
    lassign [dict get $arrivals $clock] pin early late
    dict set outside $variable $clock
    lappend copy "# Arrival of $clock at $pin, the register nearest the clock's mean arrival, in ns"
    lappend copy "set ${clock}_early $early" "set ${clock}_late $late"
  } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.+)$} \
               $line -> indent command variable side delay targets] && [dict exists $outside $variable]} {
    set clock [dict get $outside $variable]
    set edge [expr {$side eq "-max" ? "late" : "early"}]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    lappend copy "$indent$command -clock $clock $side \[expr {$delay $sign \$${clock}_$edge}\] $targets"
  } elseif {[regexp {^\s*source\s|^\s*[^#].*(at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/)} $line]} {
    error "line $number of $::env(VIEW_SDC) cannot be made standalone: $line"
  } else {
    foreach variable [dict keys $outside] {
      if {[string first "\$$variable" $line] >= 0} {
        error "line $number of $::env(VIEW_SDC) uses \$$variable in a form that is not rewritten: $line"
      }
    }
    lappend copy $line
  }
}
if {[dict size $outside] != [dict size $arrivals]} {
  error "$::env(VIEW_SDC) chose [dict size $arrivals] reference registers, [dict size $outside] were rewritten"
}

lappend copy "# PROPAGATED CLOCKS" \
  "# The tree is built, and the budgets above count from the propagated arrival at the registers." \
  "set_propagated_clock \[all_clocks\]" ""
set file [open $::env(VIEW_SDC_OUT) w]
puts -nonewline $file [join $copy "\n"]
close $file
puts "view_constraints: $::env(VIEW_SDC_OUT) written"

# PORT SLACKS
# The source SDC as sign-off times it, for the read-back of the copy to compare with.
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
source scripts/port_slacks.tcl
write_port_slacks $::env(VIEW_SLACKS)
