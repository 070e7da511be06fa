`verilator_config
// Signals that the stall probe of the harness counts (make sim-full-probe).
public_flat_rd -module "hmd_warp_eye" -var "line_go"
public_flat_rd -module "hmd_warp_eye" -var "line_skip"
public_flat_rd -module "hmd_warp_eye" -var "head_line"
public_flat_rd -module "hmd_warp_eye" -var "frag_busy"
public_flat_rd -module "hmd_warp_eye" -var "pose_busy"
public_flat_rd -module "hmd_warp_eye" -var "lb_done"
public_flat_rd -module "hmd_warp_eye" -var "lb_line"
public_flat_rd -module "hmd_warp_eye" -var "alert_wait"
public_flat_rd -module "hmd_tile_cache" -var "clk_warp"
public_flat_rd -module "hmd_tile_cache" -var "clk_mem"
public_flat_rd -module "hmd_tile_cache" -var "frag_valid"
public_flat_rd -module "hmd_tile_cache" -var "frag_ready"
public_flat_rd -module "hmd_tile_cache" -var "win_valid"
public_flat_rd -module "hmd_tile_cache" -var "win_ready"
public_flat_rd -module "hmd_tile_cache" -var "miss_valid"
public_flat_rd -module "hmd_tile_cache" -var "miss_ready"
public_flat_rd -module "hmd_tile_cache" -var "fill_valid"
public_flat_rd -module "hmd_tile_cache" -var "serving"
public_flat_rd -module "hmd_tile_cache" -var "port_busy"
public_flat_rd -module "hmd_tile_cache" -var "completed_late"
public_flat_rd -module "hmd_tile_cache" -var "outstanding_late"
public_flat_rd -module "hmd_tile_cache" -var "e_valid"
public_flat_rd -module "hmd_tile_cache" -var "leave"
public_flat_rd -module "hmd_tile_cache" -var "all_done"
public_flat_rd -module "hmd_tile_cache" -var "held"
public_flat_rd -module "hmd_tile_cache" -var "room"
public_flat_rd -module "hmd_tile_cache" -var "h_valid"
public_flat_rd -module "hmd_tile_cache" -var "h_ready"
public_flat_rd -module "hmd_tile_cache" -var "h_need"
public_flat_rd -module "hmd_tile_cache" -var "room_two"
public_flat_rd -module "hmd_tile_cache" -var "pm_valid"
public_flat_rd -module "hmd_tile_cache" -var "move1"
public_flat_rd -module "hmd_tile_cache" -var "committed"
public_flat_rd -module "hmd_tile_cache" -var "consumed"
