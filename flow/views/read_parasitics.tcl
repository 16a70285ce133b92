# Parasitics of one corner read back by OpenSTA on the netlist

source [file join [file dirname [info script]] load.tcl]

# Every driven net must be annotated
report_parasitic_annotation -report_unannotated > $::env(VIEWS_REPORT)
set stream [open $::env(VIEWS_REPORT)]
set text [read $stream]
close $stream
puts $text
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no annotation summary in $::env(VIEWS_REPORT)"
}
# Pins and ports that drive no load (the tree's dummy loads, unused memory
# outputs, unused AXI inputs) carry no wire, and the report lists them too.
# They are not counted.
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found in the netlist"
  }
  if {$net eq "" || $net eq "NULL"
      || ([get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
          && [get_ports -quiet -filter "direction == output" [get_full_name $net]] eq "")} {
    incr unloaded
  }
}
set unannotated [expr {$unannotated - $unloaded}]
puts "annotation $unannotated unannotated and $partial partially annotated drivers, $unloaded driving no load"
if {$unannotated > 0 || $partial > 0} {
  error "$unannotated unannotated and $partial partially annotated drivers"
}
