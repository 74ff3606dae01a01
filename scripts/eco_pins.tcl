# Pins of the ECO revision against the base's, read from both DEF files: the
# stream pins on the west edge at the spine's height in the base's order, and
# every other signal pin exactly as the base has it

# Signal pins of a DEF: name -> {layer x0 y0 x1 y1 x y orient}, in database units
proc def_pins {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$file has no PINS section"
  }
  set pins {}
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
    if {[regexp {USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
      error "$file: pin $name has no shape or place"
    }
    dict set pins $name [list $layer $x0 $y0 $x1 $y1 $x $y $orient]
  }
  return $pins
}

# Faults of the ECO's pins, given the spine's span in um and the DEF's units
proc eco_pin_faults {eco_def base_def pattern count spine_low spine_high dbu} {
  set faults {}
  set eco [def_pins $eco_def]
  set base [def_pins $base_def]

  # Stream pins: on the west edge inside the spine, in the base's order
  set base_order {}
  set eco_order {}
  dict for {name pin} $base {
    if {[string match $pattern $name]} {
      lappend base_order [list [lindex $pin 5] $name]
    }
  }
  dict for {name pin} $eco {
    if {![string match $pattern $name]} continue
    lassign $pin layer x0 y0 x1 y1 x y
    set y_um [expr {$y / double($dbu)}]
    if {$x > $dbu} {
      lappend faults [format "pins: %s stands %.2f um inside the west edge" $name [expr {$x / double($dbu)}]]
    }
    if {$y_um < $spine_low || $y_um > $spine_high} {
      lappend faults [format "pins: %s at y = %.2f um is off the spine (%.2f to %.2f um)" $name $y_um $spine_low $spine_high]
    }
    lappend eco_order [list $y $name]
  }
  if {[llength $eco_order] != $count} {
    lappend faults "pins: [llength $eco_order] stream pins, not $count"
  }
  set base_order [lmap entry [lsort -integer -index 0 $base_order] {lindex $entry 1}]
  set eco_order [lmap entry [lsort -integer -index 0 $eco_order] {lindex $entry 1}]
  for {set i 0} {$i < [llength $base_order]} {incr i} {
    if {[lindex $base_order $i] ne [lindex $eco_order $i]} {
      lappend faults "pins: stream pin [expr {$i + 1}] from the south is [lindex $eco_order $i], where the base's order from the west has [lindex $base_order $i]"
      break
    }
  }

  # Every other pin as the base has it
  dict for {name pin} $base {
    if {[string match $pattern $name]} continue
    if {![dict exists $eco $name]} {
      lappend faults "pins: $name is missing"
    } elseif {[dict get $eco $name] ne $pin} {
      lappend faults "pins: $name moved from {$pin} to {[dict get $eco $name]}"
    }
  }
  dict for {name pin} $eco {
    if {![dict exists $base $name]} {
      lappend faults "pins: $name is new"
    }
  }
  return $faults
}

# Clock nets (USE CLOCK) of a DEF with their connections and wires, and the
# cell of every instance on them
proc def_clock_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set components {}
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  foreach {-> name master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} [string range $text $start $end]] {
    dict set components $name $master
  }
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  set nets {}
  foreach entry [split [string range $text $start $end] ";"] {
    if {[string first "USE CLOCK" $entry] < 0} continue
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    set cells {}
    foreach {-> inst} [regexp -all -inline {\( (\S+) \S+ \)} $entry] {
      if {$inst ne "PIN" && [dict exists $components $inst]} {
        lappend cells $inst [dict get $components $inst]
      }
    }
    dict set nets $name [list [string trim $entry] $cells]
  }
  return $nets
}

# Faults of the ECO's clock nets against the base's: every clock net with the
# same connections and wires, and every instance on it with the same cell
proc clock_net_faults {eco_def base_def} {
  set faults {}
  set eco [def_clock_nets $eco_def]
  set base [def_clock_nets $base_def]
  if {[dict size $base] == 0} {
    lappend faults "clock: the base has no clock nets"
  }
  dict for {name net} $base {
    if {![dict exists $eco $name]} {
      lappend faults "clock: net $name is missing"
      continue
    }
    lassign $net base_text base_cells
    lassign [dict get $eco $name] eco_text eco_cells
    if {$base_cells ne $eco_cells} {
      lappend faults "clock: an instance on net $name changed its cell or connection"
    } elseif {$base_text ne $eco_text} {
      lappend faults "clock: net $name has other wires"
    }
  }
  dict for {name net} $eco {
    if {![dict exists $base $name]} {
      lappend faults "clock: net $name is new"
    }
  }
  return $faults
}

# Every pin of a DEF against another's (the faster top against the base top):
# a fault for each pin missing, moved or added, except the pins listed in added
proc same_pin_faults {def_file base_def {added {}}} {
  set pins [def_pins $def_file]
  set base [def_pins $base_def]
  set faults {}
  dict for {name pin} $base {
    if {![dict exists $pins $name]} {
      lappend faults "pins: $name is missing"
    } elseif {[dict get $pins $name] ne $pin} {
      lappend faults "pins: $name is {[dict get $pins $name]}, where the base top has {$pin}"
    }
  }
  dict for {name pin} $pins {
    if {![dict exists $base $name] && $name ni $added} {
      lappend faults "pins: $name is not in the base top"
    }
  }
  return $faults
}
