# Slice rows
# Slices 0, 1, 2 form the north row at R0, with their links on the north
# edge and their spine ports facing south. Slices 3, 4, 5 form the south
# row mirrored about the x axis, so that their links face the south edge.
# Both rows end at the east outer strip, with equal channels between slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gwf_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 6} {
  utl::error FLW 941 "expected 6 gwf_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# The rows are mirror images about the middle of the die, so both outer
# strips are equal and the spine takes what the die height adds. Origins
# snap to 0.432 um in x (sites and M5 tracks), and place_macro puts every
# pin on a track, mirrored copies too.
set margin $::env(TOP_CORE_MARGIN)
set strip $::env(TOP_OUTER_STRIP)
set channel $::env(TOP_SLICE_CHANNEL)
set east [expr {$die_width - $margin - $strip}]
set south_y [expr {$margin + $strip}]
set north_y [expr {$die_height - $south_y - $slice_height}]

for {set k 0} {$k < 6} {incr k} {
  lassign [lindex $slices $k] name inst
  set column [expr {$k % 3}]
  set x [expr {$east - (3 - $column) * $slice_width - (2 - $column) * $channel}]
  set x [expr {floor($x / 0.432) * 0.432}]
  if {$k < 3} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Slice %s at %.3f %.3f %s" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Tracks under the slice pins, checked on one north-edge and one west-edge pin
# of every slice
proc on_track {value offset pitch} {
  set phase [expr {fmod($value - $offset + 1000 * $pitch, $pitch)}]
  return [expr {$phase < 0.001 || $pitch - $phase < 0.001}]
}
foreach entry $slices {
  set inst [lindex $entry 1]
  foreach {pin axis offset} {link_in_valid x 0.012 scan_in[0] y 0.012} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set box [$iterm getBBox]
    if {$axis eq "x"} {
      set value [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set value [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {![on_track $value $offset 0.048]} {
      utl::warn FLW 942 [format "%s/%s at %s %.4f is off the track grid" [$inst getName] $pin $axis $value]
    }
  }
}

# East strip
# The rows between the eastern slices and the die edge are 1.46 um long and
# hold no port and no logic of their own, but the global placer once left a
# register there that the legalizer could not bring back within its reach.
# Each row beside the slices is blocked between its two end caps.
set core [$block getCoreArea]
set cap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set east 0
set north_low [$core yMax]
set north_high [$core yMin]
set south_low [$core yMax]
set south_high [$core yMin]
foreach entry $slices {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set east [expr {max($east, [$box xMax])}]
  if {[$inst getOrient] eq "R0"} {
    set north_low [expr {min($north_low, [$box yMin])}]
    set north_high [expr {max($north_high, [$box yMax])}]
  } else {
    set south_low [expr {min($south_low, [$box yMin])}]
    set south_high [expr {max($south_high, [$box yMax])}]
  }
}
set west_edge [expr {$east + $halo + $cap}]
set east_edge [expr {[$core xMax] - $cap}]
if {$east_edge > $west_edge} {
  odb::dbBlockage_create $block $west_edge $north_low $east_edge $north_high
  odb::dbBlockage_create $block $west_edge $south_low $east_edge $south_high
}
