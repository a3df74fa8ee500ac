`verilator_config
// The engine is verilated once and instantiated eight times, which keeps the build to minutes.
hier_block -module "djt_engine"
