# Signals routed one layer above the limit, and a 2 um macro halo
set_routing_layers -signal M2-M8 -clock M4-M7
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
