# RTL of mr_top as Verilog for Icarus, keeping x values and the flops'
# unknown start (yosys -c, with SOURCE naming the tree and OUTPUT the netlist)

set source $::env(SOURCE)
set output $::env(OUTPUT)
set lower [expr {[info exists ::env(LOWER)] ? $::env(LOWER) : "process"}]

# The device primitives are declared from the Yosys cell library and kept as
# black boxes, as in flow/synth.tcl, and the project's own models take their
# place in the simulation. SYNTHESIS is left undefined, so the memories are
# the behavioural arrays the RTL benches simulate, which start unknown.
# Assertions are left to the Verilator benches.
set library [exec yosys-config --datdir]/ecp5
set primitives {}
foreach file [lsort [glob $source/tb/primitives/*.v]] {
  lappend primitives --blackboxed-module [file rootname [file tail $file]]
}

# By default the processes stay processes and are written as always blocks
# with if and case, which take the else branch or the default on an unknown
# select as the RTL does. Lowered to cells (LOWER=proc), an unknown select
# makes a multiplexer output unknown wherever its inputs differ, and a case
# default that two-state analysis finds unreachable becomes x.
set options [expr {$lower eq "proc" ? {} : {--no-proc}}]
yosys read_slang --top mr_top -U SYNTHESIS --ignore-assertions --allow-lib-module-redef {*}$options \
  {*}$primitives -v $library/cells_sim.v -v $library/cells_bb.v -y $source/rtl --libext .sv \
  $source/rtl/mr_pkg.sv $source/rtl/mr_top.sv
yosys hierarchy -check -top mr_top
if {$lower eq "proc"} {
  yosys proc
} else {
  # empty switch arms otherwise come out as unbalanced begin and end
  yosys proc_clean
}

# Bitwise multiplexers have no Verilog expression in write_verilog, so they
# become one ?: per bit.
yosys simplemap t:\$bwmux

yosys check
yosys write_verilog -noattr $output
