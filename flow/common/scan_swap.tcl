# ============================================================================
# scan_swap.tcl : flip-flops swapped for their scan twins
# ============================================================================

# ASAP7's DFFHQNxN and SDFHxN store and drive alike (QN is the inverted
# state) when SE is low, so the swap keeps the function. No scan flop has an
# asynchronous reset, so those flops stay as they are, and the first stage of
# every synchronizer stays off the chains. Names are kept for the
# equivalence check and the chain list.

set block [ord::get_db_block]
set db    [ord::get_db]

# Registers kept off the chains
set unscanned {}
if { [info exists ::env(SCAN_EXCLUDE_FILE)] && $::env(SCAN_EXCLUDE_FILE) ne "" } {
  set file [open $::env(SCAN_EXCLUDE_FILE)]
  foreach line [split [read $file] \n] {
    if { [string trim $line] ne "" } { dict set unscanned [string trim $line] 1 }
  }
  close $file
} else {
  error "scan_swap: SCAN_EXCLUDE_FILE is not set"
}

# A register's name in the netlist carries a tag after '$' and, for a bit of
# a vector, its index: u_sync.meta$_SDFF_PP0_ or q[3]$_DFF_P_. The database
# escapes the brackets.
proc register_name { inst_name } {
  return [lindex [split [string map {\\ {}} $inst_name] \$] 0]
}

proc unscanned_register { unscanned inst_name } {
  set name [register_name $inst_name]
  if { [dict exists $unscanned $name] } { return 1 }
  regsub {\[[0-9]+\]$} $name {} base
  return [dict exists $unscanned $base]
}

# Swap
set swapped 0
set kept    {}
set async   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]

  if { [string match DFFASRHQN* $master_name] } {
    lappend async [$inst getName]
    continue
  }
  if { [regexp {^(DFFHQx4|DFFLQ)} $master_name] } {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin on the rising edge"
  }
  if { ![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin_name] } {
    continue
  }
  if { [unscanned_register $unscanned [$inst getName]] } {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } { error "scan_swap: no master $twin_name" }

  # New instance under the old name, with the old pins' nets
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__unscanned"
  set scan [odb::dbInst_create $block $twin $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } { [$scan findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $inst
  incr swapped
}

foreach name [concat $kept $async] {
  regsub {\[[0-9]+\]$} [register_name $name] {} base
  foreach key [list [register_name $name] $base] {
    if { [dict exists $unscanned $key] } { dict unset unscanned $key }
  }
}
if { [dict size $unscanned] } {
  error "scan_swap: registers to keep off the chains not found: [dict keys $unscanned]"
}

puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer first stages and [llength $async] reset synchronizer flops kept"
