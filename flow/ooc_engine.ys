# Out-of-context synthesis of one reconstruction engine, run from the repository root

# sources
read_slang --top recon_engine rtl/mr_pkg.sv rtl/recon_engine.sv rtl/tile_buffer.sv rtl/engine_drain.sv rtl/engine_load.sv rtl/engine_queue.sv rtl/engine_ring.sv rtl/engine_scan.sv rtl/engine_store.sv
hierarchy -check -top recon_engine

# mapping
synth_ecp5 -nowidelut -top recon_engine
