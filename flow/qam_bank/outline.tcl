# Block outline and macro sites, derived from the quad abstract's size

set lef_file [open $::env(QUAD_LEF)]
set lef_text [read $lef_file]
close $lef_file
if {![regexp -indices {MACRO\s+qam_quad\s} $lef_text header] ||
    ![regexp -start [lindex $header 1] {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> quad_width quad_height]} {
  error "outline: no SIZE of qam_quad in $::env(QUAD_LEF)"
}

# Lengths are handled in nm so that every snap is exact
proc nm {um} {
  return [expr {wide(round($um * 1000.0))}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

set site_x [nm 0.48]
set track_y [nm 0.42]
set row_y [nm 3.78]
set quad_w [nm $quad_width]
set quad_h [nm $quad_height]
set channel [nm 40.0]
set spine_min [nm 840.0]
set margin_min [nm 50.0]
set margin_max [nm 60.0]

# The north and south margins grow until the 3:2 block leaves the spine its
# minimum. Past the largest margin the block is widened instead, within half
# a percent of 3:2.
set margin_y [snap_up $margin_min $track_y]
set west_x [snap_up $margin_min $site_x]
while {1} {
  set south_y $margin_y
  set north_y [snap_down [expr {$south_y + $quad_h + $channel}] $track_y]
  set die_h [snap_up [expr {$north_y + $quad_h + $margin_y}] $track_y]
  set die_w [snap_up [expr {$die_h * 3 / 2}] $site_x]
  set east_x [snap_down [expr {$die_w - $margin_min - $quad_w}] $site_x]
  set spine_w [expr {$east_x - $west_x - $quad_w}]
  if {$spine_w >= $spine_min} {
    break
  }
  if {$margin_y + $track_y > $margin_max} {
    set die_w [snap_up [expr {$die_w + $spine_min - $spine_w}] $site_x]
    set east_x [snap_down [expr {$die_w - $margin_min - $quad_w}] $site_x]
    set spine_w [expr {$east_x - $west_x - $quad_w}]
    break
  }
  set margin_y [expr {$margin_y + $track_y}]
}
set aspect [expr {double($die_w) / $die_h}]
if {abs($aspect - 1.5) > 0.0075} {
  error "outline: ${quad_width} x ${quad_height} um quads give a block of aspect [format %.4f $aspect], not 3:2"
}

# Rows start two rows and twenty sites inside the die edge
set core_x [expr {20 * $site_x}]
set core_y [expr {2 * $row_y}]

set spine_west [expr {$west_x + $quad_w}]
set spine_east $east_x
set spine_mid [expr {($spine_west + $spine_east) / 2}]
set channel_south [expr {$south_y + $quad_h}]
set channel_north $north_y
set channel_mid [expr {($channel_south + $channel_north) / 2}]

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

set ::floorplan(die_area) [list 0 0 [um $die_w] [um $die_h]]
# The core holds whole rows, as the floorplan would round it anyway
set core_top [expr {$core_y + (($die_h - 2 * $core_y) / $row_y) * $row_y}]
set ::floorplan(core_area) [list [um $core_x] [um $core_y] [um [expr {$die_w - $core_x}]] [um $core_top]]
set ::floorplan(quad_width) [um $quad_w]
set ::floorplan(quad_height) [um $quad_h]
set ::floorplan(margin_y) [um $south_y]
set ::floorplan(aspect) [format %.4f $aspect]
set ::floorplan(channel) [um [expr {$channel_north - $channel_south}]]
set ::floorplan(spine) [list [um $spine_west] [um $spine_east]]
set ::floorplan(spine_width) [um $spine_w]
set ::floorplan(spine_mid) [um $spine_mid]
set ::floorplan(channel_band) [list [um $channel_south] [um $channel_north]]
set ::floorplan(channel_mid) [um $channel_mid]
set ::floorplan(u_quad0) [list [um $west_x] [um $north_y] R0]
set ::floorplan(u_quad1) [list [um $east_x] [um $north_y] MY]
set ::floorplan(u_quad2) [list [um $west_x] [um $south_y] MX]
set ::floorplan(u_quad3) [list [um $east_x] [um $south_y] R180]

# Units by instance name, and the spacing rules for their placement
set ::floorplan(sram) RM_IHPSG13_1P_1024x64_c2_bm_bist
set ::floorplan(band_units) {u_ts_ingress u_fifo_reader u_packet_writer u_port0 u_port1 g_feed* u_registers u_counters}
set ::floorplan(ingress_units) {u_ts_ingress u_fifo_reader}
set ::floorplan(writer_units) {u_packet_writer}
set ::floorplan(register_units) {u_registers u_counters u_core_reset}
set ::floorplan(axi_units) {u_axi}
set ::floorplan(band_min) 150.0
set ::floorplan(band_density) 0.5
set ::floorplan(fence_density) 0.5
set ::floorplan(pin_room) 40.0
set ::floorplan(halo) 10.0
set ::floorplan(axi_min) 80.0

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  foreach key $::argv {
    puts $::floorplan($key)
  }
}
