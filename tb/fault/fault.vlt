`verilator_config
// Fault reports read by the campaign. The upset targets come from the survey of each build.
public_flat_rd -module "hmd_host" -var "corrected_count"
public_flat_rd -module "hmd_host" -var "uncorrectable_count"
public_flat_rd -module "hmd_host" -var "underrun_left"
public_flat_rd -module "hmd_host" -var "underrun_right"
public_flat_rd -module "hmd_host" -var "split_count"
