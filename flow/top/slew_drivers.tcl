# DRIVERS OF SLOW PINS
# The slew repair (repair_design) judges each net that it would change by its own estimate, which,
# with no estimated parasitics in the ECO's session, is a wire load model that ASAP7 does not give
# (EST-0027). In run top-09 it left 18 pins over the limit that the routed parasitics showed: INVx1
# cells behind the spine's flops driving tile pins some 22 fF away, and strip input buffers at BUFx2
# driving about 50 fF. Here every signal net with a pin whose slew on the routed parasitics is over
# the bound has its driver swapped for a stronger cell of the same function and threshold voltage,
# at least twice as strong where the library has one, round by round. Clock nets are left to the
# clock-leaf step, whose trunk must keep its balance. Sourced by flow/top/eco.tcl.

# Drive strength from an ASAP7 name: INVx1 1, INVxp67 0.67, NAND2x1p5 1.5, BUFx12f 12.
proc slew_drive_parts {name} {
  if {![regexp {^(.*)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_([A-Z]+)$} $name -> base whole part fast vt]} {
    return {}
  }
  set drive [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.$part")}]
  return [list $base $drive $vt]
}

proc slew_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The smallest allowed cell of the same family at least twice as strong, else the strongest that is
# stronger; "" when there is none.
proc slew_stronger {master_name} {
  set parts [slew_drive_parts $master_name]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts base drive vt
  set best ""
  set best_drive 0
  set strongest ""
  set strongest_drive $drive
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set other [slew_drive_parts $name]
      if {![llength $other] || [lindex $other 0] ne $base || [lindex $other 2] ne $vt} {
        continue
      }
      if {[slew_dont_use $name]} {
        continue
      }
      set other_drive [lindex $other 1]
      if {$other_drive >= 2 * $drive && ($best eq "" || $other_drive < $best_drive)} {
        set best $master
        set best_drive $other_drive
      }
      if {$other_drive > $strongest_drive} {
        set strongest $master
        set strongest_drive $other_drive
      }
    }
  }
  return [expr {$best ne "" ? $best : $strongest}]
}

# slew_drivers BOUND ROUNDS: BOUND in ps at the slowest corner (sign-off's limit is Liberty's
# 320 ps, so the ECO aims under it, for the nets that its own changes route again).
proc slew_drivers {bound rounds} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      set driver ""
      set worst 0.0
      set worst_pin ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[[$inst getMaster] isBlock]} {
          # A macro's input is held to its own Liberty's limits, if any, not to the cells' 320 ps:
          # in a trial on run top-09 a BUFx12f drove a tile's scan input 369 ps, which sign-off
          # did not count.
          continue
        }
        set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
      }
      if {$worst <= $bound} {
        continue
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        utl::warn FLW 987 [format "%s: %.1f ps at %s, and no cell of the top drives it" \
          [$net getName] $worst $worst_pin]
        continue
      }
      dict set drivers [$driver getName] [list $driver $worst $worst_pin]
    }
    if {![dict size $drivers]} {
      break
    }
    set changed 0
    dict for {name entry} $drivers {
      lassign $entry driver worst worst_pin
      set old [[$driver getMaster] getName]
      set stronger [slew_stronger $old]
      if {$stronger eq ""} {
        utl::warn FLW 988 [format "%s (%s): %.1f ps at %s, and no stronger cell of its kind" \
          $name $old $worst $worst_pin]
        continue
      }
      utl::info FLW 989 [format "%s: %.1f ps at %s, %s becomes %s" $name $worst $worst_pin $old \
        [$stronger getName]]
      $driver swapMaster $stronger
      incr changed
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  utl::info FLW 986 "$swapped drivers of pins over $bound ps made stronger"
  return $swapped
}
