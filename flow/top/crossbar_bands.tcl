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
# The host's multiplexer feeds the egress stage registers in the west
# column. Unbanded, it gathered 1,500 cells and the ends of all six slice
# buses at x 160 to 180 um, the worst spot of the global route. It gets a
# band of its own in the middle of the spine under the first slice column,
# with each bit at the x of the same bit in the first column's bands, so
# the slice buses end where they already end.
#
# crossbar_preplace runs after the first global placement. It finds the
# combinational cells that feed one band's outputs and no other band's,
# places them in the band and holds them FIRM, so the timing-driven
# placement arranges the rest around them. Buffers stay free: synthesis
# buffers each select bit into a chain of BUFx2 that fans out to 256
# gates, and held in the band that chain was the worst setup path after
# the tree. Once free, the placer's repair builds the select trees again
# from the placed gates. A region placer with the bands as regions stalled
# at 82% overflow. crossbar_regions runs before detailed placement and
# makes each band a region, so the legalizer and every later step keep the
# cells in it.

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

# Rows between two levels of a bit's cells: the four levels, each
# staggered over four rows, take the band's depth
proc crossbar_level_step {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {round($::env(TOP_CROSSBAR_BAND) * [$block getDbUnitsPerMicron] / $row_height)}]
  return [expr {max(2, $rows / 16)}]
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

# Host band: the middle of the spine under the first slice column
proc crossbar_host_band {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [expr {round($::env(TOP_CROSSBAR_BAND) * $dbu / $row_height) * $row_height}]
  set spine_low [$core yMin]
  set spine_high [$core yMax]
  set x_low [$core xMax]
  set x_high [$core xMin]
  foreach slice [crossbar_slices] {
    set box [$slice getBBox]
    if {[$slice getOrient] eq "R0"} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
    if {[$box xMin] < $x_low} {
      set x_low [$box xMin]
      set x_high [$box xMax]
    }
  }
  set bottom [expr {($spine_low + $spine_high - $height) / 2}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]
  return [list $x_low $bottom $x_high [expr {$bottom + $height}]]
}

