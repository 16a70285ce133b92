# Placement fences for the units whose place the data flow fixes

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_cells {prefixes} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match "${prefix}/*" [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {$cells eq {}} {
    error "regions: no cells under $prefixes"
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# An exclusive fence for the cells given. The box, in um, shrinks onto
# whole sites and rows, or legal cells at its edge would stick out of it.
proc fence {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.48 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set x0 [expr {($x0 + $site - 1) / $site * $site}]
  set y0 [expr {($y0 + $row - 1) / $row * $row}]
  set x1 [expr {$x1 / $site * $site}]
  set y1 [expr {$y1 / $row * $row}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "regions: %-10s %5d cells %8.0f um2 in %.2f %.2f %.2f %.2f" $name [llength $cells] [cell_area $cells] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# The band between the packet buffers, less room along their pin rows for
# the buffer ports' capture registers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::floorplan(sram)} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *u_pbuf0/* [$inst getName]]} {
    set band_top [expr {[$box yMin] / double($dbu) - $::floorplan(pin_room)}]
  } else {
    set band_bottom [expr {[$box yMax] / double($dbu) + $::floorplan(pin_room)}]
  }
}
lassign $::floorplan(spine) spine_west spine_east
set west [expr {$spine_west + $::floorplan(halo)}]
set east [expr {$spine_east - $::floorplan(halo)}]
set band_height [expr {$band_top - $band_bottom}]
set density $::floorplan(fence_density)

# TS ingress against the west side of the band, where its bus leaves the
# mid channel, and the register file with its counters beside it, with room
# between them for the packet writer at the band's density. The writer has
# no fence: with only the 10 um gap between the two fences, its cells were
# placed in that gap and legalization after the global route's repair moved
# them up to 200 um, with its state flops' nets at 0.2 pF. In a fence of
# its own, 41 um wide over the band's height, the placement missed setup by
# 2.2 ns before repair, and in the ingress fence the writer was 0.5 ns
# short after the tree on the written pointers that the feeds read. The core reset synchronizer joins the register file's fence.
# Placed by its input pin at the foot of the spine, it had a tree branch of
# its own there, 0.5 ns later than the band's registers.
set ingress [unit_cells $::floorplan(ingress_units)]
set ingress_east [expr {$west + [cell_area $ingress] / ($density * $band_height)}]
fence ingress [list $west $band_bottom $ingress_east $band_top] $ingress
set writer_room [expr {[cell_area [unit_cells $::floorplan(writer_units)]] / ($density * $band_height)}]

set registers [unit_cells $::floorplan(register_units)]
set registers_west [expr {$ingress_east + $writer_room + 2 * $::floorplan(halo)}]
set registers_east [expr {$registers_west + [cell_area $registers] / ($density * $band_height)}]
fence registers [list $registers_west $band_bottom $registers_east $band_top] $registers

# AXI front end at the north end of the spine, in the corner where its bus
# comes in along the north margin
set axi [unit_cells $::floorplan(axi_units)]
set quad_top [expr {[lindex $::floorplan(u_quad0) 1] + $::floorplan(quad_height)}]
set axi_side [expr {max($::floorplan(axi_min), sqrt([cell_area $axi] / $density))}]
fence axi [list $west [expr {$quad_top - $axi_side}] [expr {$west + $axi_side}] $quad_top] $axi
