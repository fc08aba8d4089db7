# the 90 MHz grade's settings, over the 82 MHz grade's
