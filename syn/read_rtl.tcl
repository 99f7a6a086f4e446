yosys -import

set library [file join [exec yosys-config --datdir] ecp5]
set rtl $::env(RTL_FILES)
set scratch $::env(SCRATCH_DIR)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "mdf_top"}]

# VENDOR CELLS
# Slang reads the cells as a library and keeps them as black boxes with their parameters.
# DP16KD is taken alone from the simulation library, because that file includes the
# flip-flop cells twice and slang rejects the duplicates.
set handle [open $library/cells_bb.v]
set cells_bb [read $handle]
close $handle
set handle [open $library/cells_sim.v]
regexp {module DP16KD\(.*?endmodule} [read $handle] dp16kd
close $handle
set handle [open $scratch/dp16kd_bb.v w]
puts $handle $dp16kd
close $handle

set blackboxes {--blackboxed-module DP16KD}
foreach {line name} [regexp -all -inline -line {^module\s+(\w+)} $cells_bb] {
  lappend blackboxes --blackboxed-module $name
}

# RTL
# TOP_PARAMETERS overrides top-level parameters (NAME=VALUE ...), for the netlist of a short simulation.
set strict [expr {[info exists slang_strict] ? $slang_strict : {}}]
set overrides {}
if {[info exists ::env(TOP_PARAMETERS)]} {
  foreach setting $::env(TOP_PARAMETERS) { lappend overrides -G $setting }
}
read_slang {*}$strict {*}$overrides -v $library/cells_bb.v -v $scratch/dp16kd_bb.v {*}$blackboxes --top $top {*}$rtl
hierarchy -check -top $top
