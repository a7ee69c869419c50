# GLOBAL ROUTE REGIONS
# A spot where the detailed router needs more free tracks than the global router leaves:
# there the global route keeps a larger share of the layers from its own use, so that its
# guides carry the through wires round the spot and the pins inside it find their tracks.
# GRT_REGIONS (set per level in partition.mk) lists "x0 y0 x1 y1 layers adjustment"
# entries, in um of the die and a layer range such as M2-M4, separated by ';'. Empty: none.
# The crossbar's detailed routes left 61 of X18's 75 markers in x 40 to 50, y 30 to 50 um,
# where routed M2, M3 and M4 use stood at 39, 71 and 80% against the block's 28, 60 and 60%,
# and its global route had no overflow at a tenth kept from each layer (XH).
proc adjust_global_route_regions {} {
  if {![info exists ::env(GRT_REGIONS)] || [string trim $::env(GRT_REGIONS)] eq ""} {
    return
  }
  set tech [[ord::get_db] getTech]
  foreach entry [split $::env(GRT_REGIONS) ";"] {
    set entry [string trim $entry]
    if {$entry eq ""} {
      continue
    }
    if {[llength $entry] != 6} {
      utl::error FLW 541 "GRT_REGIONS entry '$entry' is not 'x0 y0 x1 y1 layers adjustment'"
    }
    lassign $entry x0 y0 x1 y1 layers adjustment
    lassign [split $layers -] first last
    if {$last eq ""} {
      set last $first
    }
    set from [[$tech findLayer $first] getRoutingLevel]
    set to [[$tech findLayer $last] getRoutingLevel]
    for {set level $from} {$level <= $to} {incr level} {
      set layer [[$tech findRoutingLayer $level] getName]
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
    }
    utl::info FLW 542 "global route keeps $adjustment of $layers in ($x0, $y0) - ($x1, $y1) um"
  }
}
