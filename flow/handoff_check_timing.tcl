# Timing read-back at one corner: the flat netlist with its parasitics and
# an SDC, or the top-level netlist with the block's Liberty model. Writes the
# worst slack of the port paths, and compares the model's with the flat
# netlist's where a file of those is given.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# The budgets of the hand-off SDC moved from the reference register to the
# block's clock pin, where the model's arcs start: later by the clock's mean
# arrival at the registers for inputs, earlier for outputs. With derates, the
# arrival is derated as the reference register's is in the flat netlist.
proc pin_budgets {text mean_arrival corner derated} {
  set factor(early) 1.0
  set factor(late) 1.0
  if {$derated} {
    foreach side {early late} {
      regexp -line "^set_timing_derate -$side (\\S+) -cell_delay" $text -> factor($side)
    }
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^(set_(input|output)_delay) -clock (\S+) -reference_pin \[get_pins \{[^\}]*\}\] (-max|-min) (\S+) (.+)$} \
           $line -> command direction clock side value ports]} {
      set late [expr {($direction eq "input") == ($side eq "-max")}]
      set shift [expr {[dict get $mean_arrival $clock $corner] * $factor([expr {$late ? "late" : "early"}])}]
      set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
      set line [format "%s -clock %s %s %.3f %s" $command $clock $side $value $ports]
    }
    lappend lines $line
  }
  return $lines
}

# Worst slack of all paths and of the port paths
proc port_slacks {inputs outputs} {
  set figures {}
  foreach {name side selection} [list \
      setup max {} hold min {} \
      input_setup max [list -from $inputs] input_hold min [list -from $inputs] \
      output_setup max [list -to $outputs] output_hold min [list -to $outputs]] {
    set path [lindex [find_timing_paths -path_delay $side {*}$selection -sort_by_slack -group_path_count 1] 0]
    lappend figures $name [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  }
  return $figures
}

set corner $::env(CORNER)
set label $::env(LABEL)
set model [info exists ::env(ARRIVALS)]

if {[catch {
  sta::set_thread_count $::env(THREADS)
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  set modules [regexp -all -inline -line {^module\s+(\S+?)\s*\(} [read_file $::env(NETLIST)]]
  if {[llength $modules] != 2} {
    error "$::env(NETLIST) holds [expr {[llength $modules] / 2}] modules, not one"
  }
  link_design [lindex $modules 1]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  }

  set sdc $::env(SDC)
  if {$model} {
    source $::env(ARRIVALS)
    set text [read_file $sdc]
    set sdc $::env(WORK_DIR)/pins_$corner.sdc
    write_file $sdc [pin_budgets $text $mean_arrival $corner 1]
    # Only the port sets and budgets, read again once the derates are gone
    set nominal_sdc $::env(WORK_DIR)/pins_${corner}_nominal.sdc
    write_file $nominal_sdc [lsearch -all -inline -regexp [pin_budgets $text $mean_arrival $corner 0] \
                               {^(set \w+ \[get_ports|set_(input|output)_delay )}]
  }

  # The project's own constraints measure the clock's mean arrival themselves
  if {$label eq "project"} {
    set ::clock_tree_built 1
  }
  # Any warning while the constraints are read fails the check, so that a
  # name that matches nothing can't drop a constraint unseen
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} sdc_error]
  set sdc_text [sta::redirect_string_end]
  if {$status} {
    error $sdc_error
  }
  if {[string trim $sdc_text] ne ""} {
    puts [string trim $sdc_text]
    error "warnings while reading $sdc"
  }
  if {$label eq "project"} {
    set_propagated_clock [all_clocks]
  }
} message]} {
  fail $message
}

