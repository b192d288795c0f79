# Sourced by the check drivers. A floorplan item that fails counts as open
# only while signoff/pending lists it for the outline checked, as
# floorplan.OUTLINE.ITEM. A log without its summary, with a Tcl error or with
# an item left unchecked fails.
floorplan_status() {
    log=$1
    outline=$2
    [ -n "$outline" ] || return 1
    grep -q "^[0-9]* passed, [0-9]* failed" "$log" || return 1
    grep -q -e "^Error" -e "^NOT CHECKED" "$log" && return 1
    for item in $(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$log"); do
        if grep -q "^floorplan\.$outline\.$item " signoff/pending; then
            echo "open floorplan.$outline.$item (signoff/pending)"
        else
            return 1
        fi
    done
    return 0
}
