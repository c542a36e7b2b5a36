`verilator_config
// The engine is verilated once as its own block and shared by the six
// slots; with split functions this cuts the build from minutes to seconds.
hier_block -module "recon_engine"
