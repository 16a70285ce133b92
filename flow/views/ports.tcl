# Setup and hold at every constrained port, of the routed level or of its model

source [file join [file dirname [info script]] load.tcl]

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Only paths launched and captured by the same clock count, so that each
# figure is one arc of the model
set report [open $::env(VIEWS_REPORT) w]
puts $report "port\tclock\tdirection\tmax_slack\tmin_slack"
foreach clock [all_clocks] {
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set ends [list -from $port -to $clock]
    } else {
      set ends [list -from $clock -to $port]
    }
    # One path comes back for each path group, and recovery and removal
    # checks stand in a group of their own, which comes first. The port's
    # figure is the least slack of them.
    set slacks {}
    foreach delay {max min} {
      set least -
      foreach path [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$least eq "-" || $slack < $least} {
          set least $slack
        }
      }
      if {$least ne "-"} {
        set least [format %.4f $least]
      }
      lappend slacks $least
    }
    if {[lindex $slacks 0] ne "-"} {
      puts $report [join [list [get_full_name $port] [get_full_name $clock] $direction {*}$slacks] \t]
    }
  }
}
close $report
