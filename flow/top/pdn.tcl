# Top power grid: rails in the standard-cell area, M8 and M9 over the whole
# die, and dense M7 straps over every slice that reach its M5 supply pins
# through fourteen M6 rows per rail, 4.94 um apart, and one more pair at the
# slice's middle. The slice's own drop falls with the number of feed rows
# (two per rail gave 4.9% against its 0.75% share, six 1.47% and twelve
# 0.78%), and its sign-off is fed at the fourteen. The top's drop is nearly
# all the slices' current: 0.288 um rows with wide vias, the middle pair,
# M7 every 2.7 um and 2 um M8 and M9 straps took it from 4.4% to 1.2%. The
# rows take about 12% of the M6 tracks over the slice rows and leave the
# rest to the crossbar.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell area and top straps
# The M5 to M8 stacks take at most two cut rows, which keeps their M6 and M7
# landings small where the crossbar runs along the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]
set slice_low $core_high
set slice_high $core_low
set slice_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "gwf_slice"} {
    set box [$inst getBBox]
    set slice_low [expr {min($slice_low, double([$box yMin]) / $dbu)}]
    set slice_high [expr {max($slice_high, double([$box yMax]) / $dbu)}]
    set slice_height [expr {double([$master getHeight]) / $dbu}]
  }
}
if {$slice_height == 0.0} {
  utl::error FLW 950 "no gwf_slice instance for the slice grid"
}
set slice_halo 0.3

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0

# The rows between a slice row and the die edge hold the link port buffers.
# Their M5 straps stop at the slice, so each strip gets a narrow M8 pair of
# its own, and the wide M8 pairs stay between the two strips.
set south_strip [expr {$slice_low - $slice_halo - $core_low}]
set north_strip [expr {$core_high - $slice_high - $slice_halo}]
foreach {strip offset} [list $south_strip 0.0 $north_strip [expr {$slice_high + $slice_halo - $core_low}]] {
  set width [expr {floor(($strip - 0.2) / 2 / 0.01) * 0.01}]
  if {$width < 0.2} {
    utl::error FLW 951 [format "outer strip of %.2f um is too narrow for its M8 pair" $strip]
  }
  set width [expr {min($width, 0.8)}]
  add_pdn_stripe -grid top -layer M8 -width $width -spacing 0.2 -pitch 10.0 -number_of_straps 1 \
    -offset [expr {$offset + ($strip - 2 * $width - 0.2) / 2}]
}
# M8 pairs: wide and dense over the two slice rows, which draw nearly all
# of the current, and sparser over the spine, where each M5 to M8 stack
# takes M6 and M7 tracks from the crossbar.
set row_pairs [expr {int(($slice_height - 5.0) / 6.0) + 1}]
set row_margin [expr {($slice_height - 6.0 * ($row_pairs - 1) - 5.0) / 2}]
foreach row_low [list $slice_low [expr {$slice_high - $slice_height}]] {
  add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -number_of_straps $row_pairs \
    -pitch 6.0 -offset [expr {$row_low - $core_low + $row_margin}]
}
set spine_first [expr {$slice_low + $slice_height - $core_low + 2.0}]
set spine_last [expr {$slice_high - $slice_height - $core_low - 2.0 - 3.6}]
set spine_pairs [expr {int(($spine_last - $spine_first) / 12.0) + 1}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -number_of_straps $spine_pairs \
  -pitch [expr {($spine_last - $spine_first) / ($spine_pairs - 1)}] -offset $spine_first
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells gwf_slice \
  -halo [lrepeat 4 $slice_halo]
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.3 \
  -pitch [expr {$slice_height / 14}] -offset [expr {$slice_height / 28}]
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.3 -number_of_straps 1 -pitch $slice_height \
  -offset [expr {$slice_height / 2 - 0.438 + $slice_halo}]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.5 -pitch 2.7 -offset 0.6
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
