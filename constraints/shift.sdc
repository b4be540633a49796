# biebrza_dms scan shift mode (ps, fF)

# pixel clock
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
set_clock_uncertainty -setup 30 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# fabric clock
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Every scan flop takes SI while the chains shift. The case analysis holds the scan flops' SE pins at 1
# and leaves scan_en itself free: OpenSTA passes no clock edge through an ICGx1 whose SE is held at 1,
# so with scan_en held the flops behind the clock gates would be unclocked. scan_en still opens every
# gate, and is timed to the gates' SE pins below.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
  -filter "lib_pin_name == SE"]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival pix_clk]
set fabric [at_mean_arrival fab_clk]

# scan enable: of its loads only the clock gates' SE pins are left free, and every clock gate is in the
# pixel domain, so it is timed on pix_clk
set_input_delay {*}$pixel -max 3000 [get_ports scan_en]
set_input_delay {*}$pixel -min 0 [get_ports scan_en]

# pixel chains
set_input_delay {*}$pixel -max 3000 [get_ports {scan_pix_in[*]}]
set_input_delay {*}$pixel -min 0 [get_ports {scan_pix_in[*]}]
set_output_delay {*}$pixel -max 3000 [get_ports {scan_pix_out[*]}]
set_output_delay {*}$pixel -min 0 [get_ports {scan_pix_out[*]}]

# fabric chain
set_input_delay {*}$fabric -max 3000 [get_ports scan_fab_in]
set_input_delay {*}$fabric -min 0 [get_ports scan_fab_in]
set_output_delay {*}$fabric -max 3000 [get_ports scan_fab_out]
set_output_delay {*}$fabric -min 0 [get_ports scan_fab_out]

# pixel-domain functional ports, held to their functional budgets
set_input_delay {*}$pixel -max 500 [get_ports pix_rst_n]
set_input_delay {*}$pixel -min 0 [get_ports pix_rst_n]
set raw_inputs [get_ports {raw_tdata[*] raw_tuser[*] raw_tlast raw_tvalid}]
set_input_delay {*}$pixel -max 450 $raw_inputs
set_input_delay {*}$pixel -min 0 $raw_inputs
set_output_delay {*}$pixel -max 450 [get_ports raw_tready]
set_output_delay {*}$pixel -min 0 [get_ports raw_tready]
set rgb_outputs [get_ports {rgb_tdata[*] rgb_tuser[*] rgb_tlast rgb_tvalid}]
set_output_delay {*}$pixel -max 400 $rgb_outputs
set_output_delay {*}$pixel -min 0 $rgb_outputs
set_input_delay {*}$pixel -max 400 [get_ports rgb_tready]
set_input_delay {*}$pixel -min 0 [get_ports rgb_tready]

# fabric-domain functional ports, held to their functional budgets
set_input_delay {*}$fabric -max 500 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fab_rst_n]
set stat_inputs [get_ports {stat_in_data[*] stat_in_side[*]}]
set stat_outputs [get_ports {stat_out_data[*] stat_out_side[*]}]
set_input_delay {*}$fabric -max 550 $stat_inputs
set_input_delay {*}$fabric -min 0 $stat_inputs
set_output_delay {*}$fabric -max 550 $stat_outputs
set_output_delay {*}$fabric -min 0 $stat_outputs
