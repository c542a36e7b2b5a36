# Out-of-context synthesis of one reconstruction engine, run from the repository root

# sources
read_slang --top recon_engine rtl/mr_pkg.sv rtl/recon_engine.sv rtl/tile_buffer.sv rtl/engine_drain.sv rtl/engine_load.sv rtl/engine_queue.sv rtl/engine_ring.sv rtl/engine_scan.sv rtl/engine_store.sv
hierarchy -check -top recon_engine

# mapping
synth_ecp5 -nowidelut -top recon_engine

# reports and netlist
tee -q -o build/engine/ooc/synth_stat.txt stat
tee -q -o build/engine/ooc/synth_check.txt check -assert
write_json build/engine/ooc/recon_engine.json
