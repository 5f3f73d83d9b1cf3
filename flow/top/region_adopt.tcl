# West column members added after global placement
# The legalizer keeps every cell that is not a member out of the region, so
# port buffers and repair buffers that the resizer put inside it would have
# to leave the column. They join the region's group instead.
set block [ord::get_db_block]
set region [$block findRegion west_column]
if {$region eq "NULL"} {
  utl::error FLW 960 "west_column region not found"
}
set group [$block findGroup west_column]
set box [lindex [$region getBoundaries] 0]

set adopted 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]
      || [$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    $group addInst $inst
    incr adopted
  }
}
puts "West column: $adopted cells joined the column"
