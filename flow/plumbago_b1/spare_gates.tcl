# Spare cells of revision B0 as gates: the free spares by kind, taken
# nearest first within reach, and the functions built from them

# Free spares by kind: the master's function and drive, or core_flop and
# register_flop by the clock that B0 gave the flop. A spare is free while
# every signal input (a flop's D) is on a tie net, so a later session sees
# what an earlier one took.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin ne "D"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  set kind [lindex [split $master _] 0]
  if {$kind eq "SDFHx1"} {
    set kind [expr {[string match *_register_flop* $name] ? "register_flop" : "core_flop"}]
  }
  dict lappend spares $kind $inst
}
set used [dict create]
set touched [dict create]
set net_count 0
if {![info exists net_prefix]} {
  set net_prefix eco_b1_
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nearest unused spare of a kind within reach of point, with its tied
# inputs freed
proc take {kind point} {
  global spares used eco_log dbu eco_reach
  lassign $point px py
  set best ""
  set best_distance 0
  foreach inst [dict get $spares $kind] {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance > $eco_reach * $dbu} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no spare $kind left within $eco_reach um"
  }
  dict set used [$best getName] [expr {$best_distance / double($dbu)}]
  puts $eco_log [format "%s %s %.1f" [$best getName] $kind [expr {$best_distance / double($dbu)}]]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
  return $best
}

