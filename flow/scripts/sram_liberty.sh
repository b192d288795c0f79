#!/bin/sh
# Usage: sram_liberty.sh SOURCE.lib COPY.lib
set -eu
source_lib=$1
copy_lib=$2

# The address and mask buses carry max_transition 0.04, which no sky130hd
# driver can meet, so repair_design stops on them (RSZ-0090). Drop those lines
# and leave the library's own default_max_transition in force.
count=$(grep -c 'max_transition *: *0\.04 *;' "$source_lib" || true)
if [ "$count" -ne 3 ]; then
    echo "sram_liberty.sh: expected 3 bus limits of 0.04 ns in $source_lib, found $count" >&2
    exit 1
fi

mkdir -p "$(dirname "$copy_lib")"
sed '/^ *max_transition *: *0\.04 *;/d' "$source_lib" > "$copy_lib.tmp"
if grep -q 'max_transition *: *0\.04' "$copy_lib.tmp"; then
    echo "sram_liberty.sh: limit still present in $copy_lib" >&2
    exit 1
fi
mv "$copy_lib.tmp" "$copy_lib"
