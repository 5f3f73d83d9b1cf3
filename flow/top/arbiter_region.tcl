# Arbiter region
# Each output's arbiter takes a request from all seven inputs and sends
# grants back to all of them, so its place is where the farthest of them is
# nearest. Left to the placer, the arbiters, credit counters and ownership
# registers of all seven outputs sit at x 140 to 190 um (top-route-8):
# slice 5's request crossed 190 um of spine before its arbiter, and the
# requests were the worst class after the tree (-79.4 ps). This keeps their
# registers in a box in the middle of the spine during global placement,
# centred on the mean x of the seven request sources (the slices' req_*
# pins and the west column's east edge). region_adopt.tcl removes the box
# before the first legalization. At 48 x 32 um (top-route-10) the requests
# read -62.2 ps after the tree, but global routing overflowed over the
# north slice row, so place.mk sets the width to 0, which leaves the
# arbiters to the placer.
proc arbiter_region_members {} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[odb::dbIntProperty_find $inst crossbar_band] ne "NULL"
        || [odb::dbIntProperty_find $inst slice_pin] ne "NULL"
        || [odb::dbIntProperty_find $inst slice_reset] ne "NULL"} continue
    set name [$inst getName]
    if {[regexp {^gen_output\\?\[[0-9]\\?\]\.u_output_port\.} $name]
        || [regexp {^(held_[a-z]+|grant_valid)(\\?\[[0-9]+\\?\])*_reg$} $name]} {
      lappend members $inst
    }
  }
  return $members
}

proc arbiter_region {} {
  if {$::env(TOP_ARBITER_WIDTH) == 0} {
    puts "Arbiter region: none"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  # Sources: each slice's request pins, and the west column
  set xs {}
  set spine_low [$core yMin]
  set spine_high [$core yMax]
  foreach slice [crossbar_slices] {
    set sum 0
    set count 0
    foreach iterm [$slice getITerms] {
      if {![string match req_* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set sum [expr {$sum + $x}]
      incr count
    }
    if {!$count} {
      utl::error FLW 986 "[$slice getName] has no placed req_* pins"
    }
    lappend xs [expr {$sum / $count}]
    set box [$slice getBBox]
    if {[$slice getOrient] eq "R0"} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
  }
  set column [$block findRegion west_column]
  if {$column eq "NULL"} {
    utl::error FLW 987 "west_column region not found"
  }
  lappend xs [[lindex [$column getBoundaries] 0] xMax]
  set centre [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$xs]] / [llength $xs]}]
  set width [expr {round($::env(TOP_ARBITER_WIDTH) * $dbu)}]
  set height [expr {round($::env(TOP_ARBITER_HEIGHT) * $dbu / $row_height) * $row_height}]
  set x_low [expr {round(($centre - $width / 2.0) / $site_width) * $site_width}]
  set y_low [expr {($spine_low + $spine_high - $height) / 2}]
  set y_low [expr {[$core yMin] + ($y_low - [$core yMin]) / $row_height * $row_height}]
  set members [arbiter_region_members]
  if {![llength $members]} {
    utl::error FLW 988 "no arbiter registers found"
  }
  set region [odb::dbRegion_create $block arbiters]
  odb::dbBox_create $region $x_low $y_low [expr {$x_low + $width}] [expr {$y_low + $height}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region arbiters]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Arbiter region: %d registers in x %.1f to %.1f um, y %.1f to %.1f um (sources' mean x %.1f um)" \
    [llength $members] [expr {double($x_low) / $dbu}] [expr {double($x_low + $width) / $dbu}] \
    [expr {double($y_low) / $dbu}] [expr {double($y_low + $height) / $dbu}] [expr {$centre / $dbu}]]
}
