# Whole-design synthesis of mr_top for the LFE5U-85F, run from the repository root
# (yosys -c flow/synth.tcl)

# Device primitives are read from the Yosys cell library and kept as black
# boxes, so that slang knows their parameters but never elaborates a model.
set library [exec yosys-config --datdir]/ecp5
set names {}
foreach file [glob $library/cells_sim.v $library/cells_bb.v $library/*.vh] {
  set handle [open $file]
  foreach {line name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
    lappend names $name
  }
  close $handle
}
set primitives {}
foreach name [lsort -unique $names] {
  lappend primitives --blackboxed-module $name
}

# sources; every other module is found in rtl/ by its file name, so only
# what mr_top instantiates is read
yosys read_slang --top mr_top --best-effort-hierarchy --allow-lib-module-redef {*}$primitives \
  -v $library/cells_sim.v -v $library/cells_bb.v -y rtl --libext .sv rtl/mr_pkg.sv rtl/mr_top.sv
yosys hierarchy -check -top mr_top

# The engine slots come from one generate loop without per-slot parameters,
# so one synthesized copy serves all six and the run takes a sixth of the time.
set slot {engine_slot$mr_top.core.engines[%d].slot}
yosys rename [format $slot 0] engine_slot
for {set index 0} {$index < 6} {incr index} {
  yosys chtype -map [format $slot $index] engine_slot
}
yosys hierarchy -top mr_top

# mapping; units instantiated with keep_hierarchy stay whole and are counted apart
yosys synth_ecp5 -nowidelut -top mr_top

# reports and netlist
file mkdir build/impl
yosys tee -q -o build/impl/synth_stat.txt stat -top mr_top
yosys check -assert
yosys write_json build/impl/mr_top.json
