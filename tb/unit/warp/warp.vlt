`verilator_config
public_flat_rw -module "hmd_dpram" -var "mem"
lint_off -rule UNUSEDPARAM -file "*hmd_pkg.sv"
public_flat_rw -module "hmd_tmr_reg" -var "copy_a"
public_flat_rw -module "hmd_warp_regs" -var "first"
public_flat_rd -module "hmd_warp_mesh" -var "pose_lost"
public_flat_rd -module "hmd_warp" -var "alert_rd_grant"
public_flat_rd -module "hmd_warp" -var "node_start"
public_flat_rd -module "hmd_warp" -var "node_warm"
public_flat_rd -module "hmd_warp" -var "node_line"
