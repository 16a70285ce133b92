# Clock arrivals at the top's sinks, and the AXI and packet buffer balance

proc arrival_means {clock prefixes} {
  set sums [dict create]
  dict for {name pins} [::clock_arrival::latencies] {
    if {$name ne $clock} {
      continue
    }
    dict for {pin corners} $pins {
      set inst [sta::get_full_name [$pin instance]]
      set wanted [expr {[llength $prefixes] == 0}]
      foreach prefix $prefixes {
        if {[string match "${prefix}*" $inst]} {
          set wanted 1
        }
      }
      if {$wanted} {
        dict for {corner time} $corners {
          dict lappend sums $corner $time
        }
      }
    }
  }
  set means [dict create]
  dict for {corner times} $sums {
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc clock_report {stage} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set arrivals [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend arrivals $corner $time
      }
    }
    dict for {corner times} $arrivals {
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      puts [format "clock %s %s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $stage $clock $corner \
        [llength $times] [expr {$least * 1e9}] [expr {$most * 1e9}] [expr {($most - $least) * 1e9}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "qam_quad"} {
      set pin [sta::find_pin "[$inst getName]/core_clk"]
    } elseif {$master eq $::env(SRAM_CELL)} {
      set pin [sta::find_pin "[$inst getName]/A_CLK"]
    } else {
      continue
    }
    foreach {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        puts [format "clock %s %s %s: %s at %.3f ns" $stage $clock $corner [$inst getName] [expr {$time * 1e9}]]
      }
    }
  }
  set core [arrival_means core_clk {u_registers/}]
  set axi [arrival_means axi_clk {}]
  dict for {corner time} $axi {
    puts [format "clock %s axi_clk %s: %.3f ns against core_clk %.3f ns at the register file" $stage $corner \
      [expr {$time * 1e9}] [expr {[dict get $core $corner] * 1e9}]]
  }
}

# Core arrival less AXI arrival on every timed path between the AXI front
# end and the register file, one path per endpoint: {corner {offsets}}
proc transfer_offsets {} {
  set offsets [dict create]
  foreach {launch capture} {axi_clk core_clk core_clk axi_clk} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end check_role] ne "setup"} {
        continue
      }
      set path [$end path]
      set pins [$path pins]
      set start [lindex $pins [expr {[lsearch -exact $pins [[$path start_path] pin]] + 1}]]
      if {$start eq "" || ![get_property $start is_register_clock]} {
        continue
      }
      set finish ""
      foreach pin [get_pins -of_objects [get_cells -of_objects [$end pin]]] {
        if {[get_property $pin is_register_clock]} {
          set finish $pin
        }
      }
      if {$finish eq ""} {
        continue
      }
      set launched [::clock_arrival::at_vertex [lindex [$start vertices] 0] rise]
      set captured [::clock_arrival::at_vertex [lindex [$finish vertices] 0] rise]
      dict for {corner time} [dict get $launched $launch] {
        set other [dict get $captured $capture $corner]
        if {$launch eq "axi_clk"} {
          dict lappend offsets $corner [expr {$other - $time}]
        } else {
          dict lappend offsets $corner [expr {$time - $other}]
        }
      }
    }
  }
  if {[dict size $offsets] == 0} {
    error "clock: no timed path between axi_clk and core_clk"
  }
  return $offsets
}

# Midpoint of the transfer offsets at each corner, and the worst offset
proc transfer_balance {} {
  set middle [dict create]
  set worst 0.0
  dict for {corner times} [transfer_offsets] {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    dict set middle $corner [expr {($least + $most) / 2}]
    set worst [expr {max($worst, abs($least), abs($most))}]
  }
  list $middle $worst
}

proc report_transfer {stage} {
  lassign [transfer_balance] middle worst
  dict for {corner time} $middle {
    puts [format "clock %s axi_clk %s: transfer offsets centred at %.3f ns" $stage $corner [expr {$time * 1e9}]]
  }
  puts [format "clock %s axi_clk: worst transfer offset %.3f ns" $stage [expr {$worst * 1e9}]]
}

