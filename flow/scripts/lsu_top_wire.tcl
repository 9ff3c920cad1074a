# Longest net that the top's repair of slew and load leaves unbuffered (um),
# for the placement, tree and global-route stages
# The top's logic lies in the strip east of the tiles, and its nets between
# the tiles' ends and the crossbar at the middle run up to 250 um up and down
# the strip, beside the strip's other long nets. There the estimate of the
# global route judged slews that extraction of the detailed route found far
# higher: in run lsu_top_sample_reset_b, a BUFx3 driving 138 um of M3 (net
# net9618) came to 236 ps on the estimate and 376 ps extracted, and a BUFx3
# driving 156 um of M7 beside the strip's buses (net9128) to 157 and 321 ps,
# its extracted capacitance twice the estimate's. Thirteen such pins were
# over the 320 ps limit after the detailed route. Slew along a wire grows
# with the square of its length, so a net of 120 um or less comes to about
# three quarters of those figures.
set top_max_wire_length 120
