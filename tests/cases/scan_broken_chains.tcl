# Writes BUILD_DIR/cases/scan_broken_chains.odb from the placed base design,
# with its chain cut after the first stage of the core reset synchronizer,
# which then drives scan_out[0], and one reg_clk flop moved to clk.
# check_floorplan must fail scan_chains, scan_chain_clocks and scan_chain_ends
# on it.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/4_place.odb
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} [[$inst getMaster] getName]
}

# Scan inputs behind a net, through buffers
proc scan_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend pins $iterm
        } elseif {[is_buffer [$iterm getInst]]} {
            lappend pins {*}[scan_pins [[[$iterm getInst] findITerm X] getNet]]
        }
    }
    return $pins
}

foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[regexp {^u_core_reset/stages\\?\[0} [$inst getName]]} { set first_stage $inst }
    set clock [[[$inst findITerm CLK] getNet] getBTerms]
    if {[llength $clock] && [[lindex $clock 0] getName] eq "reg_clk"} { set port_flop $inst }
}

set q_net [[$first_stage findITerm Q] getNet]
foreach pin [scan_pins $q_net] { $pin disconnect }
set scan_out [$block findBTerm {scan_out[0]}]
$scan_out disconnect
$scan_out connect $q_net

set clock_pin [$port_flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]

file mkdir $build_dir/cases
write_db $build_dir/cases/scan_broken_chains.odb