# A buffer put into the tree: both its nets are clock nets. insert_buffer
# appends a number to the name it is given and returns the instance.
proc mark_clock_nets {instance} {
  set inst [[ord::get_db_block] findInst [get_full_name $instance]]
  if {$inst eq "NULL"} {
    error "clock: no buffer [get_full_name $instance] after insertion"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setSigType CLOCK
    }
  }
}

# The AXI front end's tree is a hundred flops and comes out far earlier
# than the core tree, which waits for the quads' own insertion delay, so
# delay cells go in ahead of the AXI tree's root. A buf_8 at the port
# drives the 2 mm wire along the north margin, and the cells stand next to
# the root. On placement estimates they balance the tree only roughly: the
# routed AXI tree comes out about 0.5 ns earlier than estimated, where the
# core tree keeps its estimate, and the route ECO sets the delay again on
# the extracted wires (tune_axi_delay).
proc balance_axi {} {
  set block [ord::get_db_block]
  set port [$block findBTerm axi_clk]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [scan::port_location $port] {expr {$value / double($dbu)}}] x y
  mark_clock_nets [insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name axi_clk_port_buffer -net_name axi_clk_from_port]

  set root [$block findInst clkbuf_0_axi_clk]
  if {$root eq "NULL"} {
    error "clock: no axi_clk tree root"
  }
  lassign [[$root findITerm A] getAvgXY] found rx ry
  set rx [expr {$rx / double($dbu)}]
  set ry [expr {$ry / double($dbu)}]

  # Delay cells scale differently from the tree's buffers between corners,
  # so cells are added while the worst offset over both corners falls, and
  # the last one goes again if it made that worse.
  estimate_parasitics -placement
  lassign [transfer_balance] middle worst
  set added 0
  while {$added < 40 && [dict get $middle slow] > 0} {
    set feed [[$root findITerm A] getNet]
    set cell [insert_buffer -net [$feed getName] -buffer_cell sg13g2_dlygate4sd2_1 -location [list $rx $ry] \
      -buffer_name axi_clk_delay_$added -net_name axi_clk_delayed_$added]
    mark_clock_nets $cell
    estimate_parasitics -placement
    lassign [transfer_balance] trial trial_worst
    if {$trial_worst > $worst} {
      set inst [$block findInst [get_full_name $cell]]
      set output [[$inst findITerm X] getNet]
      [$root findITerm A] disconnect
      [$root findITerm A] connect [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set middle $trial
    set worst $trial_worst
    incr added
  }
  puts [format "clock: %d delay cells ahead of the axi_clk root, worst transfer offset %.3f ns" \
    $added [expr {$worst * 1e9}]]
}

# The placement estimate put the AXI tree 0.5 ns later than the routed block
# has it, so the delay ahead of its root is set again here, on the
# extracted wires. Each step takes whichever of two moves lowers the worst
# offset between an AXI register and its core_clk partner over both corners
# more: a dlygate4sd2 added next to the root, or one delay cell traded to the
# next size of the same footprint (dlygate4sd1 and sd2 differ by about
# 0.08 ns at the slow corner), or, where the AXI tree is late, one cell
# removed and one traded down. It stops when neither move helps. The new
# cells stand where the root is, and legalization places them below.
proc axi_delay_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match axi_clk_delay_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc add_axi_delay {} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_0_axi_clk]
  lassign [[$root findITerm A] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set cell [insert_buffer -net [[[$root findITerm A] getNet] getName] -buffer_cell sg13g2_dlygate4sd2_1 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name axi_clk_delay_eco -net_name axi_clk_delayed_eco]
  mark_clock_nets $cell
  return [$block findInst [get_full_name $cell]]
}

