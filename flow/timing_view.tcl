# Liberty view of the routed block at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set top europa_tag
set corner $::env(VIEW_CORNER)

set_thread_count $::env(THREADS)

# One corner a session, because with both loaded the fast view takes the slow clock-to-output
define_corners $corner
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $libraries/asap7sc7p5t_[format $group $vt [string toupper $corner]]
    }
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram_256x64.lib

read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)

# The functional constraints are read without their drivers. A driver on the clock port would
# be counted into every arc of the view, and the top adds its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name ${top}_$corner $::env(VIEW_DIR)/${top}_$corner.lib
