read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# supply pins on every bond pad
# The layout gives each supply net one pin, on one of its pads, which is all that the router and the
# drop analysis need. The abstract takes a pin on the bond pad of every supply pad, so that each one
# is bonded.
set port_layer [[$block getTech] findLayer $::env(VIEWS_PORT_LAYER)]
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set added 0
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if { ![dict exists $supply_masters $master] } {
    continue
  }
  set net [$block findNet [dict get $supply_masters $master]]
  set bond [$block findInst IO_BOND_[$pad getName]]
  if { $net == "NULL" || $bond == "NULL" || [llength [$net getBTerms]] != 1 } {
    error "supply pad [$pad getName] has no bond pad or no single port on its net"
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bond getBBox]
  set present 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin] } {
        set present 1
      }
    }
  }
  if { $present } {
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr added
}
puts "abstract: $added supply pins added on the bond pads"

write_abstract_lef $::env(VIEWS_OUT)
