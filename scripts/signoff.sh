#!/usr/bin/env bash
# Both levels to GDS, the sign-off command on each, then the own scripts. In an empty work area
# every stage runs; in one that a run before left, only stages whose inputs' content changed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "==== $name $(date -u +%H:%M:%S)"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL"
    return 1
  fi
}

summary() {
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed, $skipped stages not run again"
  [ "$failed" -eq 0 ]
}

# Sign-off exits 0 for OPEN, which is not a pass here.
verdict() {
  local log="$1"
  shift
  "$@" 2>&1 | tee "$log"
  grep -q "^SIGNOFF PASS" "$log"
}

mkdir -p build/signoff-logs build/stamps

# SIDE BY SIDE
# A step that reads nothing that a later step writes runs in the background, into its own log;
# it is counted when it is joined, and every step still running is joined before the summary.
declare -A running=()
background() {
  local name="$1"
  shift
  echo "==== $name started in the background $(date -u +%H:%M:%S)"
  ("$@") > "build/signoff-logs/$name.out" 2>&1 &
  running[$name]=$!
}
joined() {
  local name="$1" status=0
  wait "${running[$name]}" || status=$?
  unset "running[$name]"
  cat "build/signoff-logs/$name.out"
  return "$status"
}
stop() {
  for name in "${!running[@]}"; do
    step "$name" joined "$name"
  done
  summary
  exit 1
}

# RECORD=1 writes each level's main figures to runs/signoff.csv (signoff run --record), for a run
# that is meant to renew them; the record check of a run without it compares against that file.
record_args=()
if [ "${RECORD:-0}" = 1 ]; then
  record_args=(--record)
fi

# STAGES BY CONTENT
# A stage runs again only when the content of what it reads has changed, not its date: its stamp is
# a hash of the stamp of the stage before and of its own input files. Once a stage of a level runs,
# every later stage of that level runs too, and a tile that was built again builds the top again.
# A stage whose output is missing runs whatever its stamp says.
# A stage with no files of its own hashes only the stage before: find with no folder would list
# the whole checkout, and any change to any file (a record, the README) ran every stage again.
hash_of() {
  local previous="$1"
  shift
  { echo "$previous"; [ $# -eq 0 ] || find "$@" -type f 2>/dev/null | LC_ALL=C sort | xargs -r sha256sum; } |
    sha256sum | cut -d' ' -f1
}

forced=0
skipped=0
staged() {
  local name="$1" hash="$2" output="$3"
  shift 3
  local stamp="build/stamps/$name"
  if [ "$forced" -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] && [ -e "$output" ]; then
    echo "==== $name: its inputs are unchanged since it last ran, so it is not run again"
    skipped=$((skipped + 1))
    return 0
  fi
  forced=1
  rm -f "$stamp"
  step "$name" "$@" || return 1
  echo "$hash" > "$stamp"
}

TILE_RESULTS=build/tile/results/asap7/sdm_tile/base
TOP_RESULTS=build/top/results/asap7/gabbro_sdm/base

# STAGE INPUTS
# Each stage's own input files and the output whose absence runs it, by level; the flow's
# configuration names the hook scripts, which source others.
TILE_STAGES="synth floorplan place cts route eco finish gds"
tile_stage() {
  case $1 in
    # the tile's own RTL, as flow/tile/config.mk reads it; the top's synthesis takes all of rtl and
    # the file list in design.json
    synth) files="$(echo rtl/sdm_pkg.sv rtl/sdm_clock_gate.sv rtl/sdm_tile*.sv) flow/flow.mk
        flow/tile/config.mk flow/tile/sdm_tile.sdc"
      output=$TILE_RESULTS/1_synth.odb ;;
    floorplan) files="flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl"
      output=$TILE_RESULTS/2_floorplan.odb ;;
    place) files="flow/common/scan_stitch.tcl flow/common/scan_out_buffers.tcl flow/common/post_place.tcl"
      output=$TILE_RESULTS/3_place.odb ;;
    cts) files="flow/common/pre_cts.tcl flow/common/post_cts.tcl"; output=$TILE_RESULTS/4_cts.odb ;;
    route) files=""; output=$TILE_RESULTS/5_3_fillcell.odb ;;
    eco) files="flow/tile/eco.tcl flow/tile/vt_recover.tcl flow/common/eco_lib.tcl flow/common/eco_extract.tcl"
      output=$TILE_RESULTS/5_route.odb ;;
    finish) files=""; output=$TILE_RESULTS/6_final.odb ;;
    gds) files=""; output=$TILE_RESULTS/6_final.gds ;;
  esac
}
TOP_STAGES="tile-views synth floorplan place cts route eco finish gds"
top_stage() {
  case $1 in
    tile-views) files="flow/common/views.tcl flow/top.mk"; output=build/top/tile_views/sdm_tile_slow.lib ;;
    synth) files="rtl design.json flow/top/config.mk flow/top/synth_keep.tcl flow/top/gabbro_sdm_flow.sdc flow/top/gabbro_sdm.sdc"
      output=$TOP_RESULTS/1_synth.odb ;;
    floorplan) files="flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/scan_flops.tcl flow/common/scan_swap.tcl"
      output=$TOP_RESULTS/2_floorplan.odb ;;
    place) files="flow/top/pre_iop.tcl flow/top/pre_gpl.tcl flow/top/post_gpl.tcl flow/top/edge_buffers.tcl
      flow/common/scan_stitch.tcl flow/common/scan_out_buffers.tcl flow/common/post_place.tcl"
      output=$TOP_RESULTS/3_place.odb ;;
    cts) files="flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/clock_balance.tcl flow/common/pre_cts.tcl
      flow/common/post_cts.tcl"; output=$TOP_RESULTS/4_cts.odb ;;
    route) files="flow/top/pre_grt.tcl flow/top/grt_layers.tcl flow/top/post_grt.tcl"; output=$TOP_RESULTS/5_3_fillcell.odb ;;
    eco) files="flow/top/eco.tcl flow/top/hold_left.tcl flow/top/slew_drivers.tcl flow/top/regfile_clocks.tcl
      flow/top/trunk_registers.tcl flow/top/rail_stubs.tcl flow/top/clock_spread.tcl
      flow/top/grt_layers.tcl flow/common/eco_lib.tcl flow/common/eco_extract.tcl flow/common/scan_out_buffers.tcl"
      output=$TOP_RESULTS/5_5_eco.spef ;;
    finish) files="flow/top/layer_rc.tcl"; output=$TOP_RESULTS/6_final.odb ;;
    gds) files=""; output=$TOP_RESULTS/6_final.gds ;;
  esac
}

