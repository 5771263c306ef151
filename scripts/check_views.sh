#!/usr/bin/env bash
# the top's hand-off views as the integrator reads them
set -uo pipefail
cd "$(dirname "$0")/.."
views=${VIEWS_DIR:-build/handoff/vps_top}
tile_views=${TILE_VIEWS_DIR:-build/handoff/vps_tile}
report_dir=${REPORT_DIR:-build/checks/views}
lib_dir=${LIB_DIR:-build/flow_scratch/lib}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$report_dir"
mkdir -p "$report_dir"
status=0
start=$SECONDS

fail() {
  echo "VIEWS FAIL $*"
  status=1
}

# $1 log, $2 the line that ends a run; a warning on anything but the kit's own liberty fails it
finished() {
  local log=$1 marker=$2
  grep "^VIEWS" "$log"
  if ! grep -q "^$marker" "$log"; then
    grep -q "^VIEWS FAIL" "$log" || { fail "$(basename "$log" .log) did not finish:"; tail -n 5 "$log"; }
    status=1
    return 1
  fi
  local warnings
  warnings=$(grep -E "^(Warning|Error)" "$log" | grep -v "$lib_dir/asap7sc7p5t_")
  if [ -n "$warnings" ]; then
    fail "$(basename "$log" .log): $(echo "$warnings" | wc -l) warnings, the first: $(echo "$warnings" | head -n 1)"
    return 1
  fi
}

# $1 first list, $2 second, $3 and $4 their names
same_ports() {
  local list
  for list in "$1" "$2"; do
    [ -s "$list" ] || { fail "no port list $(basename "$list")"; return 1; }
  done
  comm -23 <(sort "$1") <(sort "$2") | head -n 10 | while read -r port direction; do
    echo "VIEWS FAIL port $port ($direction) in $3, not in $4"
  done
  comm -13 <(sort "$1") <(sort "$2") | head -n 10 | while read -r port direction; do
    echo "VIEWS FAIL port $port ($direction) in $4, not in $3"
  done
  if cmp -s <(sort "$1") <(sort "$2"); then
    echo "VIEWS ports: $3 and $4 alike, $(wc -l <"$1") ports"
  else
    status=1
  fi
}

# files and manifest
for file in vps_top.gds vps_top.lef vps_top.v vps_top_physical.v vps_top_func.sdc vps_top_shift.sdc \
  vps_top_{slow,typical,fast}.lib vps_top_{slow,typical,fast}.spef manifest.txt; do
  [ -s "$views/$file" ] || fail "missing $views/$file"
done
for file in vps_tile.lef vps_tile_{slow,typical,fast}.lib; do
  [ -s "$tile_views/$file" ] || fail "missing $tile_views/$file"
done
if [ -s "$views/manifest.txt" ]; then
  listed=0
  while read -r name bytes md5; do
    [[ $md5 =~ ^[0-9a-f]{32}$ ]] || continue
    listed=$((listed + 1))
    [ "$(md5sum <"$views/$name" | cut -d' ' -f1)" = "$md5" ] || fail "$name differs from its manifest entry"
  done <"$views/manifest.txt"
  held=$(find "$views" -maxdepth 1 ! -type d ! -name manifest.txt | wc -l)
  [ "$listed" -eq "$held" ] || fail "the manifest lists $listed files, the folder holds $held"
fi

# GDS and LEF in KLayout
LEVEL=vps_top VIEWS=$views FLOW_HOME=$flow_home timeout 600 "$PYTHON_EXE" scripts/check_views_gds.py >"$report_dir/gds.log" 2>&1
finished "$report_dir/gds.log" "VIEWS gds:"

# LEF and the physical netlist in OpenROAD
VIEWS=$views TILE_VIEWS=$tile_views REPORT_DIR=$report_dir FLOW_HOME=$flow_home \
  timeout 600 openroad -exit -no_splash scripts/check_views_lef.tcl >"$report_dir/lef.log" 2>&1
finished "$report_dir/lef.log" "VIEWS lef: .* linked"

