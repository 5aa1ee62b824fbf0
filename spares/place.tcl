source [file join [file dirname [info script]] .. flow settings.tcl]

set stage_dir [file join $build_dir spares]
set report_dir [file join $build_dir reports]
file mkdir $stage_dir $report_dir
source [setting SPARE_PLAN_TCL [file join $build_dir plan.tcl]]

set_thread_count $threads
load_libraries
read_db [setting SPARE_START [file join $root build eco2 eco btb.odb]]
set block [ord::get_db_block]
set db [ord::get_db]

# sites where an earlier round's spare had a pin that the held wiring shuts in
set blockages {}
set blocked_file [setting SPARE_BLOCKED ""]
if {$blocked_file ne "" && [file exists $blocked_file]} {
  set handle [open $blocked_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 5} {
      lappend blockages [odb::dbBlockage_create $block {*}[lrange $line 0 3]]
    }
  }
  close $handle
}
puts "spares: [llength $blockages] sites barred"

proc spare_fail {message} {
  error "spares: $message"
}

# rows, macros and logic cells of the start
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set start_places {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[llength $logic] == 0} {
  spare_fail "no logic cell in the start database"
}

# nearest point inside a row, along routes
proc nearest_row_point {x y} {
  global rows
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}]
    set py [expr {min(max($y, $y0), $y1 - 0.001)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

proc near_any {x y points radius} {
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $radius} {
      return 1
    }
  }
  return 0
}

# Grid points at the pitch over the core. One that falls on a macro or its
# keep-out has no row, so its group goes to the nearest row; a group with no
# logic cell within the pitch serves nothing and is left out.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set offset_x [expr {($core_x1 - $core_x0 - ($columns - 1) * $spare_pitch) / 2}]
set offset_y [expr {($core_y1 - $core_y0 - ($lines - 1) * $spare_pitch) / 2}]
set groups {}
set moved 0
set empty 0
set merged 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + $offset_x + $i * $spare_pitch}]
    set y [expr {$core_y0 + $offset_y + $j * $spare_pitch}]
    lassign [nearest_row_point $x $y] distance px py
    if {![near_any $px $py $logic $spare_pitch]} {
      incr empty
      continue
    }
    if {$distance > 0.5} {
      incr moved
      if {[near_any $px $py $groups [expr {$spare_pitch / 2}]]} {
        incr merged
        continue
      }
    }
    lappend groups [list $px $py $x $y]
  }
}
puts [format "spares: %d x %d grid at %.1f um, %d groups, %d moved off macros, %d merged, %d over no logic" \
  $columns $lines $spare_pitch [llength $groups] $moved $merged $empty]

# logic that the moved grid leaves beyond the pitch gets a group of its own
set added 0
foreach cell $logic {
  lassign $cell x y
  if {![near_any $x $y $groups $spare_pitch]} {
    lassign [nearest_row_point $x $y] distance px py
    lappend groups [list $px $py $x $y]
    incr added
  }
}
puts "spares: $added groups added where the grid leaves logic beyond the pitch"

