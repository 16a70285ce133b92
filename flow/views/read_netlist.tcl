# Netlist read back by Yosys against the cells' views

yosys -import

set top $::env(VIEWS_TOP)

foreach library $::env(VIEWS_LIBS) {
  read_liberty -lib $library
}

# The supply netlist connects every cell's supply pins as the LEF names them
if {$::env(VIEWS_SUPPLIES)} {
  set supplies {}
  foreach lef $::env(VIEWS_LEFS) {
    set stream [open $lef]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
        dict lappend supplies $macro $pin
      }
    }
    close $stream
  }
  # Yosys adds ports only to modules that are not black boxes. A timing
  # model of our own already lists its supplies as inputs.
  close [file tempfile listing]
  proc selected {listing selection} {
    tee -q -o $listing select -list $selection
    set stream [open $listing]
    set found [string trim [read $stream]]
    close $stream
    return [expr {$found ne ""}]
  }
  dict for {macro pins} $supplies {
    if {![selected $listing =$macro]} {
      continue
    }
    foreach pin [lsort -unique $pins] {
      if {![selected $listing =$macro/w:$pin]} {
        setattr -mod -unset blackbox =$macro
        add -inout $pin 1 $macro
        setattr -mod -set blackbox 1 =$macro
      }
    }
  }
  file delete $listing
}

read_verilog $::env(VIEWS_NETLIST)
hierarchy -check -top $top
stat -top $top
