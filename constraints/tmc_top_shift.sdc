# ============================================================================
# tmc_top_shift.sdc : correlator top, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk cfg_clk}]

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

# The window SRAM has a typical view only, so it is timed 10% either way
# at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_n cfg_rst_n trk_* stb_* cfg_req cfg_we cfg_addr* cfg_wdata* scan_en scan_in*}]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------------

# The layout is read flat, and its register names join the hierarchy with
# dots or slashes depending on the netlist writer. Patterns are written with
# slashes and matched against both, and a pattern that matches nothing stops
# the read.
proc crossing_registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [string map {. /} [get_full_name $cell]]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

set request_level  [crossing_registers u_cfg_port/req_level*]
set request_first  [crossing_registers u_cfg_port/u_req_sync/meta*]
set request_held   [concat [crossing_registers u_cfg_port/req_addr*] \
                           [crossing_registers u_cfg_port/req_we*] \
                           [crossing_registers u_cfg_port/req_wdata*]]
set answer_level   [crossing_registers u_cfg_port/ack_level*]
set answer_first   [crossing_registers u_cfg_port/u_ack_sync/meta*]
set answer_held    [crossing_registers u_cfg_port/core_rdata*]
set answer_capture [crossing_registers u_cfg_port/answer*]

# ----------------------------------------------------------------------------
# Register port, configuration clock to core clock
# ----------------------------------------------------------------------------

# The request level enters the core domain only through the first stage of
# its synchronizer. Its delay is bounded to one core period and its hold
# check is cut, since the synchronizer absorbs any phase.
set_max_delay 959.6 -ignore_clock_latency -from $request_level -to $request_first
set_false_path -hold                      -from $request_level -to $request_first

# Address, data and write enable are held in the configuration domain while
# the request is up, and the core uses them at least two core cycles after
# the request reaches the synchronizer. One core period of skew leaves a
# cycle to spare, and hold cannot be violated while they are held.
set_max_delay 959.6 -ignore_clock_latency -from $request_held -to [get_clocks clk]
set_false_path -hold                      -from $request_held -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Register port, core clock to configuration clock
# ----------------------------------------------------------------------------

# The acknowledge level enters the configuration domain only through the
# first stage of its synchronizer, bounded and cut like the request.
set_max_delay 959.6 -ignore_clock_latency -from $answer_level -to $answer_first
set_false_path -hold                      -from $answer_level -to $answer_first

# Read data are loaded no later than the acknowledge and held until the
# configuration side has sampled them, two configuration cycles after it. The next load needs
# the request level, which falls only when that sample is taken, and after a
# core reset the core side starts nothing for 32 cycles, longer than an
# acknowledge already on its way takes to lower the request. The bound keeps
# their skew well inside that, and hold cannot be violated while they are held.
set_max_delay 959.6 -ignore_clock_latency -from $answer_held -to $answer_capture
set_false_path -hold                      -from $answer_held -to $answer_capture

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and cfg_rst_n are asserted asynchronously and reach only the clear
# pins of their reset synchronizers. Recovery is bounded to one core period
# and removal is cut, since each synchronizer releases its domain on a clock
# edge of its own.
set_max_delay 959.6 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold                      -from [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Chains 0 to 24 shift on the core clock, chain 25 on the configuration clock
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Scan chains
set_input_delay  {*}$core_outside   -max 4000 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside   -min    0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside   -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside   -min    0 [get_ports $core_scan_out]
set_input_delay  {*}$config_outside -max 4000 [get_ports {scan_in[25]}]
set_input_delay  {*}$config_outside -min    0 [get_ports {scan_in[25]}]
set_output_delay {*}$config_outside -max 4000 [get_ports {scan_out[25]}]
set_output_delay {*}$config_outside -min    0 [get_ports {scan_out[25]}]

# Functional ports, timed at the shift clock
set_input_delay  {*}$core_outside   -max 4000 [get_ports {trk_* stb_*}]
set_input_delay  {*}$core_outside   -min    0 [get_ports {trk_* stb_*}]
set_output_delay {*}$core_outside   -max 4000 [get_ports mu_*]
set_output_delay {*}$core_outside   -min    0 [get_ports mu_*]
set_input_delay  {*}$config_outside -max 4000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay  {*}$config_outside -min    0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$config_outside -max 4000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$config_outside -min    0 [get_ports {cfg_ack cfg_rdata*}]
