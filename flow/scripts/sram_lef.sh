#!/bin/sh
# Usage: sram_lef.sh SOURCE.lef COPY.lef
set -eu
source_lef=$1
copy_lef=$2

# The SRAM LEF states no antenna values, so the router and check_antennas
# treat its inputs as if they had no gate. Give every input pin a gate area of
# 0.06 um2, which makes antenna repair protect the nets that reach them.
# ANTENNAGATEAREA needs LEF 5.5 or later, where NAMESCASESENSITIVE is gone.
inputs=$(grep -c 'DIRECTION INPUT ;' "$source_lef" || true)
if [ "$inputs" -eq 0 ]; then
    echo "sram_lef.sh: no input pins in $source_lef" >&2
    exit 1
fi
if grep -q 'ANTENNA' "$source_lef"; then
    echo "sram_lef.sh: $source_lef already has antenna values" >&2
    exit 1
fi

mkdir -p "$(dirname "$copy_lef")"
sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' -e '/^NAMESCASESENSITIVE /d' \
    -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' "$source_lef" > "$copy_lef.tmp"
added=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$copy_lef.tmp" || true)
if [ "$added" -ne "$inputs" ] || ! grep -q '^VERSION 5.7 ;' "$copy_lef.tmp"; then
    echo "sram_lef.sh: $added gate areas for $inputs inputs in $copy_lef" >&2
    exit 1
fi
mv "$copy_lef.tmp" "$copy_lef"
