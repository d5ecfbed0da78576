# Shared tie cells, after global placement
# The floorplan gives every constant pin a tie cell of its own, about 5,600 of them, nearly all on the reset pins of
# flops that have no reset. Here the constant pins of each kind are grouped by location, eight to a group (the
# Liberty fanout limit), and one tie of each group drives them all from the middle of its group. Detailed
# placement legalizes the moved ties. Ties that drive a port are left alone.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_band [expr {40 * $micron}]
set tie_reach [expr {80 * $micron}]

proc tie_net {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tie_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    set net [tie_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    foreach load [tie_loads $net] {
      set box [[$load getInst] getBBox]
      lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Groups of loads
  # Loads are visited in bands 40 um high, west to east and back again, and cut into groups of eight. A group also
  # ends where the next load lies more than 80 um from its first, so that no tie net grows long.
  set keyed {}
  foreach load $loads {
    lassign $load iterm x y
    set row [expr {$y / $tie_band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $load]
  }
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set load [lindex $entry 2]
    if {[llength $group] > 0} {
      lassign [lindex $group 0] first first_x first_y
      set distance [expr {abs([lindex $load 1] - $first_x) + abs([lindex $load 2] - $first_y)}]
      if {[llength $group] == $tie_fanout || $distance > $tie_reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  # One tie for each group
  # The first ties are kept and moved to the middle of their group, and the rest are removed with their nets.
  if {[llength $groups] > [llength $ties]} {
    utl::error FLW 921 "$master_name: [llength $groups] groups for [llength $ties] ties."
  }
  set kept [lrange $ties 0 [expr {[llength $groups] - 1}]]
  set spare [lrange $ties [llength $groups] end]
  foreach group $groups tie $kept {
    set net [tie_net $tie]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr x $load_x
      incr y $load_y
    }
    set count [llength $group]
    set width [[$tie getMaster] getWidth]
    $tie setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count}]
    $tie setPlacementStatus PLACED
  }
  foreach tie $spare {
    set net [tie_net $tie]
    if {[llength [tie_loads $net]] > 0} {
      utl::error FLW 920 "[$tie getName] still drives [llength [tie_loads $net]] pins."
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "Tie cells: $master_name [llength $ties] driving [llength $loads] pins, now [llength $kept]"
}
