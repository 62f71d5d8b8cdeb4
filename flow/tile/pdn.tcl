add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# M1 and M2 rails on every row; M5 straps at the PE's pitch of 2.7 um, thinned
# below; M6 straps are the supply pins that the cluster's M7 lands on
set strap_pitch 2.7
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Thinning cuts a strap's M5, the V2 to V5 cuts and the M3 and M4 landing
# pads under it inside the box, keeping every keep-th strap of each net.
proc thin_straps {box keep} {
  global strap_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] box_x1 box_y1 box_x2 box_y2
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set pad_layers [list [$tech findLayer M3] [$tech findLayer M4]]
  foreach net_name [list $::power_net $::ground_net] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set straps {}
      set vias {}
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          if {[via_bottom_layer $shape] in {M2 M3 M4 M5}} {
            lappend vias [list $shape [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
          }
        } elseif {[$shape getTechLayer] eq $m5} {
          lappend straps $shape
        } elseif {[$shape getTechLayer] in $pad_layers} {
          lappend vias [list $shape [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
      set first [tcl::mathfunc::min {*}[lmap shape $straps {$shape xMin}]]
      foreach shape $straps {
        set index [expr {round(double([$shape xMin] - $first) / ($strap_pitch * $dbu))}]
        if {$index % $keep == 0} continue
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        if {$x2 <= $box_x1 || $x1 >= $box_x2} continue
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        if {$y2 <= $box_y1 || $y1 >= $box_y2} continue
        set kept {}
        foreach record $vias {
          lassign $record via via_x via_y
          if {$via_x >= $x1 && $via_x <= $x2 && $via_y >= max($y1, $box_y1) && $via_y <= min($y2, $box_y2)} {
            odb::dbSBox_destroy $via
          } else {
            lappend kept $record
          }
        }
        set vias $kept
        if {$y1 < $box_y1} {
          odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $box_y1 STRIPE
        }
        if {$y2 > $box_y2} {
          odb::dbSBox_create $swire $m5 $x1 $box_y2 $x2 $y2 STRIPE
        }
        odb::dbSBox_destroy $shape
      }
    }
  }
}

proc via_bottom_layer {via} {
  set definition [$via getTechVia]
  if {$definition eq "NULL"} {
    set definition [$via getBlockVia]
  }
  [$definition getBottomLayer] getName
}

# PE quadrant (south-east) keeps 2.7 um, the rest 5.4 um, the crossbar centre 10.8 um
set half [expr {$tile_side / 2}]
set centre_from [expr {0.3 * $tile_side}]
set centre_to [expr {0.7 * $tile_side}]
thin_straps [list 0 $half $tile_side $tile_side] 2
thin_straps [list 0 0 $half $half] 2
thin_straps [list $centre_from $half $centre_to $centre_to] 4
thin_straps [list $centre_from $centre_from $half $half] 4
