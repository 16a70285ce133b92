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

# Clock pins of the core_clk registers that launch or capture a transfer
# with the AXI front end, on every path to each endpoint: with only the
# worst path of each, which register launches into an AXI read register
# follows the clock arrivals of the moment, and in development run dev16
# 17 read data registers, late by 0.27 ns, were left out (53 registers in
# all, against 32 with one path an endpoint)
proc axi_partner_sinks {} {
  set sinks [dict create]
  foreach {launch capture} {axi_clk core_clk core_clk axi_clk} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach end $ends {
      set path [$end path]
      set pins [$path pins]
      set start [lindex $pins [expr {[lsearch -exact $pins [[$path start_path] pin]] + 1}]]
      set core [expr {$launch eq "core_clk" ? $start : [$end pin]}]
      if {$core eq ""} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells -of_objects $core]] {
        if {[get_property $pin is_register_clock]} {
          dict set sinks [get_full_name $pin] 1
        }
      }
    }
  }
  return $sinks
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
  set name [get_full_name $instance]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    # Inside a module whose name holds a bus index, the database escapes it
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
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
  # The resizer's next edit stops with EST-0104 unless the estimate is
  # taken again after the last swap
  estimate_parasitics -placement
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
# about 1 mm. Delay buffers go ahead of a branch's first stage while that
# brings its pin nearer to the latest of the four, and the top's registers
# are then balanced to the quads (balance_branches).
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

  # Delay buffers ahead of each branch, while they bring its pin nearer to
  # the latest pin. The north branches are about 0.15 ns slower than the
  # south ones on some placements, which the tree builder's mean hid. A
  # buf_8 adds about 0.1 ns, where a dlygate4sd1 added 0.22 ns.
  set target [tcl::mathfunc::max {*}[lmap quad $quads { quad_arrival $quad slow }]]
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
        -buffer_cell sg13g2_buf_8 -location $location \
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
    puts [format "clock: %s on its own branch with %d delay cells, %.3f ns from the latest pin at %.3f ns" \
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

# The AXI front end's core_clk partners, the register file's interface
# registers, hang from seven leaves of two branches of the tree builder's
# tree, together with other registers of the register file. Kept on those
# leaves, they stayed 0.3 ns after the balance's goal by estimate and came
# out 0.5 ns after the top's mean once routed, with the core reset
# synchronizer on one of their leaves 0.59 ns from the other core_clk port
# registers (development run dev13). Moved leaf by leaf to different taps,
# they spread over 0.46 ns once routed (dev10d). So they get a subtree of
# their own: leaves of at most eight registers each, cut from the partners
# sorted by row and site, behind one root buffer at their centre. The
# balance then moves that root as one group, and the partners stay
# together. The root starts on the leaf net that gave up the most
# partners. Partners inside a gated branch stay where they are.
proc gather_axi_partners {limit} {
  set ::axi_gathered [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  sta::worst_slack_cmd max
  set partners {}
  set given [dict create]
  dict for {name flag} [axi_partner_sinks] {
    set inst [$block findInst [string range $name 0 end-4]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 end-4]]]
    }
    if {$inst eq "NULL"} {
      error "clock: no register for AXI partner $name"
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL" || [net_domain $net] ne "free"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend partners [list $iterm $x $y $name]
  }
  if {[llength $partners] == 0} {
    error "clock: no AXI partner on the free core_clk tree"
  }
  # A partner far from the others stays on its leaf: in development run
  # dev15 the core reset synchronizer's second stage, 1 mm south of the
  # register file's interface registers, had a leaf of its own 0.27 ns
  # after theirs at the end of that wire.
  set xs [lsort -integer [lmap p $partners {lindex $p 1}]]
  set ys [lsort -integer [lmap p $partners {lindex $p 2}]]
  set mx [lindex $xs [expr {[llength $xs] / 2}]]
  set my [lindex $ys [expr {[llength $ys] / 2}]]
  set near {}
  set left {}
  foreach p $partners {
    lassign $p iterm x y name
    if {abs($x - $mx) + abs($y - $my) > 300 * $dbu} {
      lappend left [string range $name 0 end-4]
      continue
    }
    lappend near $p
    dict incr given [[$iterm getNet] getName]
    dict set ::axi_gathered $name 1
  }
  set partners $near
  if {[llength $left] > 0} {
    puts "clock: AXI partners more than 300 um from the others stay on their leaves: [join $left {, }]"
  }
  set start ""
  set most 0
  dict for {name count} $given {
    if {$count > $most} {
      set start [$block findNet $name]
      set most $count
    }
  }
  set partners [lsort -integer -index 1 [lsort -integer -index 2 $partners]]
  set cx [expr {[tcl::mathop::+ {*}[lmap p $partners {lindex $p 1}]] / [llength $partners]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap p $partners {lindex $p 2}]] / [llength $partners]}]
  set root_net [odb::dbNet_create $block axi_partners_clk_root]
  $root_net setSigType CLOCK
  set root [odb::dbInst_create $block $master axi_partners_root]
  $root setLocation $cx $cy
  $root setPlacementStatus PLACED
  [$root findITerm X] connect $root_net
  set leaves 0
  set count [expr {([llength $partners] + $limit - 1) / $limit}]
  if {$count > $limit} {
    error "clock: [llength $partners] AXI partners need $count leaves, more than the root's fanout limit of $limit"
  }
  for {set index 0} {$index < $count} {incr index} {
    set chunk [lrange $partners [expr {$index * [llength $partners] / $count}] \
      [expr {($index + 1) * [llength $partners] / $count - 1}]]
    set lx [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 1}]] / [llength $chunk]}]
    set ly [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 2}]] / [llength $chunk]}]
    set leaf_net [odb::dbNet_create $block axi_partners_clk_leaf_$leaves]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block $master axi_partners_leaf_$leaves]
    $leaf setLocation $lx $ly
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $leaf_net
    foreach p $chunk {
      set iterm [lindex $p 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaves
  }
  [$root findITerm A] connect $start
  global_connect
  estimate_parasitics -placement
  puts [format "clock: %d AXI partners on %d leaves of their own behind axi_partners_root, at %.0f %.0f um, from %s" \
    [llength $partners] $leaves [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [$start getName]]
}

# Insertion delay inside a quad at the slow corner, as its view gives it:
# the midpoint of the clock pin's minimum and maximum clock tree path
proc quad_internal_delay {} {
  set lib [file join $::env(QUAD_ABSTRACT) qam_quad_slow.lib]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $type;" $text]
    set rise [string first "cell_rise" $text $start]
    if {$start < 0 || $rise < 0 || ![regexp -start $rise {values\("([0-9.]+)"\)} $text -> value]} {
      error "clock: no $type rise in $lib"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2 * 1e-9}]
}

