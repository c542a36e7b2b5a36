# Flow synthesis of mr_top, then the same netlist written as Verilog
# (yosys -c, run in a folder that links rtl to the tree under test)

source $::env(FLOW_SYNTH)

yosys write_verilog -noattr build/impl/mr_top.v
