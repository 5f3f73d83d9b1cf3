# Region members added after global placement
# The legalizer keeps every cell that is not a member out of a region, so
# port buffers and repair buffers that the resizer put inside the west
# column would have to leave it. They join the region's group instead.
# A crossbar band takes no new members: it holds its multiplexer, its
# source inverters and its select copies, and every other cell that a step
# puts there is legalized out of it. Adopted, such cells covered more of
# the bands than the bands' own cells in top-route-17 (see the band
# blockages in crossbar_bands.tcl).
set block [ord::get_db_block]
if {[$block findRegion west_column] eq "NULL"} {
  utl::error FLW 960 "west_column region not found"
}

# The arbiter region only guides global placement. Kept as a region, the
# detailed placement's improvement passes moved 53 cells across its edges
# and the placement check failed (DPL-0008), so it is removed before the
# first legalization and its registers keep the places the placer gave them.
set arbiters [$block findRegion arbiters]
if {$arbiters ne "NULL"} {
  set group [$block findGroup arbiters]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $arbiters
  puts "Arbiter region removed after global placement"
}

# Crossbar bands become regions before the first legalization
if {[$block findRegion crossbar_u_slice0] eq "NULL"} {
  source $::env(TOP_FLOW_DIR)/crossbar_bands.tcl
  crossbar_regions
}

# Cells over a slice
# Global placement counts a slice as dense area but can still leave a few
# cells over it, and the legalizer searches for a site only near a cell's
# place. At a placement density of 0.33 it failed (DPL-0036) on ten link
# port and repair buffers left over slice 2, 5 to 15 um inside its east
# edge (run top-route-9). Each such cell goes to the nearest point just
# outside the slice, clamped into the core, where the legalizer starts its
# search. Where that is an outer strip at the die's edge, already full of
# link port buffers, the search must reach the spine or a channel, 30 um
# or more away, beyond the legalizer's default reach of 27 um (500 sites,
# 100 rows): top-route-12 failed so on the same ten cells, so place.mk
# gives the placement stage's legalization the reach that the later
# stages' legalization falls back to.
set core [$block getCoreArea]
set moved 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "gwf_slice"} continue
  set box [$slice getBBox]
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} continue
    set cell [$inst getBBox]
    set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$cx <= [$box xMin] || $cx >= [$box xMax] || $cy <= [$box yMin] || $cy >= [$box yMax]} continue
    set width [expr {[$cell xMax] - [$cell xMin]}]
    set height [expr {[$cell yMax] - [$cell yMin]}]
    lassign [$inst getLocation] x y
    set choices [list \
      [list [expr {$cx - [$box xMin]}] [expr {[$box xMin] - $width}] $y] \
      [list [expr {[$box xMax] - $cx}] [$box xMax] $y] \
      [list [expr {$cy - [$box yMin]}] $x [expr {[$box yMin] - $height}]] \
      [list [expr {[$box yMax] - $cy}] $x [$box yMax]]]
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "Cells over a slice: $moved moved to its nearest edge"

# A cell counts at its place drawn into the core. The resizer puts a buffer
# on a port's net at the port, outside the core, and such a cell, joining
# no region, was then legalized out of the west column to its east edge:
# the hold buffers of host_in_data after the tree stood 88 um from the pin
# and their input buffer (-121.5 ps by the probe after the tree, top-route-10).
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} continue
  set box [lindex [$region getBoundaries] 0]
  if {[string match crossbar_* [$region getName]]} continue
  set adopted 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]
        || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "[$region getName]: $adopted cells joined the region"
}