# netlist with parasitics and liberty model in OpenSTA, every corner; constraints of each mode
for side in netlist model; do
  for corner in slow typical fast; do
    SIDE=$side CORNER=$corner VIEWS=$views TILE_VIEWS=$tile_views REPORT_DIR=$report_dir LIB_DIR=$lib_dir FLOW_HOME=$flow_home \
      timeout 900 sta -no_init -no_splash -exit scripts/check_views_timing.tcl >"$report_dir/${side}_$corner.log" 2>&1
    finished "$report_dir/${side}_$corner.log" "VIEWS $side $corner timed"
  done
done
for mode in func shift; do
  SIDE=constraints MODE=$mode CORNER=slow VIEWS=$views TILE_VIEWS=$tile_views REPORT_DIR=$report_dir LIB_DIR=$lib_dir FLOW_HOME=$flow_home \
    timeout 900 sta -no_init -no_splash -exit scripts/check_views_timing.tcl >"$report_dir/constraints_$mode.log" 2>&1
  finished "$report_dir/constraints_$mode.log" "VIEWS $mode slow: every endpoint constrained"
done

# the same ports in every view
if [ -s "$report_dir/lef.supplies" ]; then
  grep -v -w -F -f "$report_dir/lef.supplies" "$report_dir/lef.ports" >"$report_dir/lef_signal.ports"
else
  fail "no supply pins from the LEF"
fi
same_ports "$report_dir/lef.ports" "$report_dir/physical.ports" LEF "physical netlist"
for corner in slow typical fast; do
  same_ports "$report_dir/lef_signal.ports" "$report_dir/model_$corner.ports" LEF "$corner liberty"
done
same_ports "$report_dir/lef_signal.ports" "$report_dir/netlist_slow.ports" LEF netlist

# liberty against the netlist, port by port
# Both are timed alike from zero port delays, so every difference is the
# liberty's own. The tolerance is 5 ps, under the hold uncertainty of 8 ps and a
# fifth of the setup uncertainty of 27 ps, which the integrator keeps for the
# clock and not for the model. Input arcs are computed from this netlist and
# SPEF and agree to the rounding; an output arc stands for the wire to the pin
# by a load table. Hold is read from the early liberty of the corner.
tolerance=5
for corner in slow typical fast; do
  netlist=$report_dir/netlist_$corner.slack
  model=$report_dir/model_$corner.slack
  [ -s "$netlist" ] && [ -s "$model" ] || { fail "$corner: no slack to compare"; continue; }
  mismatches=$report_dir/mismatch_$corner.txt
  join <(sort "$netlist") <(sort "$model") | awk -v corner="$corner" -v tolerance="$tolerance" \
    -v ports="$(wc -l <"$netlist")" -v mismatches="$mismatches" '
    {
      for (i = 0; i < 2; i++) {
        check = i ? "hold" : "setup"
        block = $(2 + i); model = $(4 + i)
        if (block == "none" && model == "none") continue
        if (block == "none" || model == "none") {
          printf "VIEWS FAIL %s %s %s: netlist %s, liberty %s\n", corner, check, $1, block, model
          bad++
          continue
        }
        compared[check]++
        error = model - block
        if (error > high[check]) { high[check] = error; high_port[check] = $1 }
        if (error < low[check]) { low[check] = error; low_port[check] = $1 }
        if (error > tolerance || error < -tolerance) {
          beyond[check]++
          printf "%.2f VIEWS FAIL %s %s %s: netlist %.1f ps, liberty %.1f ps (%+.1f)\n", error < 0 ? -error : error,
            corner, check, $1, block, model, error > mismatches
        }
      }
    }
    END {
      if (NR != ports) { printf "VIEWS FAIL %s: %d of %d ports in both slack lists\n", corner, NR, ports; bad++ }
      for (i = 0; i < 2; i++) {
        check = i ? "hold" : "setup"
        printf "VIEWS %s %s: %d ports compared, %d beyond %s ps; liberty slack %+.1f ps at %s, %+.1f ps at %s\n", \
          corner, check, compared[check], beyond[check], tolerance, high[check], high_port[check] == "" ? "none" : high_port[check], \
          low[check], low_port[check] == "" ? "none" : low_port[check]
        bad += beyond[check]
      }
      exit bad > 0
    }' || status=1
  [ -s "$mismatches" ] && sort -k1,1gr "$mismatches" | head -n 5 | cut -d' ' -f2-
done

echo "VIEWS run time $((SECONDS - start)) s"
[ $status -eq 0 ] && echo "check views: PASS" || echo "check views: FAIL"
exit $status