# A buffer taken out of the tree: its loads go back to its input net
proc remove_axi_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc trade_axi_delay {up} {
  set from [expr {$up ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd2_1"}]
  set to [expr {$up ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
  foreach inst [axi_delay_cells] {
    if {[[$inst getMaster] getName] eq $from} {
      replace_cell [$inst getName] $to
      return [list $inst $from]
    }
  }
  return {}
}

proc tune_axi_delay {} {
  lassign [transfer_balance] middle worst
  set steps 0
  while {$steps < 24} {
    set late [expr {[dict get $middle slow] < 0}]
    set best ""
    set best_worst $worst

    if {!$late} {
      set added [add_axi_delay]
      lassign [transfer_balance] trial trial_worst
      remove_axi_delay $added
      if {$trial_worst < $best_worst} {
        set best add
        set best_worst $trial_worst
      }
    } elseif {[llength [axi_delay_cells]] > 0} {
      set cell [lindex [axi_delay_cells] 0]
      set master [[$cell getMaster] getName]
      set location [$cell getLocation]
      set name [$cell getName]
      remove_axi_delay $cell
      lassign [transfer_balance] trial trial_worst
      set restored [add_axi_delay]
      replace_cell [$restored getName] $master
      if {$trial_worst < $best_worst} {
        set best remove
        set best_worst $trial_worst
      }
    }
    set traded [trade_axi_delay [expr {!$late}]]
    if {$traded ne {}} {
      lassign [transfer_balance] trial trial_worst
      replace_cell [[lindex $traded 0] getName] [lindex $traded 1]
      if {$trial_worst < $best_worst} {
        set best trade
        set best_worst $trial_worst
      }
    }

    if {$best eq ""} {
      break
    }
    switch $best {
      add {add_axi_delay}
      remove {remove_axi_delay [lindex [axi_delay_cells] 0]}
      trade {trade_axi_delay [expr {!$late}]}
    }
    lassign [transfer_balance] middle worst
    puts [format "eco: axi_clk delay %s, worst transfer offset %.3f ns" $best [expr {$worst * 1e9}]]
    incr steps
  }
  puts "eco: [llength [axi_delay_cells]] axi_clk delay cells after $steps steps"
}

# With buf_4 throughout, a few tree nets with long wires or many loads
# came out at up to 179 ps of slew at the register clock pins at the
# typical corner, over sign-off's 150 ps. A clock buffer whose output slew
# is estimated over 0.15 ns at the slow corner goes one size up (buf_8, then
# buf_16), twice over, since a stronger driver also sharpens the slew that
# the next level sees. On the trial block this touched about 24 of the 826
# tree buffers.
proc size_clock_buffers {limit} {
  set next {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set sized 0
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $next $master]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[get_property [get_pins [$inst getName]/X] slew_max] > $limit} {
        replace_cell [$inst getName] [dict get $next $master]
        incr sized
      }
    }
  }
  puts "clock: $sized tree buffers sized up for slew"
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register clock pins below a clock gate, through buffers and inverters
proc branch_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [string map {\\ {}} "[$inst getName]/CLK"]
      }
    }
  }
  return $sinks
}

