# LEF abstract and timing models read back by OpenROAD

set top $::env(VIEWS_TOP)

foreach lef $::env(VIEWS_KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) holds no macro $top"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set signals {}
set supplies {}
foreach pin [$master getMTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    lappend supplies [$pin getName]
  } else {
    lappend signals [$pin getName]
  }
}
set signals [lsort $signals]
puts "lef $top $width x $height um, [llength $signals] signal pins, supplies [lsort $supplies]"
if {$width <= 0 || $height <= 0 || ![llength $signals] || ![llength $supplies]} {
  error "$top in $::env(VIEWS_LEF) is empty or has no supply pin"
}

# Every corner's model must offer exactly the LEF's pins
set lef_pins [lsort [concat $signals $supplies]]
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
  set corner [regsub {^.*_([a-z]+)\.lib$} $library {\1}]
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    error "$library has no cell $top in library ${top}_$corner"
  }
  set names [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]
  # A bus is listed once whole and once by its bits
  set pins [lsort [lmap name $names { expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name} }]]
  if {$pins ne $lef_pins} {
    set missing [lmap pin $lef_pins { expr {$pin in $pins ? [continue] : $pin} }]
    set extra [lmap pin $pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    error "$library: pins differ from the LEF (missing [lrange $missing 0 9], extra [lrange $extra 0 9])"
  }
  puts "liberty ${top}_$corner [llength $pins] pins"
}
