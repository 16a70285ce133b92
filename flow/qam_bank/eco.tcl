# Route ECO on the extracted parasitics

# Repair before routing works on estimates. In make-signoff-2 the routed
# block then missed setup by 0.126 ns through fanout buffers that the
# estimates had passed, hold by 0.022 ns at packet buffer data pins, and the
# capacitance limit on two register file nets across the spine. Here the
# routed block is extracted, the AXI tree is trimmed to its core partners,
# and slew, capacitance, setup and hold are repaired on those parasitics.
# Only new and resized cells move, and only the nets they touch are routed
# again. Every other wire stays as the first route left it.
source [file join $::env(BANK_FLOW) .. common scan.tcl]
source [file join $::env(BANK_FLOW) clock_tree.tcl]
set block [ord::get_db_block]

# Sign-off reads the kit's nominal extraction with 12% more capacitance at
# the slow corner and 12% less at the fast one. The repair here sees the
# same, one SPEF for each corner. On nominal capacitance alone, the first
# trial left a setup path through heavily loaded fanout buffers at +0.30 ns
# that sign-off then read at -0.21 ns.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/5_2_route_eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
clock_report routed
report_transfer routed

# Pins of every net, and place and type of every cell, before the changes
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# AXI tree against its core partners, on the extracted wires
tune_axi_delay
report_transfer tuned

# Repair
# Sign-off extracts the slow corner with 12% more capacitance and the fast
# one with 12% less, and the second route moves the touched wires again, so
# slew and capacitance keep 20% and the slacks 0.1 ns in hand. The packet
# buffers ask 0.35 ns of hold at their data pins, and the hold repair is the
# last change to those nets.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.1 -match_cell_footprint -verbose

# Only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed, or whose cells moved or changed type, lose their
# wires and are routed again. The rest keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted routed wires taken out"
# Overflow that the incremental route leaves goes on to the detailed
# router rather than stopping the flow, and sign-off's DRC judges the result.
global_route -end_incremental -congestion_iterations 30 -allow_congestion -verbose
detailed_route {*}$::all_args
set rounds 0
while {$rounds < 3 && [repair_antennas]} {
  detailed_route {*}$::all_args
  incr rounds
}

# No extraction after the last route, because extract_parasitics drops the
# router's minimum-area patches from the database.
foreach corner {slow fast} {
  file delete $::env(RESULTS_DIR)/5_2_route_eco_$corner.spef
}