# The tree builder balances gated branches against free ones only coarsely.
# With the event counters and CHAN_CFG behind gates of their own, the
# branches of some gates came out up to 0.6 ns later than the top's mean
# arrival at the slow corner, which took the flat block's skew over 0.8 ns.
# Each gate whose sinks arrive more than 0.15 ns after the mean of the top's
# core_clk sinks has its clock input moved up the tree, one buffer level for
# each 0.2 ns it is late, as far as the parent nets have room under the
# fanout limit, or two levels at once where the parent is full.
proc lift_gated_branches {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrival [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set arrival [get_full_name $pin] [dict get $corners slow]
  }
  set top {}
  dict for {name time} $arrival {
    if {![string match u_quad* $name]} {
      lappend top $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set lifted 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set times {}
    foreach sink [branch_sinks $gate] {
      if {[dict exists $arrival $sink]} {
        lappend times [dict get $arrival $sink]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set levels [expr {int(round($late / 0.2e-9))}]
    if {$late < 0.15e-9 || $levels < 1} {
      continue
    }
    set moved 0
    set clock [$gate findITerm CLK]
    while {$moved < $levels} {
      set net [$clock getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set parent [[$driver findITerm A] getNet]
      set step 1
      if {[net_loads $parent] >= 8 && $moved + 1 < $levels} {
        set above [net_driver $parent]
        if {$above ne "" && [string match sg13g2_buf_* [[$above getMaster] getName]]} {
          set parent [[$above findITerm A] getNet]
          set step 2
        }
      }
      if {[net_loads $parent] >= 8} {
        break
      }
      # Through the timer's own commands, so that the parasitics estimate
      # follows the change (an odb reconnect leaves it inconsistent, EST-0104)
      set pin "[get_full_name [sta::find_instance [$gate getName]]]/CLK"
      disconnect_pin [$net getName] $pin
      connect_pin [$parent getName] $pin
      incr moved $step
    }
    if {$moved > 0} {
      puts [format "clock: %s %.3f ns late, moved up %d of %d levels" [$gate getName] [expr {$late * 1e9}] $moved $levels]
      incr lifted
    }
  }
  puts "clock: $lifted gated branches moved up the tree"

  # The resizer's next edit stops with EST-0104 unless the estimate is
  # taken again first
  estimate_parasitics -placement
}

# The tree builder gives the AXI tree's root 16 branches, twice the
# fanout limit. Every clock net over the limit is split: its loads are
# sorted along the net's longer side and cut into runs of at most eight,
# each behind a new buffer of the driver's own type. Every load then has
# one more buffer, so the split keeps the balance below that net.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      error "clock: [$net getName] has [llength $loads] loads behind $master"
    }
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -integer -index $index $points]
    set groups [expr {([llength $points] + $limit - 1) / $limit}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    set dbu [$block getDbUnitsPerMicron]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set pins [lmap point $members {
        sta::find_pin "[[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]"
      }]
      set cx [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double([llength $members]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 2}]] / double([llength $members]) / $dbu}]
      set name "[$net getName]_split_$group"
      mark_clock_nets [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $master -location [list $cx $cy] \
        -buffer_name $name -net_name $name]
    }
    puts "clock: [$net getName] split from [llength $loads] loads into $groups groups"
    incr split
  }
  return $split
}

