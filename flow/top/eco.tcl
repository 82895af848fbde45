# ROUTED ECO OF THE TOP
# On the routed database, with the routed wires' own parasitics at each corner: scan outputs that
# still lack a port buffer get one, clock leaves whose slew is high get a stronger driver, registers
# hung on the tree's trunk move to a leaf, clock cells on rail stubs move to a via, and
# clk_dsp's early sinks are delayed toward its latest, and hold misses that the detailed route left
# are repaired. Unchanged cells are locked around
# legalization, so only new, resized and moved cells move, and only their nets and the clock nets
# whose pins changed are routed again. It runs in two passes (flow/top.mk): ECO_INPUT is the
# routed and filled database that a pass starts from, ECO_STEM names its parasitics, guides and
# report, and ECO_OUTPUT is what it writes, so that each pass can run again.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/eco_lib.tcl
# The routed wires' parasitics, extracted in a session of their own (flow/common/eco_extract.tcl).
set masters [eco_begin]
set block [ord::get_db_block]
set locked [eco_open_route {source flow/top/grt_layers.tcl}]

# SCAN OUTPUTS
set scan_changed [buffer_scan_outputs $block]
utl::info FLW 971 "Buffered [expr {[llength $scan_changed] / 2}] scan outputs"

# CLOCK LEAVES
# Sign-off's clock slew limit (60 ps) binds at TT, where slew is lower than at SS by about a third:
# a buffer that drives register clock pins which see more than ECO_CLOCK_SLEW ps at SS becomes the
# strongest tree buffer. The trunk is left as built, so that its balance stays.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 80.0}]
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$driver eq "" || !$leaf || $worst <= $clock_slew_limit} {
    continue
  }
  set name [[$driver getMaster] getName]
  # A BUFx16f of any flavour is already the strongest: in run top-06 an SLVT one became the LVT one.
  if {![string match BUF* $name] || [string match BUFx16f_* $name]} {
    continue
  }
  utl::info FLW 972 [format "%s: %.1f ps at SS, %s becomes %s" [$net getName] $worst $name [$strong getName]]
  $driver swapMaster $strong
  incr upsized
}
utl::info FLW 973 "$upsized clock leaf drivers upsized"

# REGISTERS ON THE TRUNK
# A register clock pin over the same bound on a net that also drives tree buffers moves to the
# nearest leaf below that net (flow/top/trunk_registers.tcl).
source flow/top/trunk_registers.tcl
set trunk_nets [trunk_registers_down $clock_slew_limit]

# REGISTER FILE CLOCKS
# A register file's clock buffer whose pins arrive over 30 ps after its leaf's flops moves one tree
# level up (flow/top/regfile_clocks.tcl); the nets whose pins changed are routed again.
source flow/top/regfile_clocks.tcl
set regfile_nets [regfile_clocks_up 30.0]

# CLOCK SPREAD
# In the first pass, sinks of clk_dsp that arrive more than 75 ps before its latest, a tile's
# latest register included, are delayed toward it by chains of buffers (flow/top/clock_spread.tcl),
# so that the spread across the hierarchy keeps within its 100 ps. The 25 ps kept back are for the
# routes: in run top-22 the second pass's chains delayed their leaves by 16.5 to 40.2 ps (24.4 ps
# on average) once routed, and leaves that it had left came up to 14.2 ps earlier once the nets
# above them were routed again. A pass whose input already has chains adds none, and repairs on
# their routed wires: in run top-22 the step ran in both passes, and each of sign-off's setup and
# hold misses (-11.1 ps at SS, -9.3 ps at FF) had a register clocked through a chain that the
# second pass had added, whose delay its repairs had only estimated.
source flow/top/clock_spread.tcl
if {[clock_spread::chains] == 0} {
  clock_spread::run clk_dsp 100.0 25.0
} else {
  utl::info FLW 948 "[clock_spread::chains] clock spread buffers from the pass before; none added"
}

# CLOCK CELLS ON RAIL STUBS
# A cell that drives a clock net more than 2.7 um from its rails' nearest via is set on the
# nearest VDD via of its rail, and legalized there with the changed cells (flow/top/rail_stubs.tcl).
source flow/top/rail_stubs.tcl
set stub_cells [rail_stubs_move 2.7]

