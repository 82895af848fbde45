# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the supply pins. M8 and M9 carry the bumps, which alternate VDD and VSS on a
# 50 um pitch. At a 6 um pitch for each net, every bump's 16 um pad covers two or three straps of
# its own net wherever it stands.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 on a 5.4 um pitch for each net: at 10.8 um, the drop in M7 between the register files and the
# nearest M8 strap of their net was a third of the top's worst (run top-04).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
# M8 and M9 at the widest strap (2 um) and the least spacing between such straps (1 um), a 6 um pitch
# for each net: at a 10 um pitch, M8 and M9 took some 70% of the drop at the register files in an
# own trial on run top-06's database under the default switching activity, not sign-off's load
# (M8 and M9 at 0.6 of their resistance: 27% less drop there).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
# The north edge strip (the three rows between the core edge and the north tile row's halo, which
# hold the north ports' buffers) falls between two of the M6 pairs above, so that its rails would
# reach M7 only at the channels. It gets an M6 pair of its own in its middle, which joins the M7
# straps that cross it. The south strip holds a pair of the pattern above.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set north_strip_low [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile" && [$inst getOrient] eq "MX"} {
    set north_strip_low [expr {max($north_strip_low, [[$inst getBBox] yMax] + [[$inst getHalo] yMax])}]
  }
}
set pair_height [expr {0.288 + 0.096 + 0.288}]
set strip_middle [expr {($north_strip_low + [$core yMax]) / 2.0 / $dbu}]
set strip_offset [expr {$strip_middle - $pair_height / 2 - [$core yMin] / double($dbu)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$strip_offset + 5.4}] \
  -offset $strip_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# The tile's supply pins are its M6 straps, joined from the M7 straps that cross it.
define_pdn_grid -macro -cells sdm_tile -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# REGISTER FILES
# Their supply pins are thin M4 bars across the full width (0.096 um, about 30 ohm end to end), and
# each draws about 4.2 mW at the workload (sign-off's power of run top-04), so they get a grid of
# their own over their outline: M5 straps every 0.6 um for each net across the bars, M6 straps every
# 2.16 um across those, and the core's M7 above. With M5 alone every 1.2 um and the core's M6 every
# 5.4 um, the six of them drew the top's worst drop, 3.4% (run top-04). The grid stays on the
# outline (no halo), and its first M5 strap 0.5 um inside the west edge, where all 152 signal pins
# stand on M4: with the grid 2 um out over the pins' side and M6 every 1.08 um, the signals found too
# few M5 and M6 tracks and the detailed route stalled at the files (run top-05).
define_pdn_grid -macro -cells fakeregfile_32x46 -name regfile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.18 -pitch 0.6 -offset 0.5
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.4
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
