source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 2_4_power

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# free spans of every row; rows already stop at the macro halos
set spans [dict create]
set orients [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
foreach y [dict keys $spans] {
  dict set spans $y [lsort -integer -index 0 [dict get $spans $y]]
}

# regions: rectangles in which consecutive rows have the same spans
set regions {}
set open_regions [dict create]
set previous ""
foreach y [lsort -integer [dict keys $spans]] {
  set signature [dict get $spans $y]
  if {$signature ne $previous} {
    foreach span $signature {
      lappend regions [list {*}$span $y [expr {$y + $row_height}]]
    }
    set first [expr {[llength $regions] - [llength $signature]}]
  } else {
    for {set index $first} {$index < [llength $regions]} {incr index} {
      lset regions $index 3 [expr {$y + $row_height}]
    }
  }
  set previous $signature
}

# macros by role, and the band that they span
set macro_boxes [dict create]
set macro_bottom [$core yMax]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set macro_boxes [macro_role [$inst getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    set macro_top [expr {max($macro_top, [$box yMax])}]
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc region_name {box} {
  global core macro_bottom macro_top middle
  lassign $box x0 x1 y0 y1
  if {$x0 == [$core xMin] && $x1 == [$core xMax]} {
    if {$y1 <= $macro_bottom} {
      return "south channel"
    }
    if {$y0 >= $macro_top} {
      return "north channel"
    }
    return spine
  }
  set row [expr {$y0 > $middle ? "north" : "south"}]
  if {$x0 == [$core xMin]} {
    return "$row west end"
  }
  if {$x1 == [$core xMax]} {
    return "$row east end"
  }
  return "$row gap"
}

# the spine between the outer edges of two macros holds the densest logic and gets the shorter distance
lassign $spare_dense_macros west_macro east_macro
set dense_from [lindex [dict get $macro_boxes $west_macro] 0]
set dense_to [lindex [dict get $macro_boxes $east_macro] 2]
set parts {}
foreach box $regions {
  set name [region_name $box]
  lassign $box x0 x1 y0 y1
  if {$name eq "spine"} {
    lappend parts [list "spine west" $x0 $dense_from $y0 $y1 $spare_distance]
    lappend parts [list "spine centre" $dense_from $dense_to $y0 $y1 $spare_dense_distance]
    lappend parts [list "spine east" $dense_to $x1 $y0 $y1 $spare_distance]
  } else {
    lappend parts [list $name $x0 $x1 $y0 $y1 $spare_distance]
  }
}

# module centres: ny rows and nx columns a region, so that no point is further than D along x plus y
set centres {}
set worst 0.0
foreach part $parts {
  lassign $part name x0 x1 y0 y1 limit
  set width [expr {($x1 - $x0) / double([ord::microns_to_dbu 1])}]
  set height [expr {($y1 - $y0) / double([ord::microns_to_dbu 1])}]
  set limit [expr {$limit - $spare_allowance}]
  set ny [expr {int(ceil($height / $limit))}]
  set nx [expr {int(ceil($width / (2 * $limit - $height / $ny)))}]
  set reach [expr {($width / $nx + $height / $ny) / 2}]
  set worst [expr {max($worst, $reach)}]
  puts [format "spares: %-16s %8.1f x %6.1f um  D %5.1f  %2d x %d modules  reach %5.1f um" \
    $name $width $height [expr {$limit + $spare_allowance}] $nx $ny $reach]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend centres [list $name \
        [expr {$x0 + int(($x1 - $x0) * ($i + 0.5) / $nx)}] [expr {$y0 + int(($y1 - $y0) * ($j + 0.5) / $ny)}] \
        $x0 $x1 $y0 $y1]
    }
  }
}
if {[llength $centres] != $spare_modules} {
  error "the floorplan gives [llength $centres] spare modules, the plan $spare_modules"
}

# sites taken by taps and any other placed cell, a sorted list of spans a row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spans {y x0 x1} {
  global spans taken
  set free {}
  foreach span [dict get $spans $y] {
    lassign $span start end
    set start [expr {max($start, $x0)}]
    set end [expr {min($end, $x1)}]
    if {$start >= $end} {
      continue
    }
    set blocked {}
    if {[dict exists $taken $y]} {
      set blocked [lsort -integer -index 0 [dict get $taken $y]]
    }
    foreach cut $blocked {
      lassign $cut cut_start cut_end
      if {$cut_end <= $start || $cut_start >= $end} {
        continue
      }
      if {$cut_start > $start} {
        lappend free [list $start $cut_start]
      }
      set start [expr {max($start, $cut_end)}]
    }
    if {$start < $end} {
      lappend free [list $start $end]
    }
  }
  return $free
}

