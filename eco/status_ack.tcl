# Status acknowledge patch

# The acknowledge's next state comes from one AND2 of the synchronized
# request and the inverted fabric reset. The input on the fabric reset
# moves to the request's net, so the gate passes the request alone and
# the fabric reset no longer clears the acknowledge.

# Trace a net back through buffers to the cell that drives it
proc driving_cell {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { error "$::label: net [$net getName] has no driver" }
    if {![string match BUF* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

set flop [$block findInst {u_cdc/status_ack$_SDFF_PP0_}]
if {$flop eq "NULL"} { error "$label: no status acknowledge register" }
set gate [driving_cell [[$flop findITerm D] getNet]]
set gate_name [$gate getName]
if {![string match AND2x* [[$gate getMaster] getName]]} {
  error "$label: $gate_name ([[$gate getMaster] getName]) drives the acknowledge, not an AND2"
}

# Tell the request input from the fabric-reset input
# The request comes from the synchronizer's output inverter, and the
# fabric reset through an inverter of the fabric reset unit's output.
set request_net {}
set reset_pin {}
foreach pin {A B} {
  set net [[$gate findITerm $pin] getNet]
  set source [driving_cell $net]
  if {[string match u_cdc/status_request_sync/* [$source getName]]} {
    set request_net [$net getName]
  } elseif {[string match INV* [[$source getMaster] getName]] && \
      [string match u_fabric_reset/* [[driving_cell [[$source findITerm A] getNet]] getName]]} {
    set reset_pin $pin
  }
}
if {$request_net eq "" || $reset_pin eq ""} { error "$label: $gate_name is not the request AND the inverted fabric reset" }
puts "$label: $gate_name takes the request on $request_net and the inverted fabric reset on $reset_pin"

move_pin $gate_name $reset_pin $request_net
