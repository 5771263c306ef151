#!/usr/bin/env bash
# the top's shift constraints with test_mode held at 1, as they stood before it was left free
set -euo pipefail
mkdir -p "$2"
awk '{ print } /^set_case_analysis 1 \[get_ports scan_en\]$/ { print "set_case_analysis 1 [get_ports test_mode]"; found = 1 } END { exit !found }' \
  "$1/vps_top_shift.sdc" > "$2/vps_top_shift.sdc"
