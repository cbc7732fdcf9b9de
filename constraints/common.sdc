# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The timing views are written with clock_port_driver set to 0, which leaves the clock ports without a
# driving cell, so that the views' clock arcs leave the chip's clock driver to the chip.
if {[info exists clock_port_driver] && !$clock_port_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers and stay fixed in ps in every mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# front end, west
set inputs [get_ports {fe_req_valid fe_req_data[*]}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 [get_ports fe_req_ready]
set_output_delay {*}$core -min 0 [get_ports fe_req_ready]

# back end, east
set outputs [get_ports {be_valid be_data[*]}]
set_input_delay {*}$core -max 560 [get_ports be_ready]
set_input_delay {*}$core -min 0 [get_ports be_ready]
set_output_delay {*}$core -max 560 $outputs
set_output_delay {*}$core -min 0 $outputs

# map DRAM, north
set inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_awready axi_wready
                       axi_bvalid axi_bid[*] axi_bresp[*]}]
set outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready
                        axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                        axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$core -max 650 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 650 $outputs
set_output_delay {*}$core -min 0 $outputs

# register port, south
set inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register -max 2000 $inputs
set_input_delay {*}$register -min 0 $inputs
set_output_delay {*}$register -max 2000 $outputs
set_output_delay {*}$register -min 0 $outputs

# RESETS
# Both resets are asynchronous and enter through two-flop synchronizers in each domain. Their wire to
# the first stages is bounded to 1.25 ns in every revision, and hold has no meaning for an asynchronous
# edge.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# rst_n also masks the three AXI valids at the ports, which matters only on its asynchronous assertion,
# because their registers are zero again when it rises. That path gets one core period from the input's
# reference on top of the port's 650 ps budget, in place of the synchronizers' bound.
set_max_delay -ignore_clock_latency 1900 -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]

# REGISTER CROSSING
# The request and acknowledge levels cross into two-flop synchronizers, and the holding registers are
# read only after the synchronized level shows them settled, two periods of the reading clock later.
# Each crossing is bounded to 1.25 ns in every revision, well inside the two reading periods that it
# waits, and hold has no meaning between the two clocks.
set to_core [get_cells {u_csr_cdc.request* u_csr_cdc.write_hold* u_csr_cdc.addr_hold* u_csr_cdc.wdata_hold*}]
set_max_delay -ignore_clock_latency 1250 -from $to_core -to [get_clocks clk]
set_false_path -hold -from $to_core -to [get_clocks clk]
set to_register [get_cells {u_csr_cdc.acknowledge* u_csr_cdc.rdata_hold*}]
set_max_delay -ignore_clock_latency 1250 -from $to_register -to [get_clocks reg_clk]
set_false_path -hold -from $to_register -to [get_clocks reg_clk]
