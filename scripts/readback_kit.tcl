# Kit cells and macros at one corner ($corner: ss or ff), for the read-back sessions

set platform $::env(FLOW_HOME)/platforms/asap7

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
}

# The sequential libraries are read from READBACK_LIBERTY, where the clock gates' GCLK arcs have
# lost their enable condition. With it, OpenSTA passes no clock through a gate whose test enable
# is held at 1, and the registers behind every gate go untimed in shift mode.
set kit_corner [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
    }
    read_liberty $::env(READBACK_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
