# Design rule margins and antenna diodes at the quads' edges

# Sign-off reads the slow corner with 12% more wire capacitance than the
# flow's extraction, so slew and capacitance get 20% to spare. The margins
# are set only here, because placement reads the same variables.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# The 28 um gap between a north quad and its packet buffer carries the
# spine's west-side buses on Metal4 and Metal5. With 15% of those layers
# held back, the frozen outline left three overflows there (GRT-0116), while
# the layers are 13% and 6% used overall, so the upper layers keep only 5%.
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

# The tree builder gives its nets a non-default rule of double spacing.
# Over a packet buffer only TopMetal1 runs upright, with a capacity of two
# in a routing cell there. In the first global route of make-signoff-3, 29
# of the 51 overflowing cells after five rounds lay on two tree nets that
# cross a memory, and its 30 rounds of rerouting sent signal nets round the
# quads on detours of several millimetres. The tree's nets are routed at
# the default width and spacing.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
puts "grt: non-default rule taken off $stripped clock nets"

# The quad's abstract carries no antenna values, so the repair cannot see
# the gates behind a quad's inputs or the diffusion behind its outputs. A
# diode goes beside every quad input and beside every gate that a quad
# drives, before the first global route.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  upvar diodes diodes diode_master diode_master block block
  set diode [odb::dbInst_create $block $diode_master "quad_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach quad [$block getInsts] {
  if {[[$quad getMaster] getName] ne "qam_quad"} {
    continue
  }
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "grt: $diodes antenna diodes at the quads' edges"

detailed_placement
check_placement -verbose
global_connect