# the groups' cells, each at its grid point until legalized, every other cell held in place
set kinds [concat [dict keys $spare_kinds] [dict keys $spare_ties]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set spares {}
set group_number 0

proc place_groups {points} {
  global block db kinds spare_kinds spare_ties core_x0 site_width spares group_number
  set new {}
  foreach point $points {
    lassign $point px py
    set name [format "spare_g%03d" $group_number]
    foreach kind $kinds {
      set cell [expr {[dict exists $spare_kinds $kind] ? [dict get $spare_kinds $kind cell] : [dict get $spare_ties $kind cell]}]
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        spare_fail "no master $cell"
      }
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      if {$inst eq "NULL"} {
        spare_fail "${name}_$kind exists already"
      }
      $inst setLocation [dbu [expr {$core_x0 + [snap_down [expr {$px - $core_x0}] $site_width]}]] [dbu $py]
      $inst setPlacementStatus PLACED
      lappend new [list $inst $group_number $kind $px $py]
    }
    incr group_number
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach spare $new {
    [lindex $spare 0] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  lappend spares {*}$new
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# logic cells beyond their kind's radius of every placed spare of that kind
proc uncovered {} {
  global spares logic spare_kinds
  set reach 0.0
  dict for {kind entry} $spare_kinds {
    set reach [expr {max($reach, [dict get $entry radius])}]
  }
  set members {}
  foreach spare $spares {
    lassign $spare inst number kind px py
    dict lappend members $number [list $kind {*}[centre $inst] $px $py]
  }
  set missed {}
  foreach cell $logic {
    lassign $cell x y
    set best {}
    dict for {number group} $members {
      lassign [lindex $group 0] kind gx gy px py
      if {abs($px - $x) + abs($py - $y) > $reach + 20} {
        continue
      }
      foreach member $group {
        lassign $member kind mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {![dict exists $best $kind] || $distance < [dict get $best $kind]} {
          dict set best $kind $distance
        }
      }
    }
    dict for {kind entry} $spare_kinds {
      if {![dict exists $best $kind] || [dict get $best $kind] > [dict get $entry radius]} {
        lappend missed $cell
        break
      }
    }
  }
  return $missed
}

place_groups $groups
for {set round 1} {1} {incr round} {
  set missed [uncovered]
  puts "spares: round $round, [llength $missed] logic cells beyond a kind's radius"
  if {[llength $missed] == 0} {
    break
  }
  if {$round == 4} {
    spare_fail "logic left beyond a kind's radius after $round rounds"
  }
  set points {}
  foreach cell $missed {
    lassign $cell x y
    if {![near_any $x $y $points $spare_allowance]} {
      lassign [nearest_row_point $x $y] distance px py
      lappend points [list $px $py $x $y]
    }
  }
  puts "spares: [llength $points] groups added at uncovered logic"
  place_groups $points
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# no start cell moved
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr shifted
  }
}
if {$shifted > 0 || [dict size $start_places] != [llength [$block getInsts]] - [llength $spares]} {
  spare_fail "$shifted start cells moved or changed"
}

# tie nets: every input on its group's tie cell, every output left open
for {set number 0} {$number < $group_number} {incr number} {
  set prefix [format "spare_g%03d" $number]
  foreach polarity {lo hi} {
    set net [odb::dbNet_create $block ${prefix}_$polarity]
    if {$net eq "NULL"} {
      spare_fail "net ${prefix}_$polarity exists already"
    }
    $net setSigType SIGNAL
  }
}
set worst_offset 0.0
set beyond 0
foreach spare $spares {
  lassign $spare inst number kind px py
  set prefix [format "spare_g%03d" $number]
  if {[dict exists $spare_ties $kind]} {
    set net [$block findNet ${prefix}_[dict get $spare_ties $kind net]]
    [$inst findITerm [dict get $spare_ties $kind output]] connect $net
  } else {
    set net [$block findNet ${prefix}_[dict get $spare_kinds $kind tie]]
    foreach pin [dict get $spare_kinds $kind inputs] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        spare_fail "[$inst getName] has no pin $pin"
      }
      $iterm connect $net
    }
  }
  lassign [centre $inst] cx cy
  set offset [expr {abs($cx - $px) + abs($cy - $py)}]
  set worst_offset [expr {max($worst_offset, $offset)}]
  incr beyond [expr {$offset > $spare_allowance}]
}
puts [format "spares: %d cells in %d groups, worst member %.2f um from its group point, %d beyond the %.1f um allowance" \
  [llength $spares] $group_number $worst_offset $beyond $spare_allowance]

# spare map and change list, orientations in the DEF's names
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set map [open [file join $report_dir spare_map.csv] w]
puts $map "# spare map of release 1.4, written by make spares (spares/place.tcl); lower-left corners in um"
puts $map "name,cell,kind,group,x_um,y_um,width_um,height_um,orient"
set changes [open [file join $report_dir spare_changes.txt] w]
foreach spare $spares {
  lassign $spare inst number kind
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $map [format "%s,%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%s" [$inst getName] [$master getName] $kind $number \
    [um [$box xMin]] [um [$box yMin]] [um [$master getWidth]] [um [$master getHeight]] [dict get $def_orient [$inst getOrient]]]
  puts $changes [format "add cell %s %s at %.3f %.3f %s" [$inst getName] [$master getName] \
    [um [$box xMin]] [um [$box yMin]] [dict get $def_orient [$inst getOrient]]]
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts $changes "add net [$net getName] [join [lsort $pins] { }]"
  }
}
close $map
close $changes

write_db [file join $stage_dir placed.odb]
write_def [file join $stage_dir placed.def]
puts "spares: placed"
