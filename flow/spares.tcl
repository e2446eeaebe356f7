# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

# Kinds in the order that a cluster is filled, largest first. The settings
# are global by name, since a flow may source this file inside a proc.
set ::spare_kinds {
  flop  sg13g2_sdfrbpq_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  and2  sg13g2_and2_1
  or2   sg13g2_or2_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  buf   sg13g2_buf_2
  inv   sg13g2_inv_1
}
set ::spare_tie_cell   sg13g2_tielo
set ::spare_tie_fanout 8

# Kinds that the cells beyond one a cluster go to, in turn, and the clock
# net of the spare flops (none: the clock pin is tied too)
set ::spare_extra_kinds {nand2 inv nor2 buf flop mux2 and2 or2 xor2}
set ::spare_flop_clock  ""

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
proc spare_is_logic {master} {
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]]}]
}

proc spare_is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]}]
}

# Free intervals of every row height, as a dict from the row's y to a sorted
# list of {x_min x_max orient x_origin}, all in database units. Filler
# cells count as free.
proc spare_free_sites {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site}] [$row getOrient] $x]
  }
  set first  [lindex $rows 0]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set offset [expr {$first % $height}]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[spare_is_filler [$inst getMaster]] || ![$inst isPlaced]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set taken {}
  foreach box $boxes {
    set y [expr {[$box yMin] - (([$box yMin] - $offset) % $height)}]
    for {} {$y < [$box yMax]} {incr y $height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  set free {}
  dict for {y segments} $rows {
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set intervals {}
    foreach segment [lsort -integer -index 0 $segments] {
      lassign $segment start end orient origin
      set cursor $start
      foreach span $used {
        lassign $span low high
        if {$high <= $cursor || $low >= $end} continue
        if {$low > $cursor} {
          lappend intervals [list $cursor $low $orient $origin]
        }
        set cursor [expr {max($cursor, $high)}]
      }
      if {$cursor < $end} {
        lappend intervals [list $cursor $end $orient $origin]
      }
    }
    dict set free $y $intervals
  }
  return $free
}

# ----------------------------------------------------------------------------
# Cluster plan
# ----------------------------------------------------------------------------
# Logic is binned at 10 um and centres are tried on a 20 um lattice. A bin
# counts as covered when its far corner lies within the reach less the
# spread of a cluster's own cells, so every logic cell ends within the
# reach of a spare of every kind. Centres are chosen greedily, most newly
# covered bins first, among lattice points with room for a whole cluster:
# free sites over the given width within 20 um of the point, and in one
# piece for a flop.
proc plan_spare_clusters {{reach 150.0} {spread 14.0} {room 70.0}} {
  global spare_kinds
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bin   10.0
  set step  20.0
  set limit [expr {$reach - $spread - $bin / sqrt(2.0)}]

  # logic bins
  set logic {}
  foreach inst [$block getInsts] {
    if {![spare_is_logic [$inst getMaster]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
    set row    [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
    dict incr logic "$column $row"
  }
  if {![dict size $logic]} {
    error "plan_spare_clusters: no placed logic cell in [$block getName]"
  }

  # free width and longest free piece in each bin
  set free_width {}
  set free_piece {}
  dict for {y intervals} [spare_free_sites] {
    set row [expr {int($y / $dbu / $bin)}]
    foreach interval $intervals {
      lassign $interval start end
      set x $start
      while {$x < $end} {
        set column [expr {int($x / $dbu / $bin)}]
        set edge   [expr {min($end, int(($column + 1) * $bin * $dbu))}]
        dict incr free_width "$column $row" [expr {$edge - $x}]
        if {![dict exists $free_piece "$column $row"] || [dict get $free_piece "$column $row"] < $end - $start} {
          dict set free_piece "$column $row" [expr {$end - $start}]
        }
        set x $edge
      }
    }
  }
  set piece [[[ord::get_db] findMaster [dict get $spare_kinds flop]] getWidth]

  # candidates with room
  set box 2
  set reach_bins [expr {int(ceil($limit / $bin))}]
  set candidates {}
  set die [$block getDieArea]
  for {set x [expr {$step / 2}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $step}]} {
    for {set y [expr {$step / 2}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $step}]} {
      set column [expr {int($x / $bin)}]
      set row    [expr {int($y / $bin)}]
      set width 0
      set longest 0
      for {set i -$box} {$i < $box} {incr i} {
        for {set j -$box} {$j < $box} {incr j} {
          set key "[expr {$column + $i}] [expr {$row + $j}]"
          if {[dict exists $free_width $key]} {
            incr width [dict get $free_width $key]
            set longest [expr {max($longest, [dict get $free_piece $key])}]
          }
        }
      }
      if {$width < $room * $dbu || $longest < $piece} continue
      set covers {}
      for {set i -$reach_bins} {$i <= $reach_bins} {incr i} {
        for {set j -$reach_bins} {$j <= $reach_bins} {incr j} {
          set key "[expr {$column + $i}] [expr {$row + $j}]"
          if {![dict exists $logic $key]} continue
          set dx [expr {($column + $i + 0.5) * $bin - $x}]
          set dy [expr {($row + $j + 0.5) * $bin - $y}]
          if {hypot($dx, $dy) <= $limit} {
            lappend covers $key
          }
        }
      }
      if {[llength $covers]} {
        lappend candidates [list $x $y $covers]
      }
    }
  }

  # greedy cover, with each candidate's count of uncovered bins kept up
  set gains {}
  set owners {}
  set index 0
  foreach candidate $candidates {
    lappend gains [llength [lindex $candidate 2]]
    foreach key [lindex $candidate 2] {
      dict lappend owners $key $index
    }
    incr index
  }
  set uncovered $logic
  set centres {}
  while {[dict size $uncovered]} {
    set best -1
    set best_gain 0
    set index 0
    foreach gain $gains {
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
      incr index
    }
    if {$best < 0} {
      error "plan_spare_clusters: [dict size $uncovered] logic bins lie beyond $limit um of any point with room, such as [lindex [dict keys $uncovered] 0]"
    }
    foreach key [lindex $candidates $best 2] {
      if {![dict exists $uncovered $key]} continue
      dict unset uncovered $key
      foreach owner [dict get $owners $key] {
        lset gains $owner [expr {[lindex $gains $owner] - 1}]
      }
    }
    lappend centres $best
  }

  # Drop a centre whose bins the others cover too, and let two centres give
  # way to one candidate that covers every bin that only they cover.
  set changed 1
  while {$changed} {
    set changed 0
    set count {}
    foreach chosen $centres {
      foreach key [lindex $candidates $chosen 2] {
        dict incr count $key
      }
    }
    foreach chosen $centres {
      set needed 0
      foreach key [lindex $candidates $chosen 2] {
        if {[dict get $count $key] == 1} {
          set needed 1
          break
        }
      }
      if {!$needed} {
        set centres [lsearch -all -inline -not -exact $centres $chosen]
        set changed 1
        break
      }
    }
    if {$changed} continue
    foreach first $centres {
      lassign [lindex $candidates $first] x1 y1 covers1
      foreach second $centres {
        lassign [lindex $candidates $second] x2 y2 covers2
        if {$second <= $first || hypot($x1 - $x2, $y1 - $y2) > 2 * $limit} continue
        set lost {}
        foreach key $covers1 {
          dict incr lost $key
        }
        foreach key $covers2 {
          dict incr lost $key
        }
        set needed {}
        dict for {key times} $lost {
          if {[dict get $count $key] == $times} {
            lappend needed $key
          }
        }
        set index 0
        foreach candidate $candidates {
          lassign $candidate x y
          if {hypot($x - ($x1 + $x2) / 2, $y - ($y1 + $y2) / 2) <= $limit && [spare_reaches $x $y $needed $bin $limit]} {
            set centres [lsearch -all -inline -not -exact $centres $first]
            set centres [lsearch -all -inline -not -exact $centres $second]
            lappend centres $index
            set changed 1
            break
          }
          incr index
        }
        if {$changed} break
      }
      if {$changed} break
    }
  }
  set kept [lmap chosen $centres {lrange [lindex $candidates $chosen] 0 1}]
  set kept [lsort -real -index 0 [lsort -real -index 1 $kept]]
  puts "plan_spare_clusters: [llength $kept] clusters cover [dict size $logic] logic bins within $limit um"
  return $kept
}

proc spare_reaches {x y keys bin limit} {
  foreach key $keys {
    lassign $key column row
    if {hypot(($column + 0.5) * $bin - $x, ($row + 0.5) * $bin - $y) > $limit} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Nearest free place to (x, y) for a cell of the given width, on a site of
# its row; the interval is split so that the place is taken.
proc spare_take_site {free_name x y width site} {
  upvar 1 $free_name free
  set best ""
  set best_cost 1e30
  foreach row_y [lsort -integer -command [list spare_by_distance $y] [dict keys $free]] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $best_cost} break
    set index 0
    foreach interval [dict get $free $row_y] {
      lassign $interval start end orient origin
      set first [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      set last  [expr {$origin + int(floor(double($end - $width - $origin) / $site)) * $site}]
      if {$last >= $first} {
        set want  [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
        set place [expr {min(max($want, $first), $last)}]
        set cost  [expr {hypot($place + $width / 2 - $x, $dy)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $index $place $orient]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "spare_take_site: no free site for a cell of width $width"
  }
  lassign $best row_y index place orient
  set intervals [dict get $free $row_y]
  lassign [lindex $intervals $index] start end orient origin
  set pieces {}
  if {$place > $start} {
    lappend pieces [list $start $place $orient $origin]
  }
  if {$place + $width < $end} {
    lappend pieces [list [expr {$place + $width}] $end $orient $origin]
  }
  dict set free $row_y [lreplace $intervals $index $index {*}$pieces]
  return [list $place $row_y $orient]
}

proc spare_by_distance {y first second} {
  return [expr {abs($first - $y) - abs($second - $y)}]
}

proc spare_create {block master name location} {
  lassign $location x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Every cluster gets one cell of each kind. Further cells, up to the count
# (1% of the block's cells after insertion and at least 200 by default),
# go round the clusters kind by kind.
proc insert_spare_clusters {centres {count 0}} {
  global spare_kinds spare_tie_cell spare_tie_fanout
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]

  # count and share per cluster
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [spare_is_filler [$inst getMaster]]} continue
    incr cells
  }
  set clusters [llength $centres]
  set kinds    [dict size $spare_kinds]
  if {$count == 0} {
    set count [expr {$clusters * $kinds}]
    while {$count < max(200, ceil(0.01 * ($cells + $count * 1.4)))} {
      incr count
    }
  }
  set plan {}
  for {set index 0} {$index < $clusters} {incr index} {
    dict for {kind master} $spare_kinds {
      dict set plan $index $kind 1
    }
  }
  set extra_kinds $::spare_extra_kinds
  for {set extra 0} {$extra < $count - $clusters * $kinds} {incr extra} {
    set index [expr {$extra % $clusters}]
    set kind  [lindex $extra_kinds [expr {($extra / $clusters) % $kinds}]]
    dict set plan $index $kind [expr {[dict get $plan $index $kind] + 1}]
  }

  # cells, ties and nets
  set free [spare_free_sites]
  set tie_master [$db findMaster $spare_tie_cell]
  foreach term [$tie_master getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set tie_pin [$term getName]
    }
  }
  set created {}
  set offset 0
  set index 0
  foreach centre $centres {
    set label [format c%02d $index]
    set x [expr {round([lindex $centre 0] * $dbu)}]
    set y [expr {round([lindex $centre 1] * $dbu)}]
    set inputs {}
    dict for {kind master_name} $spare_kinds {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < [dict get $plan $index $kind]} {incr copy} {
        set location [spare_take_site free $x $y [$master getWidth] $site]
        set offset [expr {max($offset, hypot([lindex $location 0] + [$master getWidth] / 2 - $x, [lindex $location 1] - $y))}]
        set inst [spare_create $block $master spare_${label}_${kind}_$copy $location]
        lappend created $inst
        foreach iterm [$inst getITerms] {
          if {$kind eq "flop" && $::spare_flop_clock ne "" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect [$block findNet $::spare_flop_clock]
          } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set location [spare_take_site free $x $y [$tie_master getWidth] $site]
      set tie [spare_create $block $tie_master spare_${label}_tie_$ties $location]
      set net [odb::dbNet_create $block spare_${label}_tie_${ties}_net]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend created $tie
      incr ties
    }
    incr index
  }

  # The tree builder must stay free to take a spare flop, so flops alone
  # are left without dont_touch.
  foreach inst $created {
    if {[[$inst getMaster] getName] ne [dict get $spare_kinds flop]} {
      $inst setDoNotTouch 1
    }
  }

  # Legalize the new cells alone: every other placed cell is locked for
  # the placer and given back its status after it.
  set new {}
  foreach inst $created {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # The spares stay FIRM, so that a later legalization by the caller works
  # round them instead of moving them out of their clusters.
  foreach inst $created {
    $inst setPlacementStatus FIRM
  }

  puts "insert_spare_clusters: [llength $created] cells in $clusters clusters, $count spares and [expr {[llength $created] - $count}] tie cells"
  puts [format "insert_spare_clusters: farthest spare %.1f um from its centre" [expr {$offset / double($dbu)}]]
  return $created
}
