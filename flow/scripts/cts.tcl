source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $outline_dir/4_place.odb
read_sdc $::env(FLOW_DIR)/constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_dbu {value} { expr {round($value * $::dbu)} }
set core [$block getCoreArea]

# SRAM ROWS AND COLUMNS
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master_name} { lappend sram_boxes [$inst getBBox] }
}
set west_column_x [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMin}]]
set row_middles [lsort -integer -unique [lmap box $sram_boxes {expr {([$box yMin] + [$box yMax]) / 2}}]]
if {[llength $row_middles] != 4} { error "cts: expected 4 SRAM rows, found [llength $row_middles]" }

# Bands are cut at the middle of each SRAM row, so that each band holds one channel
proc band_of {y} {
    set band 0
    foreach middle $::row_middles { if {$y >= $middle} { incr band } }
    return $band
}
set band_names {south_margin south_read middle_write north_read north_margin}

# SINK GROUPS
# The clk pin drives every sink directly after placement. Each sink goes to
# a branch: the TX port registers of one link, or the plain or gated sinks of
# the strip or east part of a band. Plain and gated sinks get branches of
# their own, so that the plain ones can be delayed to meet the gated ones.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set groups {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^gen_link\\?\[(\d)\\?\]\.u_egress/tx_} $name -> link]} {
        set group tx_link$link
    } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set side [expr {$x < $west_column_x ? "strip" : "east"}]
        set kind [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "gated" : "plain"}]
        set group [lindex $band_names [band_of $y]]_${side}_$kind
    }
    dict lappend groups $group $iterm
}

# TRUNK
# A spine of clkbuf_16 up the middle of the west strip: the root at the clk
# pin feeds a buffer at mid-height, which feeds one buffer in the middle of
# each half, and every band's branch hangs off the buffer of its half. The
# root also feeds one buffer for the TX branches of each half directly, so
# that the TX port registers are three stages from the pin before the balance
# below. The trunk is not in the tree builder's list, so it stays as built.
proc clock_buffer {name x y input_net} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_output]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    return $net
}
foreach iterm [$clock_net getITerms] { $iterm disconnect }
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set strip_x [expr {([$core xMin] + $west_column_x) / 2}]
set tx_x [expr {[$core xMin] + [to_dbu 20.0]}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + $middle_y) / 2}]
set north_y [expr {([$core yMax] + $middle_y) / 2}]
set trunk [clock_buffer clk_root [$pin_box xMin] [expr {[$core yMin] + [to_dbu 2.72]}] $clock_net]
set spine [clock_buffer clk_spine $strip_x $middle_y $trunk]
set feeds [dict create \
    south [clock_buffer clk_spine_south $strip_x $south_y $spine] \
    north [clock_buffer clk_spine_north $strip_x $north_y $spine] \
    tx_south [clock_buffer clk_tx_south $tx_x $south_y $trunk] \
    tx_north [clock_buffer clk_tx_north $tx_x $north_y $trunk]]

# BRANCH BUFFERS
# TX and strip branches sit at their sinks' centre, east branches at the
# strip's east edge at their sinks' height, where they leave the trunk. A TX
# branch buffer drives its 34 registers without a tree below it.
set branch_nets {}
set branch_of {}
dict for {group iterms} $groups {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[string match *_east_* $group]} {
        set x [expr {$west_column_x - [to_dbu 20.0]}]
    }
    set half [expr {$y < $middle_y ? "south" : "north"}]
    if {[string match tx_* $group]} {
        set net [clock_buffer clk_branch_$group $x $y [dict get $feeds tx_$half]]
    } else {
        set net [clock_buffer clk_branch_$group $x $y [dict get $feeds $half]]
        lappend branch_nets [$net getName]
    }
    foreach iterm $iterms {
        $iterm connect $net
        dict set branch_of [string map {\\ {}} [[$iterm getInst] getName]] $group
    }
}
global_connect

# Flops behind a clock gate belong to the gate's branch. Names are kept as
# the timer prints them, without escapes.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated getName]
    set gate_name [string map {\\ {}} [$inst getName]]
    if {![dict exists $branch_of $gate_name]} continue
    foreach iterm [$gated getITerms] {
        dict set branch_of [string map {\\ {}} [[$iterm getInst] getName]] [dict get $branch_of $gate_name]
    }
}

# TREES
# One tree below each branch buffer, each gate and the reg_clk pin. Without
# non-default rules, because the channels have no spare tracks. The net names
# go in as one plain string, since a Tcl list would brace the escaped ones.
set reg_clk_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis -clk_nets [join [concat $branch_nets $gated_nets [$reg_clk_net getName]] " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH BALANCE
# The tree builder balances each branch on its own, and a gated branch is
# later by its gates. Branches that come out early get clkbuf_2 stages ahead
# of their branch buffer until they are within 100 ps of the latest at ss.
# The TX branches stay as built, about 1.7 ns at ss. Brought up to 2.2 ns,
# they left the TX outputs 0.15 ns (base) and -0.04 ns (Revision B) of setup
# slack before routing.
proc branch_means {corner} {
    global branch_of
    lassign [::clock_arrival::measure clk] name pins means
    set sums {}
    dict for {pin corners} $pins {
        set inst [sta::get_full_name [$pin instance]]
        if {![dict exists $branch_of $inst] || ![dict exists $corners $corner]} continue
        dict lappend sums [dict get $branch_of $inst] [dict get $corners $corner]
    }
    return [dict map {group values} $sums { expr {1e9 * [tcl::mathop::+ {*}$values] / [llength $values]} }]
}
set balance_log {}
for {set round 0} {$round < 6} {incr round} {
    set means [branch_means ss]
    set band_means [dict filter $means key *_plain *_gated]
    set latest [tcl::mathfunc::max {*}[dict values $band_means]]
    set added 0
    dict for {group mean} $band_means {
        set behind [expr {$latest - $mean}]
        if {$behind <= 0.10} continue
        set stages [expr {max(1, int($behind / 0.16))}]
        set box [[$block findInst clk_branch_$group] getBBox]
        for {set stage_index 0} {$stage_index < $stages} {incr stage_index} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins clk_branch_$group/A] \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name clk_delay_${group}_${round}_$stage_index -net_name clk_delay_${group}_${round}_$stage_index
        }
        lappend balance_log [format "round %d: %s %.3f ns behind, %d stages added" $round $group $behind $stages]
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
global_connect

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/flow.sdc
estimate_parasitics -placement

# TREE REPORT
set stage 6_cts
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# REPAIR
# Slew and capacitance first, on the reset and scan enable trees above all,
# with the delay cells barred as in placement. scan_mode is freed from its
# case analysis for this, because repair_design leaves a constant net alone,
# and its port alone drives the reset copies across the die (6.6 ns of slew
# before). Then setup at ss with scan_en held low, because shift runs at
# 50 ns and the functional period would only size up the scan enable tree,
# and hold at ff with scan_en free, so that the shift paths are covered, and
# with the delay cells free again.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use $delay_cells
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
unset_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose

# DETAILED PLACEMENT
# Legalizing the tree's buffers moved cells up to 162 um and took hold at ff
# from +0.052 back to -0.457 ns (run 109), so hold is repaired once more on
# the legal placement and legalized again.
source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -verbose
legalize
optimize_mirroring
check_placement -verbose
global_connect
write_db $outline_dir/6_cts.odb

# REPORTS
estimate_parasitics -placement
set stage 6_cts
source $::env(FLOW_DIR)/scripts/stage_reports.tcl
report_design_area
