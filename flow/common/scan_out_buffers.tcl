# SCAN PORT BUFFERS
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

# A chain starts on a flop's SI. The placement's port buffers are put in before the chains are
# stitched, so a scan_in had a buffer only where a later repair happened to put one: in run
# tile-06 scan_in[1] met its flop with none (sign-off, electrical). Each scan_in that reaches
# logic gets a BUFx2 inside the core beside its pin. The port keeps its own net, which carries the
# port's name, and the loads move to a new net behind the buffer: in run tile-07 the port moved
# to a new net instead, and in the written netlist the port's name then named the net that the
# buffer drove (sign-off, structure: undriven buffer inputs and ports with two drivers). The
# buffer is not marked dont_touch: the hold repair after the tree then found no load that it
# could buffer behind the port and stopped (RSZ-3009). Returns the nets whose pins changed.
proc buffer_scan_inputs {block} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set changed {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {![llength $loads]} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $port_net $net
  }
  return $changed
}
