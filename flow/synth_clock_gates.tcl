# CLOCK GATES FROM LOAD ENABLES
# A register behind a load enable otherwise takes every clock edge through a mux,
# and those clock pins make most of the power with the link parked. Each enable
# that serves at least HTLL_GATE_MIN_FLOPS flip-flops gets its own ICG just ahead
# of flop mapping. The test enable is tied low here and joined to scan_mode in
# the floorplan step.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(HTLL_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
