`verilator_config
// The harness reads the monitor bundle through VPI
public_flat_rd -module "havelock_top" -var "mon_*"
