# Crossbar output bands
# Left alone, the placer gathers all seven output multiplexers in the middle
# of the spine, since each input bit's net is shortest when the seven gates
# that read it sit together. Every input bus then runs into the middle and
# every output bus back out, and global routing overflows there. Each
# slice's multiplexer is therefore placed in a band of the spine beside
# that slice, so the input buses run once along the spine and each output
# drops into its slice. The xbar_in_data pins take only the east half of
# the slice's edge, and the bits are spread over the band's whole width in
# pin order: with each bit under its pin, every input bit came down into
# 50 um and global routing overflowed most there.
#
# crossbar_preplace runs after the first global placement. It finds the
# combinational cells that feed one slice's xbar_in_data pins and no other
# slice's, places them in the band and holds them FIRM, so the timing-driven
# placement arranges the rest around them. A region placer with the bands
# as regions stalled at 82% overflow. crossbar_regions runs before detailed
# placement and makes each band a region, so the legalizer and every later
# step keep the cells in it.

proc crossbar_combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|ASYNC)} [$master getName]]}]
}

# Band of one slice: x span and the y range, one row clear of the slice
proc crossbar_band {slice} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [expr {round($::env(TOP_CROSSBAR_BAND) * $dbu / $row_height) * $row_height}]
  set box [$slice getBBox]
  if {[$slice getOrient] eq "R0"} {
    set top [expr {[$box yMin] - $row_height}]
    set top [expr {[$core yMin] + ($top - [$core yMin]) / $row_height * $row_height}]
    return [list [$box xMin] [expr {$top - $height}] [$box xMax] $top]
  }
  set bottom [expr {[$box yMax] + $row_height}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
  return [list [$box xMin] $bottom [$box xMax] [expr {$bottom + $height}]]
}

proc crossbar_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "gwf_slice"} {
      lappend slices $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
}

proc crossbar_preplace {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Slices reached by each cell, and the bit and depth it was first met at
  set reach {}
  set place {}
  set spans {}
  set index 0
  foreach slice [crossbar_slices] {
    set pin_low 1e12
    set pin_high -1e12
    set seen {}
    set frontier {}
    for {set bit 0} {$bit < 256} {incr bit} {
      set iterm [$slice findITerm "xbar_in_data\[$bit\]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 980 "[$slice getName]/xbar_in_data\[$bit\] is not connected"
      }
      lassign [$iterm getAvgXY] found x y
      set pin_low [expr {min($pin_low, $x)}]
      set pin_high [expr {max($pin_high, $x)}]
      lappend frontier [list [$iterm getNet] $bit 0 $x]
    }
    lappend spans [list $pin_low $pin_high]
    while {[llength $frontier]} {
      set next {}
      foreach entry $frontier {
        lassign $entry net bit depth x
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "OUTPUT"} continue
          set inst [$iterm getInst]
          set name [$inst getName]
          if {![crossbar_combinational $inst] || [dict exists $seen $name]} continue
          dict set seen $name 1
          dict lappend reach $name $index
          if {![dict exists $place $name]} {
            dict set place $name [list $bit $depth $x]
          }
          foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"
                && [$input getNet] ne "NULL"} {
              lappend next [list [$input getNet] $bit [expr {$depth + 1}] $x]
            }
          }
        }
      }
      set frontier $next
    }
    incr index
  }

  # Each bit's cells stand together, the output gate nearest the slice and
  # each level further into the spine, with neighbouring bits staggered
  # over four rows.
  set slices [crossbar_slices]
  set counts [lrepeat [llength $slices] 0]
  dict for {name targets} $reach {
    if {[llength $targets] != 1} continue
    set index [lindex $targets 0]
    set slice [lindex $slices $index]
    lassign [crossbar_band $slice] x_low y_low x_high y_high
    lassign [dict get $place $name] bit depth pin_x
    lassign [lindex $spans $index] pin_low pin_high
    set margin [expr {2 * $row_height}]
    set x [expr {$x_low + $margin + double($pin_x - $pin_low) / max(1.0, double($pin_high - $pin_low))
      * ($x_high - $x_low - 2 * $margin)}]
    set rows_in [expr {2 * (4 * min($depth, 3) + $bit % 4) + 1}]
    if {[$slice getOrient] eq "R0"} {
      set y [expr {$y_high - $rows_in * $row_height}]
    } else {
      set y [expr {$y_low + ($rows_in - 1) * $row_height}]
    }
    set y [expr {max($y_low, min($y_high - $row_height, $y))}]
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set x [expr {round(max($x_low, min($x_high - $width, $x - $width / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbIntProperty_create $inst crossbar_band $index
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  foreach slice $slices count $counts {
    if {$count == 0} {
      utl::error FLW 981 "no crossbar cells found for [$slice getName]"
    }
    puts "Crossbar band of [$slice getName]: $count cells"
  }
}

proc crossbar_regions {} {
  set block [ord::get_db_block]
  set slices [crossbar_slices]
  set groups {}
  foreach slice $slices {
    set region [odb::dbRegion_create $block crossbar_[$slice getName]]
    odb::dbBox_create $region {*}[crossbar_band $slice]
    $region setRegionType INCLUSIVE
    lappend groups [odb::dbGroup_create $region crossbar_[$slice getName]]
  }
  set members 0
  foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst crossbar_band]
    if {$property eq "NULL"} continue
    [lindex $groups [$property getValue]] addInst $inst
    $inst setPlacementStatus PLACED
    incr members
  }
  if {$members == 0} {
    utl::error FLW 982 "no crossbar band cells in the database"
  }
  puts "Crossbar regions: $members cells"
}
