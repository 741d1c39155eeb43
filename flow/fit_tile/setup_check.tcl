# ==========================================================================
# setup_check.tcl : check_setup with asynchronous inputs allowed
# ==========================================================================

# Asynchronous inputs have a maximum delay in place of an input delay, so they are the
# only ports that may lack one.
proc check_timing_setup {label {asynchronous_inputs {core_rst_n}}} {
  set failures 0
  foreach check [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $check 0]
    set objects {}
    foreach name [lrange $check 1 end] {
      if { ![string match "*missing set_input_delay*" $message] || $name ni $asynchronous_inputs } {
        lappend objects $name
      }
    }
    if { $objects ne {} } {
      utl::warn FLW 930 "$message [join [lrange $objects 0 9] { }]"
      incr failures
    }
  }
  if { $failures > 0 } {
    utl::error FLW 931 "$label leaves timing paths unconstrained or unclocked."
  }
  puts "$label: check_setup clean"
}
