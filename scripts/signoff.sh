#!/usr/bin/env bash
# Both levels from a clean work area to GDS, the sign-off command on each, then the own scripts.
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
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# Sign-off exits 0 for OPEN, which is not a pass here.
verdict() {
  local log="$1"
  shift
  "$@" 2>&1 | tee "$log"
  grep -q "^SIGNOFF PASS" "$log"
}

mkdir -p build/signoff-logs

# TILE
for stage in clean synth floorplan place cts route eco finish gds; do
  step tile-$stage make tile-$stage || { summary; exit 1; }
done
step tile-signoff verdict build/signoff-logs/sdm_tile.log signoff run signoff/sdm_tile.toml

# TOP
for stage in clean tile-views synth floorplan place cts route eco finish gds; do
  step top-$stage make top-$stage || { summary; exit 1; }
done
step top-signoff verdict build/signoff-logs/gabbro_sdm.log signoff run signoff/gabbro_sdm.toml

# OWN SCRIPTS
for target in tile-rules scan-sim reset-sim flat-sta clock-report utilization power-ratio ir-map; do
  step $target make $target
done

summary
