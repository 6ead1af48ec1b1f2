suppress_message PPL 70

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# bus ports, least significant bit first
proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    set full [get_full_name $port]
    set index 0
    regexp {\[([0-9]+)\]$} $full -> index
    lappend bits [list $index $full]
  }
  if {$bits eq ""} {
    error "no port matches $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# pins spread evenly and in order along part of an edge
proc place_pin_row {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]; set layer M4; set size {0.2 0.024}}
      east {set location [list $die_width $position]; set layer M4; set size {0.2 0.024}}
      north {set location [list $position $die_height]; set layer M5; set size {0.024 0.2}}
      south {set location [list $position 0]; set layer M5; set size {0.024 0.2}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set middle_y [expr {$die_height / 2}]

# west edge, lane pair 0 north and lane pair 1 south
# each clock sits in the middle of its own data pins
proc lane_pins {lane} {
  set tx_data [port_bits tx${lane}_data*]
  set rx_data [port_bits rx${lane}_data*]
  set tx [concat [lrange $tx_data 0 31] tx_fclk$lane [lrange $tx_data 32 63] \
    tx${lane}_valid tx${lane}_ctl tx${lane}_pause]
  set rx [concat [lrange $rx_data 0 31] rx_lclk$lane rx_lrst${lane}_n [lrange $rx_data 32 63] \
    rx${lane}_valid rx${lane}_ctl]
  return [list $tx $rx]
}
lassign [lane_pins 0] tx0 rx0
lassign [lane_pins 1] tx1 rx1
place_pin_row [concat $tx1 $rx1] west 0 $middle_y
place_pin_row [concat $rx0 $tx0] west $middle_y $die_height

# east edge, from the south corner up
# the local reply pins come nearest the middle, beside the local reorder buffer
set register_pins [concat [port_bits scan_out*] [port_bits scan_in*] scan_en \
  [port_bits reg_rdata*] reg_ack [port_bits reg_wdata*] [port_bits reg_addr*] reg_write reg_req core_rst_n]
place_pin_row $register_pins east 0 [expr {$middle_y - 1}]
place_pin_row core_clk east [expr {$middle_y - 0.5}] [expr {$middle_y + 0.5}]
set local_pins [concat lp_rsp_valid lp_rsp_ready [port_bits lp_rsp_data*] \
  lp_req_valid lp_req_ready [port_bits lp_req_data*]]
place_pin_row $local_pins east [expr {$middle_y + 1}] $die_height

# bus, three M5 tracks apart
# bit i enters and leaves at the same x, so it runs straight down the channel
set bus_span [expr {256 * 3 * 0.048}]
set bus_x0 [expr {$die_width / 2 - $bus_span / 2}]
place_pin_row [port_bits bus_in*] north $bus_x0 [expr {$bus_x0 + $bus_span}]
place_pin_row [port_bits bus_out*] south $bus_x0 [expr {$bus_x0 + $bus_span}]
