#!/usr/bin/env bash
# builds every level to GDS and runs the sign-off command and the project's own checks on it
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/signoff_run
rm -rf "$out"
mkdir -p "$out"
start_all=$SECONDS

# Each step leaves its verdict, wall time and peak memory in a file of its
# own, since steps that run side by side cannot count in one shell.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  /usr/bin/time -f '%M' -o "$out/$name.memory" "$@" >"$log" 2>&1
  local status=$?
  # The sign-off command's last line is its verdict, in the form
  #   SIGNOFF <verdict> <name>[ (not signed off)]: <counts>
  # for example "SIGNOFF PASS vps_tile: 26 passed; not applicable: ...". It
  # exits 0 on OPEN and PARTIAL too, so a sign-off step passes only when the
  # line's first word is SIGNOFF and its second, the verdict, is PASS.
  case $name in
    *_signoff)
      local word verdict_word
      read -r word verdict_word _ < <(tail -n 1 "$log")
      [ "$word" = SIGNOFF ] && [ "$verdict_word" = PASS ] || status=1
      ;;
  esac
  local seconds=$((SECONDS - start))
  local memory
  memory=$(tail -n 1 "$out/$name.memory")
  local verdict=pass
  [ $status -eq 0 ] || verdict=FAIL
  echo "$verdict $seconds $memory" >"$out/$name.result"
  printf 'signoff: %-4s %-15s %6d s  %6.1f GB peak\n' "$verdict" "$name" "$seconds" "$(awk -v kb="$memory" 'BEGIN { print kb / 1048576 }')"
  if [ $status -ne 0 ]; then
    tail -n 15 "$log" | sed 's/^/    /'
  fi
  grep -h "^SIGNOFF " "$log" | tail -n 1 | sed 's/^/    /' || true
}

# tile
step tile_layout make final-tile abstract-tile THREADS="$threads"

# The tile's sign-off run and checks go beside the top's layout, which needs
# only the tile's views.
{
  step tile_signoff signoff run signoff/vps_tile.toml -j 4 --out build/signoff/vps_tile
  step tile_scan make check-scan-tile
  step tile_floorplan make check-floorplan-tile
} &
tile_checks=$!
step top_layout make final-top THREADS="$threads"

# The top's sign-off run reads the tile's own run under build/signoff (its
# verdict on the same GDS, and each copy's power), so it starts only once
# that run has ended.
wait "$tile_checks"

# The top's sign-off run goes beside the checks that need only its layout.
# Flat timing reads the run's parasitics, so it follows the run.
{
  step top_signoff signoff run signoff/vps_top.toml -j "$threads" --out build/signoff/vps_top
  step flat_timing make check-flat-timing
} &
top_checks=$!
step top_scan make check-scan-top
step top_floorplan make check-floorplan-top
step four_state make check-four-state
step bench_bad make check-bench-bad
step slvt_share make check-slvt
step record_depth make check-record-depth
step handoff make handoff THREADS=4 HANDOFF_RUN="${HANDOFF_RUN:-unnamed}"
step views make check-views
wait "$top_checks"

passed=$(cat "$out"/*.result | grep -c '^pass')
failures=$(grep -l '^FAIL' "$out"/*.result | xargs -r -n 1 basename | sed 's/\.result$//' | tr '\n' ' ')
failed=$(cat "$out"/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed${failures:+: $failures}, $((SECONDS - start_all)) s in all"
[ "$failed" -eq 0 ]
