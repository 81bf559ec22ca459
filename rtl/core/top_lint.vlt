`verilator_config
// The primitive models are simulation code with their own style, so only the RTL is held to -Wall
lint_off -file "*tb/prims/*"
lint_off -rule ZERODLY -file "*tb/prims/*"