# Slow arrival at a cell pin of the core_clk tree on the present estimate,
# or "" where core_clk does not reach it. Tree buffers carry escaped
# slashes in their names, so the pin is found on the timer's instance.
proc core_arrival {inst port} {
  set instance [sta::find_instance [$inst getName]]
  if {$instance eq "NULL" || $instance eq ""} {
    error "clock: no instance [$inst getName] in the timer"
  }
  set found ""
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] eq $port} {
      set found $pin
    }
  }
  $pins finish
  if {$found eq ""} {
    error "clock: no pin $port on [$inst getName]"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$found vertices] 0] rise]
  if {![dict exists $arrivals core_clk slow]} {
    return ""
  }
  return [dict get $arrivals core_clk slow]
}

# The clock gate above a tree net, or "free" for the ungated tree
proc net_domain {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [$driver getName]
    }
    if {![string match sg13g2_buf_* $master]} {
      return free
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock: tree deeper than 60 levels above [$net getName]"
}

# Whether a tree net lies below the given cell
proc net_below {net inst} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {$driver eq $inst} {
      return 1
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The tree builder balances with its own delay model, and on the first
# placements of this RTL it put the top's registers 0.1 to 0.4 ns after the
# quads' registers, the event counter branches latest and with the widest
# spread. So every group of top registers moves along the tree until its
# mean arrival meets the quads' registers: each quad pin's arrival plus the
# insertion delay inside the quad that its slow view gives. A group is the
# branch below a top clock gate, a leaf of the free tree, or a leaf inside
# a gated branch. The group's input goes to the buffer output, in its own
# clock domain, whose arrival brings the group nearest its goal, among those
# with room under the fanout limit of 8 and within 400 um, and only where it
# at least halves the error. Taps up to 1 mm away (dev12b) came out late
# once routed, the latest register 0.3 ns after its estimate. The root's delay line offers a tap every 0.1 ns. A tap
# takes one new load a pass, because each load delays it, a move that left
# its group further from the goal is undone, and the passes repeat on the
# new estimate.
proc balance_branches {tolerance passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set internal [quad_internal_delay]
  # The AXI front end's partners move only with their own subtree's root
  # (gather_axi_partners). Moved to different taps, they spread over
  # 0.46 ns once routed (run bank-tree-1, dev10d), more than the AXI delay
  # ahead of that tree can centre within 0.3 ns.
  sta::worst_slack_cmd max
  if {[info exists ::axi_gathered]} {
    set partners_of_axi $::axi_gathered
  } else {
    set partners_of_axi [axi_partner_sinks]
  }
  set reached_far 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "qam_quad"} {
        lappend pins [quad_arrival $inst slow]
      }
    }
    set goal [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $internal}]
    set arrival [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
      set name [get_full_name $pin]
      if {![string match u_quad* $name] && [dict exists $corners slow]} {
        dict set arrival $name [dict get $corners slow]
      }
    }
    if {$pass == 1} {
      set sink_count [dict size $arrival]
    }

    # Taps: buffer outputs of the core_clk tree, by clock domain
    set taps [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [net_loads $net] >= 8} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
          || [string match *_clk_branch_* [$net getName]] || [string match *_clk_delay_* [$net getName]]} {
        continue
      }
      set time [core_arrival $driver X]
      if {$time eq ""} {
        continue
      }
      lassign [[$driver findITerm X] getAvgXY] found x y
      dict lappend taps [net_domain $net] [list $net $driver $time $x $y]
    }

    # Groups: {instance, its clock input, its registers}. Odd passes move
    # the gates and the free leaves, even passes the leaves inside gated
    # branches, so that no register is moved twice in one pass.
    set groups {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [[$inst findITerm A] getNet] ne "NULL"} {
        set gated [expr {[net_domain [[$inst findITerm A] getNet]] ne "free"}]
        if {$gated != ($pass % 2 == 0)} {
          continue
        }
      }
      if {$master eq "sg13g2_slgcp_1"} {
        if {$pass % 2 == 0} {
          continue
        }
        set input [$inst findITerm CLK]
        set sinks [branch_sinks $inst]
      } elseif {[$inst getName] eq "axi_partners_root"} {
        # The AXI partners' own subtree moves as one group
        set input [$inst findITerm A]
        set sinks {}
        foreach leaf [[[$inst findITerm X] getNet] getITerms] {
          if {[$leaf isInputSignal]} {
            foreach iterm [[[[$leaf getInst] findITerm X] getNet] getITerms] {
              if {[$iterm isInputSignal]} {
                lappend sinks [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]
              }
            }
          }
        }
      } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"
                && [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
        set input [$inst findITerm A]
        set sinks {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
              && ![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]
          }
        }
      } else {
        continue
      }
      set times {}
      set partners 0
      foreach sink $sinks {
        if {[dict exists $arrival $sink]} {
          lappend times [dict get $arrival $sink]
        }
        if {[dict exists $partners_of_axi $sink]} {
          incr partners
        }
      }
      if {[llength $times] == 0 || [$input getNet] eq "NULL"
          || ($partners > 0 && [$inst getName] ne "axi_partners_root")} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend groups [list $inst $input $mean $sinks]
    }

    # The furthest groups choose their taps first
    set groups [lsort -real -decreasing -index 4 [lmap group $groups {
      list {*}$group [expr {abs([lindex $group 2] - $goal)}]
    }]]
    set moved 0
    set moves {}
    set used [dict create]
    set spread {}
    foreach group $groups {
      lassign $group inst input mean sinks distance_to_goal
      lappend spread $mean
      set late [expr {$mean - $goal}]
      if {abs($late) < $tolerance} {
        continue
      }
      set net [$input getNet]
      set domain [net_domain $net]
      set now [core_arrival $inst [[$input getMTerm] getName]]
      if {$now eq "" || ![dict exists $taps $domain]} {
        continue
      }
      set want [expr {$now - $late}]
      lassign [$input getAvgXY] found ix iy
      set best ""
      set best_error [expr {abs($late) / 2}]
      # A group more than 0.2 ns off its goal with no tap within 400 um
      # looks again within 800 um. The CHAN_CFG gates 8 to 11 stood 0.66 ns
      # late with the nearest tap in time 800 um away (development run
      # dev14); a far tap's wire comes out later than its estimate, by up
      # to 0.3 ns at 1 mm (dev12b), which is still under such a miss. A far
      # tap drives the long wire through a buf_8 of its own beside the
      # tap's driver: hung on the tap net itself, the wire delayed every
      # other load of that net, and in dev17 66 free registers below such
      # taps came out up to 0.4 ns late.
      set far 0
      foreach reach {400 800} {
        if {$best ne "" || ($reach > 400 && abs($late) <= 0.2e-9)} {
          continue
        }
        foreach tap [dict get $taps $domain] {
          lassign $tap tap_net tap_driver time x y
          set distance [expr {(abs($x - $ix) + abs($y - $iy)) / double($dbu)}]
          if {$distance > $reach || $tap_net eq $net || [dict exists $used [$tap_net getName]]
              || [net_loads $tap_net] >= 8 || [net_below $tap_net $inst]} {
            continue
          }
          # About 0.1 ns of wire over 400 um on a buf_8, and about 0.1 ns
          # for the far tap's own buffer
          set error [expr {abs($time + 0.25e-12 * $distance + ($reach > 400 ? 0.1e-9 : 0) - $want)}]
          if {$error < $best_error} {
            set best $tap_net
            set best_error $error
            set far [expr {$reach > 400}]
            set best_driver $tap_driver
          }
        }
      }
      if {$best eq ""} {
        continue
      }
      dict set used [$best getName] 1
      # The estimate is taken again before anything reads it
      set reach_buffer ""
      if {$far} {
        set reach_net [odb::dbNet_create $block clock_reach_$reached_far]
        $reach_net setSigType CLOCK
        # The buffer's name differs from its net's: sign-off's reader leaves a
        # net partly annotated whose name is also an instance's (dev13, dev19)
        set reach_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_reach_buffer_$reached_far]
        lassign [[$best_driver findITerm X] getAvgXY] found bx by
        $reach_buffer setLocation $bx $by
        $reach_buffer setPlacementStatus PLACED
        [$reach_buffer findITerm A] connect $best
        [$reach_buffer findITerm X] connect $reach_net
        incr reached_far
        set best $reach_net
      }
      $input disconnect
      $input connect $best
      lappend moves [list $input $net $sinks [expr {abs($late)}] $reach_buffer]
      incr moved
    }

    # A move that left its group further from the goal is undone
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set now [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
      if {[dict exists $corners slow]} {
        dict set now [get_full_name $pin] [dict get $corners slow]
      }
    }
    set undone 0
    foreach move $moves {
      lassign $move input old sinks before reach_buffer
      set times {}
      foreach sink $sinks {
        if {[dict exists $now $sink]} {
          lappend times [dict get $now $sink]
        }
      }
      if {[llength $times] == [llength $sinks]
          && abs([tcl::mathop::+ {*}$times] / [llength $times] - $goal) <= $before} {
        continue
      }
      $input disconnect
      $input connect $old
      if {$reach_buffer ne ""} {
        set reach_net [[$reach_buffer findITerm X] getNet]
        odb::dbInst_destroy $reach_buffer
        odb::dbNet_destroy $reach_net
      }
      incr undone
    }
    set least [tcl::mathfunc::min {*}$spread]
    set most [tcl::mathfunc::max {*}$spread]
    puts [format "clock: balance pass %d, goal %.3f ns, %d groups at %.3f to %.3f ns, %d moved, %d of them back" \
      $pass [expr {$goal * 1e9}] [llength $groups] [expr {$least * 1e9}] [expr {$most * 1e9}] $moved $undone]
  }
  # The far taps' buffers get their supplies before the estimate: a
  # netlist edit after it stops the next resizer command (EST-0104)
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match clock_reach_* [$inst getName]]} {
      incr kept
    }
  }
  if {$kept > 0} {
    global_connect
  }
  puts "clock: $kept far taps kept, each behind a buf_8 of its own"
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set reached 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {![string match u_quad* [get_full_name $pin]] && [dict exists $corners slow]} {
      incr reached
    }
  }
  if {$reached != $sink_count} {
    error "clock: core_clk reaches $reached of the top's $sink_count sinks after the balance"
  }
}

# The quad pins again, on the extracted wires of the first route (route
# ECO, first pass). The placement estimate does not see how the four
# branches route: in development run dev10b the pins were within 0.15 ns by
# estimate, and extracted the north pins came at 1.28 and 1.35 ns and the
# south ones at 1.56 and 1.60 ns, with the top's registers at 3.91 to
# 4.50 ns, which took the flat skew to 0.94 ns. Each pin gets buf_8 cells
# beside it, as long as that brings it nearer to its goal: the top
# registers' mean arrival less the insertion delay inside the quad from
# its slow view, and never later than the limit, which keeps the pin inside
# its budget of 1.8 ns with the 5% late derate.
proc align_quad_pins {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {![string match u_quad* [get_full_name $pin]] && [dict exists $corners slow]} {
      lappend times [dict get $corners slow]
    }
  }
  set goal [expr {min($limit, [tcl::mathop::+ {*}$times] / [llength $times] - [quad_internal_delay])}]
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
        -buffer_name ${name}_clk_align_$added -net_name ${name}_clk_align_$added]
      mark_clock_nets $cell
      set trial [quad_arrival $quad slow]
      if {abs($trial - $goal) > abs($arrival - $goal)} {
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