# SETUP, THEN HOLD
# The repair estimates each net that it changes from the incremental global route. In run top-07 the
# global route of net18116 (a BUFx2 and 18 loads in the estimator) reached one of its pins, and the
# setup repair stopped there three times at the same move (RSZ-0074), also with that net and its
# cells set dont_touch; with the global route started after the repair instead, the router's change
# tracking crashed on the first resized cell. So a repair that stops keeps the moves that it made,
# the stop is reported as a warning with its message, and the stage goes on to legalize and route.
# On a routed database repair_timing takes each net's shape from the global route, and the moves
# that rebuild a net from it (buffering, buffer removal, cloning, load splitting) stop at such a
# net. In run top-13 both passes stopped there (net18453 in the first, at -16.4 ps; _00011_ in
# the second, at -15.7 ps), and sign-off read -23.4 ps. A setup repair that stops therefore goes on
# with the moves that keep every net's shape: threshold voltage, size and pin swaps. In trials of
# the two passes on top-13's databases, stopped before the detailed route, this took both from
# -32.0 and -24.2 ps to +5.1 and +5.2 ps by the repair's own count.
proc eco_repair_setup {args} {
  if {[eco_repair setup {*}$args]} {
    return
  }
  utl::info FLW 964 "The setup repair goes on by threshold voltage, size and pin swaps only"
  eco_repair "setup (sizing)" {*}$args -sequence "vt_swap,sizeup,swap"
}
# SLEW
# Drivers of pins over the bound are made stronger first, while every net still has its routed
# parasitics (flow/top/slew_drivers.tcl). In run top-11 the five misses were strip input buffers
# (BUFx2) whose own output slew was up to 278 ps on some 150 um of wire down a channel between two
# tiles, where no row takes a repeater. Its second pass had let the slew repair go first, which
# put its buffers on those nets; in a trial of this pass on top-11's database they went halfway
# and legalization took them back 55 to 62 um to the strip beside the drivers. The driver step
# after the repair then judged those nets by the repair's wire load model and left them.
# The slew and capacitance repair follows. In a trial on run top-04 it put its buffers on the
# north and south port nets, which crossed the tiles then, and they were legalized up to 147 um
# away; those ports' buffers now stand in the edge strips (flow/top/edge_buffers.tcl). In run
# top-08, without this repair, the misses that were not on port nets were a net of 125 um along
# the spine and two flops' inverters with their loads.
source flow/top/slew_drivers.tcl
# The bound leaves 70 ps for nets that the detailed route changes: in run top-13 the second pass
# saw the strip input buffer input285 (BUFx2) under 290 ps, and sign-off read 336 ps at its load
# u_config.request_data[12] once the route had changed its wire.
set slew_bound [expr {[info exists ::env(ECO_SLEW_BOUND)] ? $::env(ECO_SLEW_BOUND) : 250.0}]
slew_drivers $slew_bound 3

if {[catch {repair_design -verbose} message]} {
  utl::warn FLW 977 "The slew repair stopped and keeps the moves made before: $message"
}

# Drivers whose pins the slew repair left over the limit are made stronger too.
slew_drivers $slew_bound 3

# Setup paths that the route left short are sized and buffered on the routed parasitics next,
# with a margin for the routes of the nets that the ECO changes, which the repair can only estimate
# (run top-09: +0.1 ps by the ECO's count, -6.0 ps at sign-off, u_config.thresh[10] to
# u_pattern.sample_bins[31]).
eco_repair_setup -setup -setup_margin 5 -verbose

eco_repair hold -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

source flow/top/hold_left.tcl
hold_left 0.0 4

# The nets of new and resized cells are routed again, and the route can make them much faster
# than the repair's estimate: in run top-14 the second pass made the strip input buffers input283
# and input297 stronger for slew and counted +16.4 and +11.1 ps of hold at their loads
# u_config.request_data[10] and [23]; routed, sign-off read -19.9 and -7.7 ps. Endpoints on those
# nets keep a wider margin.
set changed_nets {}
foreach inst [$block getInsts] {
  if {![eco_changed $masters $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
      dict set changed_nets [string map {\\ {}} [$net getName]] 1
    }
  }
}
set eco_changed_hold [expr {[info exists ::env(ECO_CHANGED_HOLD)] ? $::env(ECO_CHANGED_HOLD) : 45.0}]
if {[dict size $changed_nets]} {
  hold_left $eco_changed_hold 2 $changed_nets
}

eco_report "after repair, before routing"

eco_legalize $block $masters $locked

# Nets of new and resized cells are routed again, with the clock nets whose pins changed and the
# nets of the clock cells moved to a via. Rerouting the nets of every cell within a micron of a changed one (11,000 nets in a
# trial on run top-04) did not keep the router from stopping on an untouched net's pin (DRT-1231)
# and slowed the route, so only the pins on which a try stopped are added (flow/flow.mk).
# In runs top-20 and top-21 the first pass's detailed route stopped on this pin, on a net that the
# pass had not touched, and the pass ran again with its net routed anew, 45 minutes later: its net
# is routed anew from the start.
set stop_nets {}
foreach pin_name {{u_inverter.offdiagonal_q\[0\]\[135\]$_DFFE_PP_/SI}} {
  set split_at [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] eq "NULL"} {
    utl::warn FLW 909 "No pin $pin_name; its net is not routed anew"
    continue
  }
  lappend stop_nets [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]
}
eco_unroute $block $masters [concat $trunk_nets $regfile_nets [rail_stubs_nets $stub_cells 2.7] $stop_nets]
global_route -end_incremental
# Back to the top's range (flow/top/grt_layers.tcl) before the detailed route.
write_guides $::env(RESULTS_DIR)/$::env(ECO_STEM).guide
grt_layers_check $::env(RESULTS_DIR)/$::env(ECO_STEM).guide
grt_layers_restore

# The netlist writer escapes a name only for the characters that need it, and leaves a name that
# starts with a digit as it is, which no Verilog reader takes: in run top-15 the hold buffers
# 5_4_eco_hold_N and their nets stopped the scan shift simulation's parser. The pass stops before
# the detailed route, and a trial before its end, if any name starts with a digit.
set bad_names {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^[0-9]} [$object getName]]} {
    lappend bad_names [$object getName]
  }
}
if {[llength $bad_names]} {
  utl::error FLW 991 "[llength $bad_names] instance or net names start with a digit, such as [lindex $bad_names 0]"
}

# ECO_STOP_BEFORE_ROUTE ends a trial here, with the pass's changes judged at global route only.
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  utl::info FLW 949 "Stopped before the detailed route (ECO_STOP_BEFORE_ROUTE); nothing is written"
  exit
}

eco_finish
