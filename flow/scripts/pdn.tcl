source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $outline_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails, met4 straps upright and met5 straps across the whole block,
# SRAMs included. Both strap layers run out to the die edge, where the hub's
# ring will feed them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps cross each SRAM's met4 ring (vccd1, vssd1) and drop via4 onto it
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# pdngen puts a pin where a strap meets the die edge: met5 on the west and
# east edges, met4 on the north and south edges, so the grid is fed where the
# hub's ring will connect. Nothing else may carry a supply pin.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set counts {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "met5" && [$box xMin] == [$die xMin]} {
                dict incr counts west
            } elseif {$layer eq "met5" && [$box xMax] == [$die xMax]} {
                dict incr counts east
            } elseif {$layer eq "met4" && [$box yMin] == [$die yMin]} {
                dict incr counts south
            } elseif {$layer eq "met4" && [$box yMax] == [$die yMax]} {
                dict incr counts north
            } else {
                error "pdn: $net_name pin on $layer away from a strap end"
            }
        }
    }
    puts "pdn: $net_name pins $counts"
    foreach edge {west east south north} {
        if {![dict exists $counts $edge]} { error "pdn: $net_name has no pin on the $edge edge" }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $outline_dir/3_pdn.odb