# Bands in order: one a slice, then the host. Each entry holds the band's
# name, its box, the side its output gates face, and per bit the pin that
# the band drives and the x that the bit is spread by.
proc crossbar_bands {} {
  set block [ord::get_db_block]
  set bands {}
  set first_column {}
  foreach slice [crossbar_slices] {
    set pins {}
    set xs {}
    for {set bit 0} {$bit < 256} {incr bit} {
      set iterm [$slice findITerm "xbar_in_data\[$bit\]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 980 "[$slice getName]/xbar_in_data\[$bit\] is not connected"
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins $iterm
      lappend xs $x
    }
    if {[$slice getOrient] eq "R0"} {
      set side high
    } else {
      set side low
    }
    lappend bands [list [$slice getName] [crossbar_band $slice] $side $pins $xs]
    if {$first_column eq "" || [[$slice getBBox] xMin] < [lindex $first_column 0]} {
      set first_column [list [[$slice getBBox] xMin] $xs]
    }
  }
  set pins {}
  for {set bit 0} {$bit < 256} {incr bit} {
    set register [$block findInst [format {u_host_port.egress_stage_data\[%d\]_reg} $bit]]
    if {$register eq "NULL" || [$register findITerm D] eq "NULL"
        || [[$register findITerm D] getNet] eq "NULL"} {
      utl::error FLW 983 "host egress stage register of bit $bit not found"
    }
    lappend pins [$register findITerm D]
  }
  lappend bands [list host [crossbar_host_band] low $pins [lindex $first_column 1]]
  return $bands
}

proc crossbar_preplace {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bands [crossbar_bands]

  # Bands reached by each cell, and the bit and depth it was first met at
  set reach {}
  set place {}
  set index 0
  foreach band $bands {
    lassign $band name box side pins xs
    set seen {}
    set frontier {}
    for {set bit 0} {$bit < 256} {incr bit} {
      lappend frontier [list [[lindex $pins $bit] getNet] $bit 0 [lindex $xs $bit]]
    }
    while {[llength $frontier]} {
      set next {}
      foreach entry $frontier {
        lassign $entry net bit depth x
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "OUTPUT"} continue
          set inst [$iterm getInst]
          set cell [$inst getName]
          if {![crossbar_combinational $inst] || [dict exists $seen $cell]} continue
          dict set seen $cell 1
          dict lappend reach $cell $index
          if {![dict exists $place $cell]} {
            dict set place $cell [list $bit $depth $x]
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

  # Each bit's cells stand together, the output gate nearest the band's
  # output side and each level further in, with neighbouring bits staggered
  # over four rows. The levels take the band's depth in equal steps.
  # The bits follow their pins' order at an even pitch across the band.
  # Spread in proportion to the pins' x, they followed the pins' clusters
  # (up to 27 pins in 3 um): in slice 0's band of top-route-15, cells
  # covered 50 to 85% of the busiest 5 um of the band's depth in the 3 um
  # columns under the clusters and 37% on average elsewhere, and 80% of the
  # markers that detailed routing left there after five rounds lay in those
  # columns.
  set step [crossbar_level_step]
  set ranks {}
  foreach band $bands {
    set order [lsort -real -indices [lindex $band 4]]
    set rank [lrepeat [llength $order] 0]
    set position 0
    foreach bit $order {
      lset rank $bit $position
      incr position
    }
    lappend ranks $rank
  }
  set counts [lrepeat [llength $bands] 0]
  dict for {cell targets} $reach {
    if {[llength $targets] != 1} continue
    set inst [$block findInst $cell]
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    set index [lindex $targets 0]
    lassign [lindex $bands $index] name box side
    lassign $box x_low y_low x_high y_high
    lassign [dict get $place $cell] bit depth pin_x
    set margin [expr {2 * $row_height}]
    set x [expr {$x_low + $margin + [lindex $ranks $index $bit] / 255.0
      * ($x_high - $x_low - 2 * $margin)}]
    set rows_in [expr {$step * (4 * min($depth, 3) + $bit % 4) + 1}]
    if {$side eq "high"} {
      set y [expr {$y_high - $rows_in * $row_height}]
    } else {
      set y [expr {$y_low + ($rows_in - 1) * $row_height}]
    }
    set y [expr {max($y_low, min($y_high - $row_height, $y))}]
    set width [[$inst getMaster] getWidth]
    set x [expr {round(max($x_low, min($x_high - $width, $x - $width / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbIntProperty_create $inst crossbar_band $index
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  foreach band $bands count $counts {
    if {$count == 0} {
      utl::error FLW 981 "no crossbar cells found for [lindex $band 0]"
    }
    puts "Crossbar band of [lindex $band 0]: $count cells"
  }

  # Select copies
  # Each copy of an output port's select register drives one segment of its
  # band. Left free, the placer kept it beside the port's arbiter, 160 to
  # 270 um from the band (run top-route-5), so it is placed among its loads.
  set copies [lrepeat [llength $bands] 0]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set loads [crossbar_register_loads $inst]
    set targets {}
    foreach load $loads {
      set property [odb::dbIntProperty_find $load crossbar_band]
      if {$property eq "NULL"} {
        set targets {}
        break
      }
      dict set targets [$property getValue] 1
    }
    if {[dict size $targets] != 1 || [llength $loads] < 2} continue
    set index [lindex [dict keys $targets] 0]
    lassign [lindex [lindex $bands $index] 1] x_low y_low x_high y_high
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {round(max($x_low, min($x_high - $width, $x / [llength $loads] - $width / 2)))}]
    set y [expr {$y_low + round(($y / [llength $loads] - $y_low) / $row_height) * $row_height}]
    set y [expr {max($y_low, min($y_high - $row_height, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbIntProperty_create $inst crossbar_band $index
    lset copies $index [expr {[lindex $copies $index] + 1}]
  }
  foreach band $bands count $copies {
    puts "Crossbar band of [lindex $band 0]: $count select registers"
  }
}

# Input pins that a register drives, through buffers and inverters; empty
# when it drives a port. The next flop of its scan chain does not count.
proc register_load_pins {inst} {
  set pins {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getBTerms]]} {
        return {}
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
          set output [[$load findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend pins $iterm
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Cells that a register drives
proc crossbar_register_loads {inst} {
  return [lmap iterm [register_load_pins $inst] {$iterm getInst}]
}

# Shared source cells
# A crossbar input bit that some bands read inverted goes through one
# inverter that serves all of them. Left free, the placer put it at the
# middle of its loads: in run top-route-6 the worst crossbar path ran from
# slice 5's pin at x 351 um west to its inverter at x 187 um and back east
# to slice 2's band at x 422 um, 770 ps in the top. Each such cell is
# placed at its source pin, on the slice side of the source slice's band,
# so that every band's branch starts at the pin.
proc crossbar_source_preplace {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bands [crossbar_bands]
  set step [crossbar_level_step]
  set index 0
  set placed 0
  foreach slice [crossbar_slices] {
    lassign [lindex $bands $index] name box side
    lassign $box x_low y_low x_high y_high
    foreach iterm [$slice getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"
          || ![string match xbar_out_* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set frontier [list [$iterm getNet]]
      set cells {}
      while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
          foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
              lappend next [[$inst findITerm Y] getNet]
            } elseif {[string match INV* $master]
                && [odb::dbIntProperty_find $inst crossbar_band] eq "NULL"} {
              lappend cells $inst
            }
          }
        }
        set frontier $next
      }
      foreach inst $cells {
        set rows_in [expr {$step * ($placed % 8) + 2}]
        if {$side eq "high"} {
          set y [expr {$y_high - $rows_in * $row_height}]
        } else {
          set y [expr {$y_low + ($rows_in - 1) * $row_height}]
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {round(max($x_low, min($x_high - $width, $pin_x - $width / 2)))}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        odb::dbIntProperty_create $inst crossbar_band $index
        incr placed
      }
    }
    incr index
  }
  puts "Crossbar source cells: $placed placed at their slices' output pins"
}

# Slice port registers
# A register that drives only input pins of one slice (the incoming flit's
# VC, cfg_valid, the slice's copy of the grant register) is placed at its
# first pin, beside the slice's band, as the reset register is. Left to
# the placer, slice 2's sat 154 to 219 um from its pins in run
# top-route-6. The top's own grant register feeds the arbiters too, so it
# stays free.
proc slice_port_register_preplace {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set slices [crossbar_slices]
  set placed 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]
        || [odb::dbIntProperty_find $inst slice_reset] ne "NULL"
        || [odb::dbIntProperty_find $inst slice_pin] ne "NULL"
        || [odb::dbIntProperty_find $inst crossbar_band] ne "NULL"} continue
    set pins [slice_register_pins $inst]
    if {![llength $pins]} continue
    set slice [[lindex $pins 0] getInst]
    lassign [[lindex $pins 0] getAvgXY] found x y
    lassign [crossbar_band $slice] x_low y_low x_high y_high
    if {[$slice getOrient] eq "R0"} {
      set y $y_high
    } else {
      set y [expr {$y_low - $row_height}]
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus FIRM
    odb::dbIntProperty_create $inst slice_pin 1
    incr placed
  }
  puts "Slice port registers: $placed placed at their slices' pins"
}

# Input pins of one slice that a register drives; empty when it drives
# anything else.
proc slice_register_pins {inst} {
  set pins [register_load_pins $inst]
  set slices [lsort -unique [lmap iterm $pins {$iterm getInst}]]
  if {[llength $slices] != 1 || [[[lindex $slices 0] getMaster] getName] ne "gwf_slice"} {
    return {}
  }
  return $pins
}

# Slice reset registers
# Each slice's reset register stands at that slice's rst_n pin, in the row
# between the slice and its band, so the slice's reset tree starts beside
# it. Left to the placer, two of them sat 90 um along the spine, drawn by
# the scan chain.
proc slice_reset_preplace {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set placed 0
  foreach slice [crossbar_slices] {
    set pin [$slice findITerm rst_n]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      utl::error FLW 984 "[$slice getName]/rst_n is not connected"
    }
    # The scan flop has only QN, so an inverter stands between it and the pin
    set cells {}
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend cells [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 985 "[$slice getName]/rst_n is not driven by a register"
    }
    lappend cells [$driver getInst]
    lassign [$pin getAvgXY] found x y
    lassign [crossbar_band $slice] x_low y_low x_high y_high
    if {[$slice getOrient] eq "R0"} {
      set y $y_high
    } else {
      set y [expr {$y_low - $row_height}]
    }
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      set x [expr {$x - $width}]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      odb::dbIntProperty_create $cell slice_reset 1
    }
    incr placed
  }
  puts "Slice reset registers: $placed placed at their slices' rst_n pins"
}

# Band blockages for global placement
# Global placement counts a fixed cell's area at the target density, so a
# band whose own cells cover 12% of it still took other cells up to the
# density: in top-route-17's placement, cells that are not the band's own
# (registers that feed the band, repair buffers, output port registers)
# covered more of each band than its own, up to 276 um2 against 189 um2 in
# slice 0's band, and more than half of the host band's hot spot at x 143
# to 193 um, where detailed routing's last markers lay. A hard placement
# blockage over each band keeps global placement's other cells out; the
# band's own cells are fixed by then. crossbar_regions takes the blockages
# off before the first legalization, and the regions keep the other cells
# out from then on.
proc crossbar_blockages {} {
  set block [ord::get_db_block]
  set made 0
  foreach band [crossbar_bands] {
    odb::dbBlockage_create $block {*}[lindex $band 1]
    incr made
  }
  puts "Crossbar bands: $made placement blockages for global placement"
}

proc crossbar_regions {} {
  set block [ord::get_db_block]
  set groups {}
  foreach band [crossbar_bands] {
    lassign $band name box
    set region [odb::dbRegion_create $block crossbar_$name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    lappend groups [odb::dbGroup_create $region crossbar_$name]
  }
  set boxes [lmap band [crossbar_bands] {lindex $band 1}]
  set removed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "Crossbar regions: $removed band blockages removed"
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
  foreach inst [$block getInsts] {
    if {[odb::dbIntProperty_find $inst slice_reset] ne "NULL"
        || [odb::dbIntProperty_find $inst slice_pin] ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "Crossbar regions: $members cells"
}