# A file under flow/ that no stage lists would change a result without running its stage again, so
# every one is listed by a stage or named here as one that no stage reads (reports, pictures, the
# hand-off, the renaming step, and the sign-off and hand-off constraints of the modes).
NOT_READ_BY_STAGES="flow/reports.mk flow/tile/sdm_tile_shift.sdc flow/top/gabbro_sdm_func.sdc
  flow/top/gabbro_sdm_shift.sdc flow/top/handoff_sdc.tcl flow/top/legal_names.tcl flow/top/picture.py flow/top/report.tcl"
listed=$NOT_READ_BY_STAGES
for stage in $TILE_STAGES; do tile_stage $stage; listed="$listed $files"; done
for stage in $TOP_STAGES; do top_stage $stage; listed="$listed $files"; done
unlisted=$(find flow -type f | LC_ALL=C sort | grep -vxF -f <(tr ' ' '\n' <<<"$listed" | grep .))
if [ -n "$unlisted" ]; then
  echo "==== stage inputs: FAIL, no stage lists these flow files:"
  echo "$unlisted"
  exit 1
fi
for file in $listed; do
  if [ ! -e "$file" ]; then
    echo "==== stage inputs: FAIL, a stage lists $file, which does not exist"
    exit 1
  fi
done
# --inputs stops after this check (CI).
if [ "${1:-}" = --inputs ]; then
  echo "==== stage inputs: every flow file is listed by a stage or named as read by none"
  exit 0
fi

# TILE
# Each stage's hash also carries every earlier one.
hash=""
for stage in $TILE_STAGES; do
  tile_stage $stage
  # shellcheck disable=SC2086
  hash=$(hash_of "$hash-$stage" $files)
  staged tile-$stage "$hash" "$output" make tile-$stage || stop
done
# The tile's sign-off run reads only the tile's results, so it runs beside the top's stages.
background tile-signoff verdict build/signoff-logs/sdm_tile.log signoff run signoff/sdm_tile.toml "${record_args[@]}"

# LEVELS=tile builds and signs off the tile alone, with the one own script that reads only the tile.
if [ "${LEVELS:-all}" = tile ]; then
  step tile-signoff joined tile-signoff
  step tile-rules make tile-rules
  summary
  exit
fi

# TOP
# Each stage's hash also carries every earlier one, the tile's included.
for stage in $TOP_STAGES; do
  top_stage $stage
  # shellcheck disable=SC2086
  hash=$(hash_of "$hash-$stage" $files)
  staged top-$stage "$hash" "$output" make top-$stage || stop
done
step tile-signoff joined tile-signoff
background top-signoff verdict build/signoff-logs/gabbro_sdm.log signoff run signoff/gabbro_sdm.toml "${record_args[@]}"

# OWN SCRIPTS
# These read only the final netlists and databases and the tile's sign-off run, so they run beside
# the top's sign-off run.
for target in tile-rules scan-sim reset-sim utilization ir-map; do
  step $target make $target
done
step top-signoff joined top-signoff
# These read the parasitics that the top's sign-off run extracts, and run side by side after it.
for target in flat-sta clock-report power-ratio; do
  background $target make $target
done
for target in flat-sta clock-report power-ratio; do
  step $target joined $target
done

summary