# The packet buffers' clock pins go on the register tree leaf nearest to
# each, among the leaves with room under the fanout limit of 8.
proc attach_buffer_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::buffer_clocks {
    lassign $entry name root
    set inst [$block findInst $name]
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 1e18
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {$driver eq "" || $loads >= 8 || ![within_tree $net $root]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf of $root has room for $name"
    }
    $pin connect $best
    puts [format "cts: %s clock on %s, driver %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

# Whether a net lies below the named root net in the tree
proc within_tree {net root} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "" || [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Arrival of a quad's clock pin at one corner, on the present estimate
proc quad_arrival {quad corner} {
  # The arrivals are read from the timer's paths, which exist only once
  # timing has been updated
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[$quad getName]/core_clk"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $arrivals core_clk $corner]
}

# Each quad's clock pin on a branch of its own from the tree's root, as the
# plan has it: the tree builder hung the pins on leaf nets shared with sinks
# far away, and in make-signoff-3 one such leaf (a buf_8 with 0.49 pF of
# routed wire) brought u_quad2's pin 1.8 ns later than its estimate, where
# the placement estimate had seen no such load. The branch is three buf_16
# stages. Each quad's clock pin faces a packet buffer across a 28 um
# channel, and the memory blocks the spine's lower layers over its whole
# width, so the branch goes round it: one stage beside the root at the
# block centre, one at the mouth of the channel just clear of the memory's
# edge, and one beside the pin in the channel. No stage drives more than
# about 1 mm. The pins keep the arrival that the tree builder gave them
# from the quads' insertion delay: delay cells go ahead of a branch's first
# stage while that brings its pin nearer to the mean of the four arrivals
# that the tree builder made.
proc build_quad_branches {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst clkbuf_0_core_clk]
  if {$root eq "NULL"} {
    error "clock: no core_clk tree root"
  }
  set root_net [[$root findITerm X] getNet]
  lassign [[$root findITerm X] getAvgXY] found cx cy
  set cx [expr {$cx / double($dbu)}]
  set cy [expr {$cy / double($dbu)}]

  set quads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qam_quad"} {
      lappend quads $inst
    }
  }
  estimate_parasitics -placement
  set target 0.0
  foreach quad $quads {
    set target [expr {$target + [quad_arrival $quad slow] / [llength $quads]}]
  }

  # Off the leaves. Buffers left without a load go at the end of the
  # stage (prune_clock_buffers), since an odb edit here would leave the
  # parasitics estimate inconsistent for insert_buffer (EST-0104).
  foreach quad $quads {
    set leaf [[$quad findITerm core_clk] getNet]
    disconnect_pin [$leaf getName] "[$quad getName]/core_clk"
  }
  estimate_parasitics -placement

  set first_stage [dict create]
  foreach quad $quads {
    set name [$quad getName]
    set pin "$name/core_clk"
    lassign [[$quad findITerm core_clk] getAvgXY] found px py
    set px [expr {$px / double($dbu)}]
    set py [expr {$py / double($dbu)}]
    set sx [expr {$px < $cx ? -1 : 1}]
    set sy [expr {$py < $cy ? -1 : 1}]
    # The packet buffer across the channel from the pin
    set channel_x [expr {$px - 15 * $sx}]
    set mouth_y $py
    foreach memory [$block getInsts] {
      if {[[$memory getMaster] getName] ne $::env(SRAM_CELL)} {
        continue
      }
      set box [$memory getBBox]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$py > $y0 && $py < $y1 && $x0 < $cx && $x1 > $cx} {
        set channel_x [expr {$sx < 0 ? ($px + $x0) / 2 : ($px + $x1) / 2}]
        set mouth_y [expr {$sy < 0 ? $y1 + 15 : $y0 - 15}]
      }
    }
    connect_pin [$root_net getName] $pin
    estimate_parasitics -placement
    set stages [list \
      [list [expr {$cx + 10 * $sx}] [expr {$cy + 10 * $sy}]] \
      [list $channel_x $mouth_y] \
      [list $channel_x $py]]
    set index 0
    foreach location $stages {
      set net [[$quad findITerm core_clk] getNet]
      set cell [insert_buffer -net [$net getName] -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_16 \
        -location $location -buffer_name ${name}_clk_branch_$index -net_name ${name}_clk_branch_$index]
      mark_clock_nets $cell
      estimate_parasitics -placement
      if {$index == 0} {
        dict set first_stage $name [get_full_name $cell]
      }
      incr index
    }
  }
  estimate_parasitics -placement

  # Delay cells ahead of each branch, while they bring its pin nearer to
  # the target
  foreach quad $quads {
    set name [$quad getName]
    set first [$block findInst [dict get $first_stage $name]]
    lassign [[$first findITerm A] getAvgXY] found fx fy
    set location [list [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]
    set error [expr {[quad_arrival $quad slow] - $target}]
    set added 0
    while {$added < 12 && $error < 0} {
      set feed [[$first findITerm A] getNet]
      set cell [insert_buffer -net [$feed getName] -load_pins [get_pins [$first getName]/A] \
        -buffer_cell sg13g2_dlygate4sd1_1 -location $location \
        -buffer_name ${name}_clk_delay_$added -net_name ${name}_clk_delay_$added]
      mark_clock_nets $cell
      estimate_parasitics -placement
      set trial [expr {[quad_arrival $quad slow] - $target}]
      if {abs($trial) > abs($error)} {
        # Bypassed here, and removed with its net by prune_clock_buffers
        set inst [$block findInst [get_full_name $cell]]
        set output [[$inst findITerm X] getNet]
        disconnect_pin [$output getName] [$first getName]/A
        connect_pin [[[$inst findITerm A] getNet] getName] [$first getName]/A
        estimate_parasitics -placement
        break
      }
      set error $trial
      incr added
    }
    puts [format "clock: %s on its own branch with %d delay cells, %.3f ns from the tree's mean of %.3f ns" \
      $name $added [expr {$error * 1e9}] [expr {$target * 1e9}]]
  }
}

