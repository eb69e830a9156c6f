# A flop in the middle of chain 3 loses scan_en: its SCE is tied low, so in shift it takes D instead of SCD.
set block [ord::get_db_block]
lassign [trace_chain 3 100000] status order
if {$status ne "ok"} { error "fault: chain 3 $order" }
set victim ""
foreach inst [lrange $order [expr {[llength $order] / 2}] end] {
  if {[[$inst findITerm D] getNet] ne [[$inst findITerm SCD] getNet]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} { error "fault: no flop in chain 3 takes D from another net than SCD" }

set low ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set low [[$inst findITerm L_LO] getNet]
    break
  }
}
if {$low eq "" || $low eq "NULL"} { error "fault: no tie-low net" }

set enable [$victim findITerm SCE]
$enable disconnect
$enable connect $low
puts "fault: SCE of [$victim getName] tied low"
