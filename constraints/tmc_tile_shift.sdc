# ============================================================================
# tmc_tile_shift.sdc : lane tile, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Shift mode: scan_en high selects the scan inputs and holds every clock
# gate open, so that each register shifts on its chain
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_n scan_en scan_in* xing_sof trk_* stb_* win_rdata* par_wr par_addr* par_wdata* dup_cancel* dup_prev_owned* dup_prev_id* dup_prev_quality* cand_first*}]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Top registers across the die, scan chains included
set from_top [get_ports {rst_n xing_sof trk_* stb_* par_wr par_addr* par_wdata* dup_cancel* dup_prev_owned* dup_prev_id* dup_prev_quality* cand_first* scan_in*}]
set to_top   [get_ports {par_rdata* dup_owned* dup_id* dup_quality* dup_prev_cancel* cand_count* cand_valid cand_data* scan_out*}]
set_input_delay  {*}$outside -max 4000 $from_top
set_input_delay  {*}$outside -min    0 $from_top
set_output_delay {*}$outside -max 4000 $to_top
set_output_delay {*}$outside -min    0 $to_top

# Window SRAM beside the tile, whose clock-to-output and hold do not change
# with the mode
set from_ram [get_ports win_rdata*]
set to_ram   [get_ports {win_ce win_we win_addr* win_wdata*}]
set_input_delay  {*}$outside -max 4000 $from_ram
set_input_delay  {*}$outside -min  150 $from_ram
set_output_delay {*}$outside -max 4000 $to_ram
set_output_delay {*}$outside -min  -60 $to_ram
