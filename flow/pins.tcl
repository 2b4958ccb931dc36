# Pins on the west and east edges, in bus bit order
#
# Each edge list runs from south to north. An empty entry leaves one extra
# slot between groups.

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Samples to the south, where the pixel buffers are, the clocks at the middle
# beside the clock mux, and each chain's scan pins beside its band.
set west_pins [concat \
  sample_valid sample_ready sample_pixel_start [bus sample_pixel_id 12] [bus sample_data 16] {{} {}} \
  rst_eng_n {{}} clk_lr {{}} clk_sr {{}} clk_fab {{}} clk_scan {{} {}} \
  test_mode scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# The stream to the south beside the detection FIFO, AHB-Lite to the north
set east_pins [concat \
  m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tdata 64] {{} {}} \
  rst_fab_n {{} {}} \
  ahb_hsel ahb_hready ahb_hwrite [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_haddr 16] [bus ahb_hwdata 32] \
  ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]

set pin_layer M4
set pin_length 0.192
set pin_width 0.024
set edge_clearance 4.0

foreach {edge pins} [list west $west_pins east $east_pins] {
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set step [expr {($die_height - 2 * $edge_clearance) / ([llength $pins] - 1)}]
  set slot 0
  foreach pin $pins {
    if {$pin ne ""} {
      if {[$block findBTerm $pin] eq "NULL"} {
        utl::error FLW 120 "The pin list names $pin, which the netlist lacks"
      }
      set y [expr {$edge_clearance + $slot * $step}]
      place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    }
    incr slot
  }
}

# Every port must have its place.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 121 "Pins not placed: $missing"
}
