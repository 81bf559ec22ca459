# Havelock whole-design synthesis
read_verilog -defer -I rtl/include {SOURCES}
hierarchy -top havelock_top
synth_ecp5 -top havelock_top -abc9 -json {OUTPUT}
tee -o {STAT} stat
