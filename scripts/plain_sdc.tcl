# Every command of a hand-off SDC must be plain SDC, so that a timing session
# reads it without the sign-off's procedures. Usage: tclsh scripts/plain_sdc.tcl FILE..

set commands {
  current_design set_units create_clock create_generated_clock group_path
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_clock_groups set_clock_sense set_sense set_ideal_network set_ideal_latency
  set_input_delay set_output_delay set_false_path set_max_delay set_min_delay
  set_multicycle_path set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_disable_timing set_timing_derate set_load set_driving_cell set_drive
  set_input_transition set_max_transition set_max_capacitance set_max_fanout
  set_fanout_load set_min_pulse_width set_max_time_borrow set_clock_gating_check
  set_data_check set_operating_conditions set_wire_load_model set_wire_load_mode
  set_max_area set_port_fanout_number set_resistance
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers list
}

if {![llength $argv]} {
  puts "plain_sdc: FAIL, no file named"
  exit 1
}
set faults 0
foreach path $argv {
  if {![file readable $path]} {
    puts "plain_sdc: FAIL, $path can't be read"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file

  # Whole commands, with the line each starts on
  set count 0
  set command ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$command eq ""} {
      set first $number
      if {[regexp {^\s*(#.*)?$} $line]} continue
    }
    append command $line "\n"
    if {![info complete $command] || [regexp {\\\n$} $command]} continue
    incr count
    # A command may end its first line with the continuation itself.
    set name [lindex [regexp -inline {^\s*([^\s\\]+)} $command] 1]
    if {$name ni $commands} {
      puts "plain_sdc: $path:$first: $name is no SDC command"
      incr faults
    }
    # Names in braces, such as bus bits, are no commands.
    regsub -all {\{[^{}]*\}} $command {{}} bare
    foreach {- query} [regexp -all -inline {(?:^|[^\\])\[\s*([^]\s]+)} $bare] {
      if {$query ni $queries} {
        puts "plain_sdc: $path:$first: \[$query\] is no SDC query"
        incr faults
      }
    }
    set command ""
  }
  if {$command ne ""} {
    puts "plain_sdc: $path:$first: the last command is not complete"
    incr faults
  }
  if {!$count} {
    puts "plain_sdc: $path holds no command"
    incr faults
  }
  puts "plain_sdc: $path, $count commands"
}

if {$faults} {
  puts "plain_sdc: FAIL, $faults commands need more than SDC"
  exit 1
}
puts "plain_sdc: PASS"
