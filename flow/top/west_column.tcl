# West column
# The host port, the AHB interface with its crossing, the BIST controller and
# the reset synchronizers are kept in a region west of the slice rows, next
# to their pins. The region is inclusive, so port and repair buffers may
# still join them there. Members are found by module name, and by the name
# of a west-edge port for registers that synthesis named after one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set slice_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gwf_slice"} {
    set slice_west [expr {min($slice_west, [[$inst getBBox] xMin])}]
  }
}
# The east edge sits on a site boundary, or the legalizer leaves cells
# across it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_east [expr {$slice_west - round($::env(TOP_SLICE_CHANNEL) * $dbu)}]
set column_east [expr {[$core xMin] + ($column_east - [$core xMin]) / $site_width * $site_width}]

set region [odb::dbRegion_create $block west_column]
odb::dbBox_create $region [$core xMin] [$core yMin] $column_east [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region west_column]

set members 0
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  if {[regexp {^(u_host_port|u_control)\.} $name]
      || [regexp {^(host|ahb)_[a-z0-9_]+(\\?\[[0-9]+\\?\])?_reg$} $name]} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      continue
    }
    $group addInst $inst
    incr members
  }
}

# A clock gate goes with its registers. The host port's source gate clocks
# the crossbar source registers, which sit in the spine; kept in the column,
# it drove its tree over 110 um and came out 160 ps late after the tree.
foreach inst $gates {
  set inside 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    incr loads
    if {[[$iterm getInst] getGroup] eq $group} {
      incr inside
    }
  }
  if {2 * $inside > $loads} {
    $group addInst $inst
    incr members
  } else {
    puts "West column: [$inst getName] stays with its registers, $inside of $loads in the column"
  }
}
puts [format "West column: %.2f um wide, %d instances" \
  [expr {double($column_east - [$core xMin]) / $dbu}] $members]
