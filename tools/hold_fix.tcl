# ============================================================================
# hold_fix.tcl : delay cells at the last narrow hold ends
# ============================================================================

# The design is read at the fast corner alone, where hold is tightest, with
# the views' SDC. Every end whose hold slack on the layout's own extraction
# is under the margin gets a delay cell in front of its pin; a few ends are
# expected, and more than the limit stop the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(HOLD_FIX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SUPPLY_RC_TCL)

set margin      $::env(HOLD_FIX_MARGIN_PS)
set scan_margin $::env(HOLD_FIX_SCAN_MARGIN_PS)
set port_margin $::env(HOLD_FIX_PORT_MARGIN_PS)
set input_margin $::env(HOLD_FIX_INPUT_MARGIN_PS)
set limit       $::env(HOLD_FIX_LIMIT)
set delay_cell  $::env(HOLD_FIX_CELL)

# Scan-in pins get the wider margin: a scan hop between registers whose
# clocks lie far apart reads up to 12 ps worse at sign-off than here, and
# it has the shift period's setup to spare. Output ports get a margin of
# their own: their budgets count from the budgets' reference register, whose
# arrival the sign-off extraction reads apart from this one by as much as
# for the input ports below (the flow sets the same figure). Paths from
# input ports get a margin of their
# own too: sign-off read three stub port inputs 3.5 ps short of hold at FF
# that this extraction reads 8.4 ps long (run record "Top, a clock tree of
# its own").
proc narrow_ends {margin scan_margin port_margin input_margin} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults -for_timing
  set_propagated_clock [all_clocks]

  # The budgets' reference register is chosen by its clock arrival when the
  # constraints are read, so they are read again with the wires known, and
  # the wires once more for the loads that they set. Read before the wires,
  # the designed tree's reference lay 200 ps before the mean at SS.
  read_sdc $::env(HOLD_FIX_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults -for_timing
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max [expr {max($margin, $scan_margin, $port_margin, $input_margin)}]] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string match */SI $name]} {
      set bound $scan_margin
    } elseif {[llength [get_ports -quiet $name]]} {
      set bound $port_margin
    } elseif {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
      set bound $input_margin
    } else {
      set bound $margin
    }
    if {[get_property $path slack] < $bound} {
      dict set ends $name $pin
    }
  }
  set worst [worst_slack -min]
  puts [format "hold_fix: worst hold slack %.1f ps, %d ends under %.1f ps (scan-in %.1f ps, output ports %.1f ps, from input ports %.1f ps)" \
    $worst [dict size $ends] $margin $scan_margin $port_margin $input_margin]
  return $ends
}

set ends [narrow_ends $margin $scan_margin $port_margin $input_margin]
if {[dict size $ends] > $limit} {
  error "hold_fix: [dict size $ends] ends under the margin, more than the $limit this stage is for"
}

if {[dict size $ends]} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  dict for {name pin} $ends {
    puts "hold_fix: delay cell before $name"
  }
  # An output port's net gets its cell after the driver, a register's pin
  # its own cell in front of it.
  dict for {name pin} $ends {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      lappend touched $net
      insert_buffer -net [$net getName] -buffer_cell $delay_cell -buffer_name hold_fix \
        -net_name hold_fix
    } else {
      lappend touched [[sta::sta_to_db_pin $pin] getNet]
      insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name hold_fix -net_name hold_fix
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route
  filler_placement $::env(FILL_CELLS)
  check_placement
  narrow_ends $margin $scan_margin $port_margin $input_margin
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
