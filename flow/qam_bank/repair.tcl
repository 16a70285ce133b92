# Setup repair after legalization, at the slow and the fast corner

# Configuration buses to the quads
# The register file drives the quads' cfg_ pins from its own flops, along
# up to 1.5 mm of the spine. In make-signoff-2 two such nets came out over
# the flops' 300 fF limit once routed, 40% above their placement estimate,
# which the repair's 20% margin could not cover. Every cfg_ net whose quad
# pin lies over 300 um from its driver gets a buf_8 beside the driver,
# which then drives the long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driven 0
foreach quad [$block getInsts] {
  if {[[$quad getMaster] getName] ne "qam_quad"} {
    continue
  }
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match cfg_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [string match sg13g2_buf_8 [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    if {abs($dx - $px) + abs($dy - $py) < 300 * $dbu} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
      -buffer_name cfg_driver -net_name cfg_long
    incr driven
  }
}
puts "repair: $driven configuration nets given a buf_8 at their driver"

# Quad outputs
# A quad drives its outputs from the registers at its pins through the
# quad's own small output buffers, and its model's limits let one drive a
# long wire: in development run dev10d u_quad2's sts_rebuild[0] drove
# 202 fF to the symbol feed at 1.04 ns of slew and missed setup there by
# 0.21 ns. Every quad output whose loads lie over 300 um from its pin gets a
# buf_8 beside the pin, which then drives the wire.
set buffered 0
foreach quad [$block getInsts] {
  if {[[$quad getMaster] getName] ne "qam_quad"} {
    continue
  }
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set far 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lassign [$other getAvgXY] found lx ly
        if {abs($lx - $px) + abs($ly - $py) > 300 * $dbu} {
          set far 1
        }
      }
    }
    if {!$far} {
      continue
    }
    # The buffers and their nets take different names: insert_buffer
    # numbers both from one count, so with one name buffer N and the next
    # call's net N coincide, and sign-off's reader then left 203 of those
    # nets partly annotated (development run dev13).
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
      -buffer_name quad_output_buffer -net_name quad_output
    incr buffered
  }
}
puts "repair: $buffered quad outputs given a buf_8 at their pin"

estimate_parasitics -placement
puts "repair: before"
report_worst_slack -max
report_tns

# Long wires that the resize step left, such as those behind the port
# buffers at the pins, get repeaters every 1,500 um, just over the 1,471 um
# below which the resizer warns that wire delay rises (RSZ-0065).
#
# The flow's reading holds test_mode low, and under that case analysis
# neither the port buffering nor the design repair touches its net. From a
# clean build (make-signoff-7), test_mode then drove its 63 loads, the four
# quads in the corners and the clock gates' test enables in the spine,
# straight from the pin at 4.5 ns of slew at the slow corner. So the
# design repair runs with test_mode free, and the case analysis comes back
# for the timing repair.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 1500
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Timing repair strings its own buffers (rebuffer*) that drive nothing but
# the next buffer along the long nets up the spine. We take those chains
# out, restore slew and capacitance, and repair once more. On the first full
# placement this took the worst slack from -0.60 to -0.54 ns. The repeaters
# of long wires look the same but keep their slew, so they stay.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "repair: [llength $chained] buffers in chains"

# remove_buffers with no names would strip every buffer
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_design -max_wire_length 1500
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
}

source [file join [file dirname [info script]] adopt.tcl]
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts "repair: after"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
