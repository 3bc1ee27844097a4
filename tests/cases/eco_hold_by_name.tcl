# Fault case of tests/eco_hold.tcl (deliberate test bug): the hold step
# finds each endpoint's pin by its name with get_pins, which finds no pin
# for an output port. The test must fail on it.
proc hold_buffer_pin {path_pins} {
  return [get_pins -quiet [get_full_name [lindex $path_pins 0]]]
}
