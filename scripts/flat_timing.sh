#!/usr/bin/env bash
# flat timing across both levels, every mode at both corners, from the sign-off runs' netlists and parasitics
set -uo pipefail
cd "$(dirname "$0")/.."
tile_run=${TILE_RUN:-build/signoff/vps_tile}
top_run=${TOP_RUN:-build/signoff/vps_top}
report_dir=${REPORT_DIR:-build/flat_timing}
mkdir -p "$report_dir"
status=0
declare -A spef_name=([slow]=SS [fast]=FF)
summary=$report_dir/summary.txt
: >"$summary"

for mode in ${MODES:-func shift}; do
  for corner in ${CORNERS:-slow fast}; do
    log=$report_dir/${mode}_${corner}.log
    MODE=$mode CORNER=$corner SDC_DIR=${SDC_DIR:-constraints} LIB_DIR=${LIB_DIR:-build/flow_scratch/lib} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
      REPORT_DIR=$report_dir TILE_NETLIST=$tile_run/layout/final.v TOP_NETLIST=$top_run/layout/final.v \
      TILE_SPEF=$tile_run/parasitics/${spef_name[$corner]}.spef TOP_SPEF=$top_run/parasitics/${spef_name[$corner]}.spef \
      timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl >"$log" 2>&1
    code=$?
    line=$(grep "^FLAT " "$log" | head -n 1)
    if [ $code -ne 0 ] || ! [[ $line =~ ^FLAT\ $mode\ $corner\ setup\ (-?[0-9.]+)\ hold\ (-?[0-9.]+)\ unannotated\ ([0-9]+)\ unclocked\ ([0-9]+)\ of\ ([0-9]+)$ ]]; then
      echo "flat timing: $mode $corner did not finish (exit $code): ${line:-no result}" | tee -a "$summary"
      tail -n 5 "$log"
      status=1
      continue
    fi
    setup=${BASH_REMATCH[1]}
    hold=${BASH_REMATCH[2]}
    unannotated=${BASH_REMATCH[3]}
    unclocked=${BASH_REMATCH[4]}
    flops=${BASH_REMATCH[5]}
    verdict=pass
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }' || [ "$unannotated" -ne 0 ] || [ "$unclocked" -ne 0 ] || [ "$flops" -eq 0 ]; then
      verdict=FAIL
      status=1
    fi
    printf 'flat timing: %-5s %-4s setup %8s ps  hold %8s ps  unannotated %s  unclocked %s of %s flops  %s\n' "$mode" "$corner" "$setup" "$hold" "$unannotated" "$unclocked" "$flops" "$verdict" | tee -a "$summary"
    grep "^FLAT worst" "$log" | sed 's/^FLAT /    /' | tee -a "$summary"
    grep "^FLAT unclocked" "$log" | head -n 5 | sed 's/^FLAT /    /' | tee -a "$summary"
  done
done
[ $status -eq 0 ] && echo "flat timing: PASS" || echo "flat timing: FAIL"
exit $status
