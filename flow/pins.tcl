set input 2_2_macros.odb
source flow/open.tcl
set block [ord::get_db_block]

proc bus {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# FRONT END, WEST
# The zone banks stand 1.6 um from the west edge, so these pins reach the ingress over them on M5 and M6.
set_io_pin_constraint -region left:* -group -order -pin_names [concat fe_req_valid fe_req_ready [bus fe_req_data*]]

# BACK END, EAST
set_io_pin_constraint -region right:* -group -order -pin_names [concat be_valid be_ready [bus be_data*]]

# MAP DRAM, NORTH
foreach channel {ar r aw w b} {
    set_io_pin_constraint -region top:* -group -order -pin_names [bus axi_${channel}*]
}

# REGISTERS, CLOCKS, RESETS AND SCAN, SOUTH
set_io_pin_constraint -region bottom:* -group -order -pin_names [concat csr_req csr_ack csr_write [bus csr_addr*] \
    [bus csr_wdata*] [bus csr_rdata*]]
set_io_pin_constraint -region bottom:* -group -order -pin_names {clk rst_n reg_clk reg_rst_n}
set_io_pin_constraint -region bottom:* -group -order -pin_names [concat scan_en [bus scan_in*] [bus scan_out*]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout \
    -min_distance 2 -min_distance_in_tracks
write_pin_placement $results/pin_order.tcl

write_db $results/2_3_pins.odb
