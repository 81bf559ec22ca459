# Havelock whole-design synthesis
read_verilog -defer -I rtl/include {SOURCES}
synth_ecp5 -top havelock_top -json {OUTPUT}
tee -o {STAT} stat
