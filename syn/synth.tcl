set out $::env(SYNTH_DIR)
source [file join [file dirname [info script]] read_rtl.tcl]

# SYNTHESIS
synth_ecp5 -nowidelut -top mdf_top -json $out/mdf_top.json

# REPORTS
tee -q -o $out/stat.json stat -json
tee -q -o $out/stat.txt stat

# NETLIST FOR SIMULATION
write_verilog -noattr $out/mdf_top_netlist.v
