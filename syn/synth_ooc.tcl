set out $::env(SYNTH_DIR)

source [file join [file dirname [info script]] read_rtl.tcl]

synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -q -o $out/stat.json stat -json
