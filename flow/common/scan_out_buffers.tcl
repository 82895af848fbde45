# SCAN OUTPUT BUFFERS
# A stitched chain ends on a flop's QN, and sign-off wants a buffer between every switching port
# and the logic. Each scan_out that a scan flop drives gets a BUFx2 at the port. Returns the nets
# whose pins changed.
proc buffer_scan_outputs {block} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set changed {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set from_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set from_flop 1
      }
    }
    if {!$from_flop} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set port_net [odb::dbNet_create $block "${name}_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax] - 2000, [$box yMin] - 2000))}]
    $buffer setPlacementStatus PLACED
    lappend changed $net $port_net
  }
  return $changed
}
