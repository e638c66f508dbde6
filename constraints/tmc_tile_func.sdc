# ============================================================================
# tmc_tile_func.sdc : lane tile, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 959.6 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Functional mode: scan_en low selects the flip-flops' data inputs and the
# clock gates' own enables
set_case_analysis 0 [get_ports scan_en]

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

# The clock port's driver stands on a line of its own, because the tile's
# timing views are written without it
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_n scan_en scan_in* xing_sof trk_* stb_* win_rdata* par_wr par_addr* par_wdata* dup_cancel* dup_prev_owned* dup_prev_id* dup_prev_quality* cand_first*}]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Top registers and the neighbouring lanes' tiles across the die
set from_top [get_ports {rst_n xing_sof trk_* stb_* par_wr par_addr* par_wdata* dup_cancel* dup_prev_owned* dup_prev_id* dup_prev_quality* cand_first* scan_in*}]
set to_top   [get_ports {par_rdata* dup_owned* dup_id* dup_quality* dup_prev_cancel* cand_count* cand_valid cand_data* scan_out*}]
set_input_delay  {*}$outside -max 600 $from_top
set_input_delay  {*}$outside -min   0 $from_top
set_output_delay {*}$outside -max 600 $to_top
set_output_delay {*}$outside -min   0 $to_top

# Window SRAM beside the tile
set from_ram [get_ports win_rdata*]
set to_ram   [get_ports {win_ce win_we win_addr* win_wdata*}]
set_input_delay  {*}$outside -max 300 $from_ram
set_input_delay  {*}$outside -min 150 $from_ram
set_output_delay {*}$outside -max 150 $to_ram
set_output_delay {*}$outside -min -60 $to_ram
