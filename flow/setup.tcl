# Kit views, corners and parasitic estimates shared by every stage
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(FLOW_OUT)
set macros $::env(MACROS)

set_thread_count $::env(FLOW_THREADS)

# Physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Slow corner for setup, fast corner for hold. A report may load one corner alone, since
# with several corners in one session the clock latencies of a pin mix them.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
    foreach macro $macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
    }
}
