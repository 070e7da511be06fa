`verilator_config
// Upset targets, written from the campaign through the model's scope table

// TMR
public_flat_rw -module "hmd_tmr_reg" -var "copy_a"
public_flat_rw -module "hmd_tmr_reg" -var "copy_b"
public_flat_rw -module "hmd_tmr_reg" -var "copy_c"
public_flat_rw -module "hmd_sync2_tmr" -var "meta_a"
public_flat_rw -module "hmd_sync2_tmr" -var "meta_b"
public_flat_rw -module "hmd_sync2_tmr" -var "meta_c"
public_flat_rw -module "hmd_sync2_tmr" -var "stable_a"
public_flat_rw -module "hmd_sync2_tmr" -var "stable_b"
public_flat_rw -module "hmd_sync2_tmr" -var "stable_c"
public_flat_rw -module "hmd_reset_sync" -var "chain_a"
public_flat_rw -module "hmd_reset_sync" -var "chain_b"
public_flat_rw -module "hmd_reset_sync" -var "chain_c"

// STORES
public_flat_rw -module "hmd_dpram" -var "mem"
public_flat_rd -module "hmd_dpram" -var "raddr"
public_flat_rd -module "hmd_dpram" -var "re"
public_flat_rw -module "hmd_async_fifo" -var "mem"

// COUNTERS
public_flat_rw -module "hmd_event_count" -var "binary"
public_flat_rw -module "hmd_event_count" -var "gray"
public_flat_rw -module "hmd_scanout" -var "underrun_binary"
public_flat_rw -module "hmd_scanout" -var "underrun_gray"

// SCANOUT
public_flat_rw -module "hmd_line_buffer" -var "done_toggle"
public_flat_rw -module "hmd_line_buffer" -var "done_line"
public_flat_rw -module "hmd_line_buffer" -var "toggle_seen"
public_flat_rw -module "hmd_line_buffer" -var "ready_valid"
public_flat_rw -module "hmd_line_buffer" -var "ready_line"
public_flat_rw -module "hmd_panel_tx" -var "words"
public_flat_rw -module "hmd_sync2" -var "meta"
public_flat_rw -module "hmd_sync2" -var "stable"

// STAND-IN
public_flat_rw -module "lvds_loopback" -var "word"

// REPORTS
public_flat_rd -module "hmd_host" -var "corrected_count"
public_flat_rd -module "hmd_host" -var "uncorrectable_count"
public_flat_rd -module "hmd_host" -var "underrun_left"
public_flat_rd -module "hmd_host" -var "underrun_right"
public_flat_rd -module "hmd_host" -var "split_count"

// BYPASSED VOTER
public_flat_rw -module "hmd_tmr_bypass" -var "copy_a"
public_flat_rw -module "hmd_tmr_bypass" -var "copy_b"
public_flat_rw -module "hmd_tmr_bypass" -var "copy_c"
