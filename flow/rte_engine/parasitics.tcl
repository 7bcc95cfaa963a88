# wires of a saved stage for timing: PARASITICS is placement, global_routing (the guides kept in the
# database) or the SPEF file of a routed stage
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(PARASITICS)
  }
}
