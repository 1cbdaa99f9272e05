# Keep-out and scan flops

source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round([lindex [vrd::site_size] 1] * $dbu)}]

lassign [vrd::core_box] core_llx core_lly core_urx core_ury
lassign [vrd::keepout_box] keepout_llx keepout_lly keepout_urx keepout_ury
puts "Keep-out: ([vrd::fmt $keepout_llx] [vrd::fmt $keepout_lly]) to ([vrd::fmt $keepout_urx] [vrd::fmt $keepout_ury]) um"

set x1 [expr {round($keepout_llx * $dbu)}]
set y1 [expr {round($keepout_lly * $dbu)}]
set x2 [expr {round($keepout_urx * $dbu)}]
set y2 [expr {round($keepout_ury * $dbu)}]

# Block placement in the keep-out and in the row below it
odb::dbBlockage_create $block $x1 [expr {$y1 - $row_height}] \
  [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]

# Block routing on M1 to M7
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}

# Cut the rows short of the keep-out, so that no tap or endcap lands in it.
# The row just below loses the same stretch, since its upper rail lies on
# the keep-out edge and is blocked there.
set cut 0
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSite]
  set row_top [expr {$origin_y + [$site getHeight]}]
  set row_end [expr {$origin_x + [$row getSiteCount] * [$row getSpacing]}]
  if {$row_top < $y1 || $row_end <= $x1} {
    continue
  }
  set sites [expr {($x1 - $origin_x) / [$row getSpacing]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
  }
  incr cut
}
puts "Keep-out: $cut rows cut at x = [vrd::fmt $keepout_llx] um"

# Swap the flops for their scan twins
source [file join [file dirname [info script]] scan_swap.tcl]
