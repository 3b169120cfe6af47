# Pieces of a routed net's wire, decoded from the database, for layers.tcl and tm2_spacing.tcl

# A list of {segment layer x0 y0 x1 y1} for each straight piece, {rect layer x0 y0 x1 y1} for each
# patch and {via via x y} for each via, a dbVia or dbTechVia placed at x y.
proc wire_pieces {wire} {
  set pieces {}
  array set points {}
  set last ""
  set layer ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$step in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set from [$decoder getJunctionValue]
      set last [expr {[info exists points($from)] ? $points($from) : ""}]
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} { lappend pieces [list segment $layer {*}$last {*}$point] }
      set last $point
      set points([$decoder getJunctionId]) $point
    } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$last eq ""} { error "[[$wire getNet] getName]: via without a point" }
      lappend pieces [list via $via {*}$last]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set points([$decoder getJunctionId]) $last
    } elseif {$step == $odb::dbWireDecoder_RECT} {
      # The decoder's getRect takes int references, which this OpenROAD's Tcl can't pass, so a
      # patch is kept at its point with no extent. Patches are the router's small area fills.
      lassign $last x y
      lappend pieces [list rect $layer $x $y $x $y]
    }
  }
  return $pieces
}
