# RESULTS
# A check prints one line, CHECK name PASS|FAIL figure limit, and leaves its figures in CHECKS_OUT/checks (else
# FLOW_OUT/checks) for checks.json. Any error inside a check, or a check that ends without a result, is a FAIL.
proc json_value {value} {
  if {[string is double -strict $value] && [regexp {^[-+0-9.eE]+$} $value]} { return $value }
  return "\"[string map {\\ \\\\ \" \\\" \n { } \t { } \r {}} $value]\""
}

proc finish {name pass figure limit figures} {
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  set fields [list "\"result\": \"$verdict\"" "\"figure\": [json_value $figure]" "\"limit\": [json_value $limit]"]
  dict for {key value} $figures { lappend fields "\"$key\": [json_value $value]" }
  set folder [expr {[info exists ::env(CHECKS_OUT)] && $::env(CHECKS_OUT) ne "" ? $::env(CHECKS_OUT) : $::env(FLOW_OUT)}]/checks
  file mkdir $folder
  set file [open $folder/$name.json w]
  puts $file "{[join $fields {, }]}"
  close $file
  puts "CHECK $name $verdict $figure $limit"
  exit [expr {$pass ? 0 : 1}]
}

proc run_check {name limit body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "$name: $message"
    finish $name 0 error $limit [dict create error $message]
  }
  finish $name 0 none $limit [dict create error "no result"]
}

# INPUTS
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable is not set" }
  if {![file readable $::env($variable)]} { error "cannot read $::env($variable)" }
  return $::env($variable)
}

proc open_block {variable} {
  set block [[[odb::read_db [odb::dbDatabase_create] [input_file $variable]] getChip] getBlock]
  if {[llength [$block getInsts]] == 0} { error "$::env($variable) holds no instances" }
  return $block
}

# {module {instance master ...}} for every module of a Yosys netlist, masters in order of appearance
proc read_netlist {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set modules [dict create]
  set module ""
  foreach line $lines {
    if {[regexp {^module (\S+?)\(} $line -> name]} {
      set module $name
      dict set modules $module {}
    } elseif {$line eq "endmodule"} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s+([A-Za-z_]\S*) (\S+)\s+\($} $line -> master instance]} {
      dict lappend modules $module [string trimleft $instance \\] $master
    }
  }
  if {[dict size $modules] == 0} { error "no module in $path" }
  return $modules
}

# OWNERS
# A cell belongs to the copy of its u_copyN/ prefix, else to the copy whose group holds it, else to the top.
proc copy_of {inst} {
  if {[regexp {^u_copy([012])/} [$inst getName] -> copy]} { return copy$copy }
  return [group_of $inst]
}

proc group_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [regexp {^copy[012]$} [$group getName]]} { return [$group getName] }
  return top
}

# Only cells that carry logic or state. Taps, fill, diodes and decaps are left out, and decaps have to be
# found by their pins because their LEF class is plain CORE.
proc is_logic {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists ::logic_masters($name)]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    set ::logic_masters($name) [expr {$signals > 0 && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}}]
  }
  return $::logic_masters($name)
}

# TIMING
# Each corner of a routed database: cell libraries, the SRAM under one library name a corner, and the SPEF that
# CHECKS_SPEF names with the corner appended.
proc read_corners {corners} {
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set views [dict create slow {ss_100C_1v60 SRAM_LIB} typical {tt_025C_1v80 SRAM_LIB_TYPICAL} fast {ff_n40C_1v95 SRAM_LIB_FAST}]
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $views $corner] cell_corner sram
    read_liberty -corner $corner $cells/sky130_fd_sc_hd__$cell_corner.lib
    read_liberty -corner $corner [input_file $sram]
  }
}

# CHECKS_SPEF=estimate takes placement estimates instead, for a database that is not routed.
proc read_corner_spef {corners} {
  set prefix [input_file_prefix CHECKS_SPEF]
  if {$prefix eq "estimate"} {
    puts "parasitics: placement estimates, not an extraction"
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    return
  }
  foreach corner $corners {
    set path ${prefix}_$corner.spef
    if {![file readable $path]} { error "cannot read $path" }
    read_spef -corner $corner $path
  }
}

proc input_file_prefix {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable is not set" }
  return $::env($variable)
}

# Rising clock arrival at a register pin in ns, a dict from corner to clock to the mean of its early and late
# arrival, which takes the derate out.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\S+)\)} [$path tag] -> scene clock mode]} continue
      if {$mode ne "prop"} { error "clock $clock is not propagated at [get_full_name $pin]" }
      dict set times $scene $clock $side [$path arrival]
    }
    $paths finish
  }
  if {[dict size $times] == 0} { error "no clock arrival at [get_full_name $pin]" }
  set arrivals [dict create]
  dict for {scene clocks} $times {
    dict for {clock sides} $clocks {
      if {![dict exists $sides min] || ![dict exists $sides max]} { error "no early or late arrival at [get_full_name $pin]" }
      dict set arrivals $scene $clock [expr {1e9 * ([dict get $sides min] + [dict get $sides max]) / 2}]
    }
  }
  return $arrivals
}
