#!/usr/bin/env bash
# the tile's parasitics with every second net left out: those nets are then unannotated in every copy of the tile
awk '/^\*D_NET/ { count++; skip = count % 2 } !skip { print } /^\*END/ { skip = 0 }' "$1" > "$2"
