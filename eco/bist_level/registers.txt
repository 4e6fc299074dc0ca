# the BIST level register, whose next state now waits for the pin to be seen low
bist_level$_*