# Every endpoint constrained, no loop, every register clocked. The model
# has no arcs for inputs that only a path delay bounds inside the block (the
# asynchronous resets), so at the top their pins are the one exception.
set bounded_inside {}
if {$model} {
  foreach {-> names} [regexp -all -inline -line {^set_max_delay .*-from \[get_ports \{([^\}]*)\}\]} [read_file $sdc]] {
    lappend bounded_inside {*}[lmap name $names {string cat u_block/ $name}]
  }
}
with_output_to_variable setup_text {
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks -no_output_delay
}
set setup_lines [lmap line [split [string trim $setup_text] \n] {string trim $line}]

# Spare flops have their clock tied low: they are the only unclocked
# registers allowed, and only when the count says so
set spare_pattern {^(\S+/)?spare_\d+_\S+/CLK$}
set spare_clocks [llength [lsearch -all -regexp $setup_lines $spare_pattern]]
set setup_lines [lsearch -all -inline -not -regexp $setup_lines $spare_pattern]
if {$spare_clocks} {
  set setup_lines [lsearch -all -inline -not -exact $setup_lines "Warning: There are $spare_clocks unclocked register/latch pins."]
}
if {[llength $bounded_inside] && [regexp {unconstrained endpoints} [lindex $setup_lines 0]]
    && [lsort [lrange $setup_lines 1 end]] eq [lsort $bounded_inside]} {
  puts "Unconstrained at the model's pins, bounded inside the block: [lrange $setup_lines 1 end]"
  set setup_lines {}
}
if {[llength $setup_lines]} {
  puts [join $setup_lines \n]
  fail "check_setup is not clean"
}

# Inputs without an input delay must be bounded by a path delay (the
# asynchronous resets); clocks and inputs under case analysis are not listed
with_output_to_variable unclocked_text {
  check_setup -verbose -no_input_delay
}
set bounded {}
foreach name [regexp -all -inline -line {^\s+\S+$} $unclocked_text] {
  set name [string trim $name]
  set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
  if {$path eq "" || [get_property $path slack] eq "INF"} {
    fail "input $name has neither an input delay nor a bound"
  }
  lappend bounded $name
}
puts "Inputs bounded by a path delay alone: $bounded"

# Port paths with the constraints' derates, then without them. The model's
# setup and hold arcs keep the derates it was written with, and its
# clock-to-output arcs have none, so the model compares with the flat
# netlist at its inputs with derates and at its outputs without.
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] in $bounded ? [continue] : $port}}]
set outputs [all_outputs]
set derated [port_slacks $inputs $outputs]
report_checks -path_delay max -from $inputs -format full_clock -digits 3
report_checks -path_delay min -to $outputs -format full_clock -digits 3
unset_timing_derate
if {$model} {
  read_sdc $nominal_sdc
}
set nominal [port_slacks $inputs $outputs]

set channel [open $::env(FIGURES) w]
foreach {name figures} [list $label $derated ${label}_nominal $nominal] {
  puts "$corner $name: $figures"
  puts $channel "$corner $name $figures"
}
close $channel

if {[info exists ::env(COMPARE)]} {
  set lines [split [string trim [read_file $::env(COMPARE)]] \n]
  set flat_derated [lrange [lindex $lines 0] 2 end]
  set flat_nominal [lrange [lindex $lines 1] 2 end]
  set worst 0.0
  foreach {name flat own} [list \
      input_setup $flat_derated $derated input_hold $flat_derated $derated \
      output_setup $flat_nominal $nominal output_hold $flat_nominal $nominal] {
    set difference [expr {[dict get $own $name] - [dict get $flat $name]}]
    puts [format "%s %-12s model %7.3f  flat %7.3f  difference %+.3f ns" $corner $name [dict get $own $name] [dict get $flat $name] $difference]
    set worst [expr {max($worst, abs($difference))}]
  }
  if {$worst > $::env(TOLERANCE)} {
    fail "the model differs from the flat netlist by up to [format %.3f $worst] ns"
  }
}

# The block meets its budgets, so it must meet them at its pins too
foreach {name slack} $derated {
  if {$slack ne "none" && $slack < 0} {
    fail "$name slack $slack ns"
  }
}
