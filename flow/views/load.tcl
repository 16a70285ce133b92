# Libraries by corner, the design, and its parasitics where given

set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}

if {[info exists ::env(VIEWS_ODB)]} {
  read_db $::env(VIEWS_ODB)
} else {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
}

foreach corner $corners {
  set spef VIEWS_SPEF_$corner
  if {[info exists ::env($spef)]} {
    read_spef -corner $corner $::env($spef)
  }
}