# Clock buffers that drive no load, with their nets, up the tree
proc prune_clock_buffers {} {
  set block [ord::get_db_block]
  set pruned 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [net_loads $net] > 0} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        continue
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr pruned
      set again 1
    }
  }
  puts "clock: $pruned tree buffers without a load removed"
}

# The tree builder hangs a few registers on upper tree nets that also run
# to far branches. In bank-route-2 clknet_4_1_0_core_clk_regs, a buf_16 net
# with 0.36 pF of routed wire out to a leaf buffer 1.26 mm away across a
# packet buffer, gave u_packet_writer/stage_keep's clock pin 168.6 ps of
# slew at the typical corner against sign-off's 150 ps, where the
# placement estimate had passed it. On every clock net whose loads span
# more than 400 um (half the bounding box's perimeter, the driver
# included), the register clock pins go behind a buf_8 of their own at
# their centre, so that no register hangs on a long tree wire.
proc isolate_register_sinks {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set isolated 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set sinks {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$extent <= $span} {
      continue
    }
    set pins [lmap sink $sinks {
      sta::find_pin "[[[lindex $sink 0] getInst] getName]/CLK"
    }]
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]) / $dbu}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]) / $dbu}]
    # A plain name: a net inside a module may carry a bus index, which the
    # inserted instance's name would then hold escaped
    set name "clock_registers_$isolated"
    mark_clock_nets [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list $cx $cy] -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    puts [format "clock: %d registers of %s (%.0f um) behind a buffer of their own" \
      [llength $sinks] [$net getName] $extent]
    incr isolated
  }
  puts "clock: $isolated long tree nets with registers split"
}

# Skew trim on the extracted tree (route ECO, first pass)
#
# In make-signoff-4 the flat core_clk skew was 1.29 ns at the slow corner
# against 0.8 ns. Read on the extracted wires, the sixteen event counter
# branches arrived 0.25 to 0.5 ns after the median of the top's sinks and
# four CHAN_CFG branches 0.15 ns after it: lift_gated_branches had placed
# them on placement estimates, and routed they came out later. The quads'
# clock pins, at 1.38 to 1.46 ns, put the quads' registers 0.2 ns ahead of
# the top's earliest ones. Here the arrivals are read on the first route's
# extraction at the slow corner, as the flat check reads them.

# Late arrival of core_clk at one pin at the slow corner, or "" where the
# clock does not reach it. The timer's paths must be up to date.
proc slow_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk slow]} {
    return ""
  }
  return [dict get $arrivals core_clk slow]
}

