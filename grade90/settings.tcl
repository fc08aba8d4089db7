# the 90 MHz grade's settings, over the 82 MHz grade's

# global route
# The layer assignment leaves a few tracks of overflow on met1 and met3 at
# edges that are full even with every net free, along the top of colorant
# clusters 2 and 3 and below the gap between clusters 1 and 2. The long nets
# across them go up as well. At 150 um the edge below the gap keeps its nets
# of 100 to 150 um and one track.
set relief_rounds 4
set relief_min_length 100.0
