# Top power grid: TopMetal1 and TopMetal2 over the block, joined to the
# quads' TopMetal1 pins and to Metal5 straps over the packet buffers

source [file join [file dirname [info script]] outline.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pairs: each pitch holds one VDD and one VSS strap. The TopMetal2
# straps are wider than 5.0 um and run the die's width, so the kit's rule
# TM2.bR (TopMetal2 lines beside a line wider than 5.0 um, over a parallel
# run of more than 50 um, at least 5.0 um apart) sets their pair spacing.
set tm1_width 4.0
set tm1_pitch 50.16
set pair_spacing 3.0
set tm2_width 6.0
set tm2_pitch 50.4
set tm2_spacing 5.0
lassign $::floorplan(core_area) core_x0 core_y0

# The TopMetal1 pairs leave a gap around the spine's centre line for the
# clock trunk, and one TopMetal2 pair runs along the mid channel, whose rows
# would otherwise hang only on their Metal1 rails.
set tm1_pair [expr {2 * $tm1_width + $pair_spacing}]
set tm1_offset [expr {fmod($::floorplan(spine_mid) - $core_x0 + $tm1_pitch / 2.0 - $tm1_pair / 2.0, $tm1_pitch)}]
set tm2_pair [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_offset [expr {fmod($::floorplan(channel_mid) - $core_y0 - $tm2_pair / 2.0, $tm2_pitch)}]

# Block grid
define_pdn_grid -name block -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer TopMetal1 -width $tm1_width -spacing $pair_spacing \
  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid block -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

# Quads: their own TopMetal1 straps are the pins, reached from TopMetal2
define_pdn_grid -name quads -macro -cells qam_quad -grid_over_boundary
add_pdn_connect -grid quads -layers {TopMetal1 TopMetal2}

# Packet buffers: Metal5 straps cross their upright Metal4 supply pins
define_pdn_grid -name buffers -macro -cells $::floorplan(sram) -grid_over_boundary
add_pdn_stripe -grid buffers -layer Metal5 -width 2.4 -spacing 2.0 -pitch 16.8 -offset 4.2
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}