proc new_net {} {
  global block net_count net_prefix
  incr net_count
  set net [odb::dbNet_create $block "$net_prefix$net_count"]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A spare gate of a kind near point, its inputs on nets in pin order; gives
# its output net
set pin_order {
  INVx2 {A} BUFx2 {A} NAND2x1 {A B} NOR2x1 {A B} NAND3x1 {A B C} NOR3x1 {A B C}
  AND2x2 {A B} OR2x2 {A B} AND4x1 {A B C D} OR4x1 {A B C D}
  AO21x1 {A1 A2 B} AOI21x1 {A1 A2 B} OAI21x1 {A1 A2 B} AO22x1 {A1 A2 B1 B2}
  XOR2x1 {A B} XNOR2x1 {A B}
}
proc gate {kind point inputs} {
  global pin_order
  set inst [take $kind $point]
  foreach pin [dict get $pin_order $kind] net $inputs {
    connect $inst $pin $net
  }
  set out [new_net]
  connect $inst Y $out
  return $out
}

# Functions of the fixed logic, each on the first kind left within reach
# that can give it, its spare inputs joined where it has more of them
proc gate_any {point options} {
  foreach option $options {
    lassign $option kind inputs
    if {[left $kind $point] > 0} {
      return [gate $kind $point $inputs]
    }
  }
  error "ECO: no spare for [lindex $options 0 0] or its alternatives within reach"
}
proc inv {point a} {
  gate_any $point [list [list INVx2 [list $a]] [list NAND2x1 [list $a $a]] [list NOR2x1 [list $a $a]]]
}
proc nor2 {point a b} {
  gate_any $point [list [list NOR2x1 [list $a $b]] [list AOI21x1 [list $a $a $b]] [list NOR3x1 [list $a $b $b]]]
}
proc or2 {point a b} {
  gate_any $point [list [list OR2x2 [list $a $b]] [list AO21x1 [list $a $a $b]] [list AO22x1 [list $a $a $b $b]] \
    [list OR4x1 [list $a $a $b $b]]]
}
proc and2 {point a b} {
  gate_any $point [list [list AND2x2 [list $a $b]] [list AND4x1 [list $a $a $b $b]]]
}
proc nand2 {point a b} {
  gate_any $point [list [list NAND2x1 [list $a $b]] [list NAND3x1 [list $a $b $b]] [list OAI21x1 [list $a $a $b]]]
}
proc nor3 {point a b c} {
  if {[left NOR3x1 $point] > 0} {
    return [gate NOR3x1 $point [list $a $b $c]]
  }
  nor2 $point [or2 $point $a $b] $c
}
# ~((a1 & a2) | b)
proc aoi21 {point a1 a2 b} {
  if {[left AOI21x1 $point] > 0} {
    return [gate AOI21x1 $point [list $a1 $a2 $b]]
  }
  nor2 $point [and2 $point $a1 $a2] $b
}
# (a1 & a2) | (b1 & b2)
proc ao22 {point a1 a2 b1 b2} {
  if {[left AO22x1 $point] > 0} {
    return [gate AO22x1 $point [list $a1 $a2 $b1 $b2]]
  }
  or2 $point [and2 $point $a1 $a2] [and2 $point $b1 $b2]
}
proc xnor2 {point a b} {
  if {[left XNOR2x1 $point] > 0} {
    return [gate XNOR2x1 $point [list $a $b]]
  }
  inv $point [gate XOR2x1 $point [list $a $b]]
}

# Terms are {net polarity}: the term's value is the net, or its complement
# for polarity -. An OR of terms is built from whichever kinds are left,
# widest first: OR and NOR gates take true terms, AND and NAND gates take
# complemented ones (an AND of nets is the complement of the OR of their
# complements), and a 2-input function on a 3-input AO, AOI or OAI cell has
# its first two inputs joined.
set or_kinds {
  + {{OR4x1 4 +} {NOR3x1 3 -} {OR2x2 2 +} {NOR2x1 2 -} {AO21x1 2 + join} {AO22x1 2 + pairs} {AOI21x1 2 - join}}
  - {{AND4x1 4 -} {NAND3x1 3 +} {NAND2x1 2 +} {AND2x2 2 -} {OAI21x1 2 + join}}
}
proc left {kind point} {
  global spares used eco_reach dbu
  lassign $point px py
  set count 0
  foreach inst [dict get $spares $kind] {
    lassign [centre $inst] x y
    if {![dict exists $used [$inst getName]] && abs($x - $px) + abs($y - $py) <= $eco_reach * $dbu} {
      incr count
    }
  }
  return $count
}
# Options for terms of one polarity, widest first, those that turn the
# polarity over ahead when the kinds that take the other polarity have more
# inputs left, so that both families of spares are drawn on
proc capacity {polarity point} {
  global or_kinds
  set inputs 0
  foreach option [dict get $or_kinds $polarity] {
    lassign $option kind width
    incr inputs [expr {[left $kind $point] * ($width - 1)}]
  }
  return $inputs
}
proc ranked_options {polarity point} {
  global or_kinds
  set other [expr {$polarity eq "+" ? "-" : "+"}]
  set turn [expr {[capacity $other $point] > [capacity $polarity $point]}]
  set first {}
  set second {}
  foreach option [dict get $or_kinds $polarity] {
    if {([lindex $option 2] ne $polarity) == $turn} {
      lappend first $option
    } else {
      lappend second $option
    }
  }
  concat $first $second
}
proc reduce_or {terms point} {
  global or_kinds
  while {[llength $terms] > 1} {
    set positive [lsearch -all -inline -index 1 -exact $terms +]
    set negative [lsearch -all -inline -index 1 -exact $terms -]
    set done 0
    foreach polarity [expr {[llength $positive] >= [llength $negative] ? {+ -} : {- +}}] {
      set group [expr {$polarity eq "+" ? $positive : $negative}]
      if {[llength $group] < 2} {
        continue
      }
      foreach option [ranked_options $polarity $point] {
        lassign $option kind width out_polarity form
        if {[left $kind $point] == 0 || $width > [llength $group]} {
          continue
        }
        set nets [lmap term [lrange $group 0 [expr {$width - 1}]] {lindex $term 0}]
        if {$form eq "join"} {
          set nets [list [lindex $nets 0] [lindex $nets 0] [lindex $nets 1]]
        } elseif {$form eq "pairs"} {
          set nets [list [lindex $nets 0] [lindex $nets 0] [lindex $nets 1] [lindex $nets 1]]
        }
        set out [gate $kind $point $nets]
        set rest {}
        foreach term $terms {
          if {[lsearch -exact [lrange $group 0 [expr {$width - 1}]] $term] < 0} {
            lappend rest $term
          }
        }
        set terms [linsert $rest 0 [list $out $out_polarity]]
        set done 1
        break
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      # One term of each polarity: turn one over
      lassign [lindex $terms 0] net polarity
      set terms [lreplace $terms 0 0 [list [inv $point $net] [expr {$polarity eq "+" ? "-" : "+"}]]]
    }
  }
  return [lindex $terms 0]
}
proc flip {term} {
  list [lindex $term 0] [expr {[lindex $term 1] eq "+" ? "-" : "+"}]
}
proc reduce_and {terms point} {
  flip [reduce_or [lmap term $terms {flip $term}] $point]
}
# A term as a net of the wanted polarity
proc net_of {term polarity point} {
  lassign $term net own
  if {$own eq $polarity} {
    return $net
  }
  inv $point $net
}


# A delay in front of a pin: a spare buffer, or else two inverters
proc delay_before {iterm point} {
  set net [$iterm getNet]
  if {[left BUFx2 $point] > 0} {
    set out [gate BUFx2 $point [list $net]]
  } else {
    set out [inv $point [inv $point $net]]
  }
  connect [$iterm getInst] [[$iterm getMTerm] getName] $out
}

# Routing of the touched nets: they lose their wires and are routed again.
# A clock net is never among them, so the clock nets keep B0's wires.
proc route_touched {drc_report} {
  global touched min_layer max_layer
  foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK"} {
      error "ECO: clock net [$net getName] was touched"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # The router rerouted clock nets beside the new wires, so their wires are
  # fixed while it runs
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWireType] eq "ROUTED"} {
      $net setWireType FIXED
      lappend clock_nets $net
    }
  }
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $drc_report -droute_end_iter 64
  foreach net $clock_nets {
    $net setWireType ROUTED
  }
  set touched [dict create]
}
