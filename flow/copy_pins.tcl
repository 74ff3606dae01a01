# Pins copied from another level's floorplan DEF ($pins_from_def): each port
# gets the same layer, shape and place, and is fixed, so that the pin placer
# that follows leaves it. Fails on a port that the DEF lacks, or the reverse,
# except the ports that the level lists as new (pins_added), which the pin
# placer places.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {![file exists $pins_from_def]} {
  error "copy pins: $pins_from_def is missing"
}
set text [read [set channel [open $pins_from_def]]]
close $channel
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "copy pins: no PINS section in $pins_from_def"
}
set copied {}
foreach entry [regexp -all -inline {\n\s+- [^;]*;} $section] {
  if {![regexp {^\s+- (\S+) \+ NET} $entry -> name]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;} \
        $entry -> layer x1 y1 x2 y2 x y]} {
    error "copy pins: can't read the pin entry of $name"
  }
  set name [string map {\\ ""} $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "copy pins: $name has no port here"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  lappend copied $name
}
set added {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $copied $name] >= 0} {
    continue
  }
  if {[info exists pins_added] && [lsearch -exact $pins_added $name] >= 0} {
    lappend added $name
    continue
  }
  error "copy pins: port $name is not in $pins_from_def"
}
if {[info exists pins_added] && [llength $added] != [llength $pins_added]} {
  error "copy pins: [llength $added] of the [llength $pins_added] new ports are new here"
}
puts "copy pins: [llength $copied] pins from $pins_from_def, [llength $added] new"
