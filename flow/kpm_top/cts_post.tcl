# Top, after the clock tree

# Buffer each tile's clock pin, then repair as at the tile
source $::env(KPM_ROOT)/flow/kpm_top/tile_clock.tcl
source $::env(KPM_ROOT)/flow/scripts/cts_post.tcl