# Median slow arrival of the top's own register clock pins
proc top_median_arrival {} {
  set top {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set name [get_full_name $pin]
    if {[string match u_quad* $name] || [string match u_pbuf* $name]} {
      continue
    }
    lappend top [dict get $corners slow]
  }
  set sorted [lsort -real $top]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Nets of the ungated core_clk tree: from the port through buffers and
# delay cells, stopping at clock gates, inverters, registers and macros
proc free_tree_nets {} {
  set block [ord::get_db_block]
  set port [$block findBTerm core_clk]
  set nets [list [$port getNet]]
  set found [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [dict values $found]
}

# Each clock gate whose sinks arrive on average more than the tolerance
# after the top's median, or more than early (seconds) before it, has its
# clock input moved to the net of the ungated core_clk tree whose driver's
# arrival takes off the offset most nearly, going no more than 0.1 ns past
# it: the gate's own ancestors, or any other net of the free tree, since
# every one carries the same clock.
# Nets at the fanout limit of 8 are passed over. The new wire to the gate
# is not in the extraction, so only drivers within 200 um of the gate count.
proc trim_gated_branches {tolerance early} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set median [top_median_arrival]
  # Free tree nets with room, their driver's place and arrival
  set candidates {}
  foreach net [free_tree_nets] {
    set driver [net_driver $net]
    if {$driver eq "" || [net_loads $net] >= 8} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      continue
    }
    set output [slow_arrival "[$driver getName]/X"]
    if {$output eq ""} {
      continue
    }
    lassign [[$driver findITerm X] getAvgXY] found x y
    lappend candidates [list $net $x $y $output]
  }
  set moves {}
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set times {}
    foreach sink [branch_sinks $gate] {
      set time [slow_arrival $sink]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $median}]
    if {$late < $tolerance && $late > -$early} {
      continue
    }
    set at [slow_arrival "[$gate getName]/CLK"]
    set own [[$gate findITerm CLK] getNet]
    lassign [[$gate findITerm CLK] getAvgXY] found gx gy
    set best ""
    set best_error [expr {abs($late)}]
    set best_gain 0
    foreach candidate $candidates {
      lassign $candidate net x y output
      if {[$net getName] eq [$own getName]} {
        continue
      }
      if {(abs($x - $gx) + abs($y - $gy)) / double($dbu) > 200} {
        continue
      }
      set gain [expr {$at - $output}]
      if {$gain * $late <= 0 || abs($gain) > abs($late) + 0.1e-9} {
        continue
      }
      if {abs($late - $gain) < $best_error} {
        set best $net
        set best_error [expr {abs($late - $gain)}]
        set best_gain $gain
      }
    }
    if {$best ne ""} {
      lappend moves [list $gate $best $late $best_gain]
    } else {
      puts [format "clock: %s %.3f ns off the median, no free tree net within reach" \
        [$gate getName] [expr {$late * 1e9}]]
    }
  }
  foreach move $moves {
    lassign $move gate parent late gain
    set pin "[get_full_name [sta::find_instance [$gate getName]]]/CLK"
    disconnect_pin [[[$gate findITerm CLK] getNet] getName] $pin
    connect_pin [$parent getName] $pin
    puts [format "clock: %s %.3f ns off the median of %.3f ns, clock taken from %s (arrival %.3f ns earlier)" \
      [$gate getName] [expr {$late * 1e9}] [expr {$median * 1e9}] [$parent getName] [expr {$gain * 1e9}]]
  }
  puts "clock: [llength $moves] gated branches trimmed on the extracted tree"
}

# Buffers ahead of each quad's clock pin, beside it in the channel, while
# the pin stays at or before the goal (seconds, slow corner, without the
# derates). The goal sits under the quad's budget of 1.8 ns to the pin
# with the late derate of 5%.
proc delay_quad_pins {goal} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach quad [$block getInsts] {
    if {[[$quad getMaster] getName] ne "qam_quad"} {
      continue
    }
    set name [$quad getName]
    set pin "$name/core_clk"
    lassign [[$quad findITerm core_clk] getAvgXY] found px py
    set location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    set before [quad_arrival $quad slow]
    set arrival $before
    set added 0
    while {$added < 8 && $arrival < $goal} {
      set net [[$quad findITerm core_clk] getNet]
      set cell [insert_buffer -net [$net getName] -load_pins [get_pins $pin] \
        -buffer_cell sg13g2_buf_8 -location $location \
        -buffer_name ${name}_clk_trim_$added -net_name ${name}_clk_trim_$added]
      mark_clock_nets $cell
      set trial [quad_arrival $quad slow]
      if {$trial > $goal} {
        remove_axi_delay [$block findInst [get_full_name $cell]]
        break
      }
      set arrival $trial
      incr added
    }
    puts [format "clock: %s pin from %.3f to %.3f ns with %d buffers (goal %.3f ns)" $name \
      [expr {$before * 1e9}] [expr {$arrival * 1e9}] $added [expr {$goal * 1e9}]]
  }
}
