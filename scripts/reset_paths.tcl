source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/stage.tcl

# DESIGN AT SS
read_views SS
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints

# Paths through asynchronous clear and preset arcs are left out of timing by default. They are traced here,
# because a reset of one domain must reach the other domain's logic only through a synchronizer.
set sta_preset_clear_arcs_enabled 1

# RESETS INTO THE OTHER DOMAIN
# Each reset may reach the other clock's registers only at the first stage of a reset synchronizer, and the
# other clock's output ports not at all.
set report [open $::env(CHECK_REPORT) w]
set failures 0
foreach {reset_port other_clock register_side} {
  rst_n     reg_clk 1
  reg_rst_n clk     0
} {
  set outputs {}
  foreach port [all_outputs] {
    if {[string match reg_* [get_full_name $port]] == $register_side} {
      lappend outputs $port
    }
  }
  set targets [concat [all_registers -clock $other_clock -data_pins] $outputs]
  set ends [find_timing_paths -from [get_ports $reset_port] -to $targets -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set allowed 0
  foreach path_end $ends {
    set pin [get_full_name [$path_end pin]]
    if {[regexp {u_[a-z_]*reset_sync\.chain\[0\][^/]*/D$} $pin]} {
      incr allowed
      puts $report "sync  $reset_port -> $pin"
      continue
    }
    incr failures
    puts $report "FAIL  $reset_port -> $pin (domain $other_clock)"
  }
  puts $report "$reset_port: [llength $ends] endpoints in the $other_clock domain, $allowed at reset synchronizer first stages"
  if {$allowed == 0} {
    incr failures
    puts $report "FAIL  $reset_port reaches no reset synchronizer of the $other_clock domain"
  }
}
close $report

if {$failures > 0} {
  puts "FAIL: $failures reset paths into the other clock domain, see $::env(CHECK_REPORT)"
  exit 1
}
puts "PASS: each reset reaches the other clock domain only through a reset synchronizer"
