set out $::env(SYNTH_DIR)
source [file join [file dirname [info script]] read_rtl.tcl]

# BROADCAST FANOUT
# The per-side slices and the per-port input registers carry identical values, and opt_merge
# would fold them into one register and undo the fanout split, so their flip-flops are kept.
yosys proc
setattr -set keep 1 w:*stage* %ci1 t:$*dff* %i
setattr -set keep 1 w:beat w:beat_valid %u %ci1 t:$*dff* %i

# RESET COPIES
# Each unit's copy of the core and transmit resets is kept for the same reason.
setattr -set keep 1 w:*rst_copy* %ci1 t:$*dff* %i

# GRAY CODES
# The top bit of a Gray register equals the top bit of its binary count, and opt_merge would
# then feed a synchronizer from the binary flop, which the crossing check cannot tell from a
# binary crossing. Every flop of a Gray register is kept.
setattr -set keep 1 w:*_gray %ci1 t:$*dff* %i

# SYNTHESIS
synth_ecp5 -nowidelut -top mdf_top -json $out/mdf_top.json

# REPORTS
tee -q -o $out/stat.json stat -json
tee -q -o $out/stat.txt stat

# NETLIST FOR SIMULATION
write_verilog -noattr $out/mdf_top_netlist.v
