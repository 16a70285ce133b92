# Netlists of a routed database, without and with supply pins

read_db $::env(VIEWS_ODB)

# Fill and other cells without a signal pin stay out of both netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST)
