#!/bin/sh
set -u
export BUILD_DIR=${BUILD_DIR:-build}
work=$BUILD_DIR/cases/sram_drc
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
status=0

# TEST TOPS
if ! "$python" tests/cases/sram_drc_tops.py "$work" > "$work/tops.log" 2>&1; then
    cat "$work/tops.log"
    echo "sram_drc_bad: the test tops were not built"
    exit 1
fi
cat "$work/tops.log"

# CHECKS
# Two runs of two klayout jobs each, side by side
"$python" scripts/sram_drc.py "$work/sram_vias.gds" "$work/vias" --expected 1 --jobs 2 > "$work/vias.log" 2>&1 &
vias_job=$!
"$python" scripts/sram_drc.py "$work/sram_alone.gds" "$work/alone" --expected 1 --jobs 2 > "$work/alone.log" 2>&1 &
alone_job=$!
wait "$vias_job"
vias_status=$?
wait "$alone_job"
alone_status=$?

# FAULTY VIAS
# Exit 2 is a check that could not run, which is no finding
cat "$work/vias.log"
if [ "$vias_status" -ne 1 ]; then
    echo "sram_vias: exit $vias_status, a finding exits 1"
    status=1
fi
for rule in via.1a via3.2; do
    if ! grep -q "^sram 1  $rule  [1-9]" "$work/vias.log"; then
        echo "sram_vias: no new $rule marker"
        status=1
    fi
done

# SRAM ALONE
cat "$work/alone.log"
if [ "$alone_status" -ne 0 ] || ! grep -q '^sram_drc: 0 new markers in 1 SRAM footprints' "$work/alone.log"; then
    echo "sram_alone: exit $alone_status, the kit's SRAM alone must pass"
    status=1
fi
exit $status
