# synthesis settings of the 90 MHz grade's base revision: the inverting mux
# is barred, since with it the reset synchronisers' bypass mux was mapped
# inverted, behind an inverter that timing-driven placement then buried in
# its own buffers and inverters, where the placement's reset trees (built
# from a non-inverting bypass mux) do not find it
set extra_dont_use {*__mux2i_*}
