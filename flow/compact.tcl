# The compact derivative: the 1.125 GHz grade in a 3:2 outline of at most
# 30,700 um2. The nine macros keep the south row of the speed grades, and
# the core's 210 um leave pin channels of 7.67 um, which still hold a row
# of taps and buffers between the halos.

# floorplan
set aspect_ratio 1.5
set utilization 0.630
set frozen_die {214.272 142.830}

# macros
set min_pin_channel 7.5

# spares
set spare_clusters 35