# a module's strips: the first at the free sites nearest the centre, each later one in a row beside those
# already used, where it brings the centre of the module's box nearest the planned one
proc strip_length {strip} {
  global db site_width
  set length 0
  foreach {role master} $strip {
    incr length [expr {$role eq "gap" ? $site_width : [[$db findMaster $master] getWidth]}]
  }
  return $length
}

proc place_module {strips cx cy x0 x1 y0 y1} {
  global spans site_width row_height core
  set window [ord::microns_to_dbu 40]
  set box {}
  set used {}
  set places {}
  foreach strip $strips {
    set length [strip_length $strip]
    set best ""
    foreach y [dict keys $spans] {
      if {$y < $y0 || $y + $row_height > $y1 || [lsearch $used $y] >= 0} {
        continue
      }
      if {[llength $used] && [lsearch $used [expr {$y - $row_height}]] < 0 && [lsearch $used [expr {$y + $row_height}]] < 0} {
        continue
      }
      if {![llength $used] && abs($y + $row_height / 2 - $cy) > $window} {
        continue
      }
      foreach span [free_spans $y [expr {max($x0, $cx - $window - $length)}] [expr {min($x1, $cx + $window + $length)}]] {
        lassign $span start end
        set first [expr {[$core xMin] + (($start - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        for {set x $first} {$x + $length <= $end} {incr x $site_width} {
          if {[llength $box]} {
            lassign $box bx0 by0 bx1 by1
            set ux [expr {(min($bx0, $x) + max($bx1, $x + $length)) / 2.0}]
            set uy [expr {(min($by0, $y) + max($by1, $y + $row_height)) / 2.0}]
          } else {
            set ux [expr {$x + $length / 2.0}]
            set uy [expr {$y + $row_height / 2.0}]
          }
          set cost [expr {abs($ux - $cx) + abs($uy - $cy)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
          }
        }
      }
    }
    if {$best eq ""} {
      error "no free span of [strip_length $strip] for a spare strip near $cx $cy"
    }
    lassign $best cost x y
    dict lappend ::taken $y [list $x [expr {$x + $length}]]
    lappend used $y
    if {[llength $box]} {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x + $length)}] [expr {max($by1, $y + $row_height)}]]
    } else {
      set box [list $x $y [expr {$x + $length}] [expr {$y + $row_height}]]
    }
    foreach {role master} $strip {
      if {$role ne "gap"} {
        lappend places $role $master $x $y
      }
      incr x [expr {$role eq "gap" ? $site_width : [[$::db findMaster $master] getWidth]}]
    }
  }
  lassign $box bx0 by0 bx1 by1
  set offset [expr {abs(($bx0 + $bx1) / 2.0 - $cx) + abs(($by0 + $by1) / 2.0 - $cy)}]
  return [list $offset $places]
}

# modules: every input on the tie cell's low output, outputs and the high output open
set module 0
set worst_offset 0.0
set report [open $::env(FLOW_RESULTS)/2_5_spares.tsv w]
puts $report "instance\tcell\tmodule\tregion\tx_um\ty_um"
foreach centre $centres {
  lassign $centre region cx cy x0 x1 y0 y1
  set tag [format %sm%03d $spare_prefix $module]
  set low [odb::dbNet_create $block ${tag}_lo]
  $low setSigType SIGNAL
  set members {}
  lassign [place_module $spare_strips $cx $cy $x0 $x1 $y0 $y1] offset places
  set worst_offset [expr {max($worst_offset, $offset)}]
  foreach {role master x y} $places {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_$role]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {$role eq "tie"} {
        if {[[$iterm getMTerm] getName] eq "LO"} {
          $iterm connect $low
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    puts $report [format "%s\t%s\t%d\t%s\t%.2f\t%.2f" [$inst getName] $master $module $region \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # repair must never resize, buffer or remove a spare
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  incr module
}
close $report
global_connect
set cells [llength [lsearch -all -inline -not -exact [lmap {role master} [concat {*}$spare_strips] { set role }] gap]]
set worst_offset [expr {$worst_offset / [ord::microns_to_dbu 1]}]
puts [format "spares: %d modules, %d cells, planned reach %.1f um, module centres at most %.2f um off plan" \
  $module [expr {$module * $cells}] $worst $worst_offset]
if {$worst_offset > $spare_allowance} {
  error "a spare module lies [format %.2f $worst_offset] um off its planned centre, over the allowance of $spare_allowance um"
}

save_stage 2_5_spares
