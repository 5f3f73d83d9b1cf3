# Region members added after global placement
# The legalizer keeps every cell that is not a member out of a region, so
# port buffers and repair buffers that the resizer put inside the west
# column or a crossbar band would have to leave it. They join the region's
# group instead. Clock tree cells stay out of the crossbar bands, whose only
# registers are the select copies placed there before.
set block [ord::get_db_block]
if {[$block findRegion west_column] eq "NULL"} {
  utl::error FLW 960 "west_column region not found"
}

# Crossbar bands become regions before the first legalization
if {[$block findRegion crossbar_u_slice0] eq "NULL"} {
  source $::env(TOP_FLOW_DIR)/crossbar_bands.tcl
  crossbar_regions
}

foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} continue
  set box [lindex [$region getBoundaries] 0]
  set banded [string match crossbar_* [$region getName]]
  set adopted 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]
        || [$inst getGroup] ne "NULL"} continue
    if {$banded && [string match clk* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "[$region getName]: $adopted cells joined the region"
}
