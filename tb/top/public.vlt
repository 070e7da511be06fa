`verilator_config
// The harness forces one domain's reset through its synchronizer chains and counts that domain's clocks.
public_flat_rw -module "hmd_reset_sync" -var "chain_a"
public_flat_rw -module "hmd_reset_sync" -var "chain_b"
public_flat_rw -module "hmd_reset_sync" -var "chain_c"
public_flat_rd -module "hmd_reset_sync" -var "clk"
// The line check takes the origin of each ring buffer as its buffer manager publishes it.
public_flat_rd -module "hmd_frame_buffers" -var "ring_valid"
public_flat_rd -module "hmd_frame_buffers" -var "ring_origin"
