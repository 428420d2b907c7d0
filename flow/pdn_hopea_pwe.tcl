# top straps
# M8 and M9 carry the supply across the die. M7 straps stand twice as close here as over the
# partitions, because the top's logic and SRAMs draw their current in the north band. The M6 to
# M7 and M8 to M9 cuts get a pitch of their own, since pdngen's default via arrays there break
# the kit's via spacing rules.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
# A second set of M5 straps halfway between the first brings the M2 rails' via stacks 2.7 um
# apart in the top's cell area. The third build's static IR drop was 1.88% of VDD (1.75%
# allowed) at one clock buffer of the register tree, on a single rail between two stacks 5.4 um
# apart, while the average drop was 0.13 mV.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# The kit's SRAMs have their supply on M4 rails across the whole macro. M5 straps over each
# macro pick up every rail and meet the top's M6. The halo (west, south, east, north) keeps the
# core grid 2 um from the west and east edges, and 1 um from the south and north edges: the rows
# stop 2 um from each SRAM (the floorplan's keep-out), and with a 2 um halo there as well the
# rail of the nearest row lost its via stacks over the SRAM's width (40.5 um without a cut under
# u_pw_check's SRAM in the eighth build, whose sign-off read 2.09% of static drop on it).
define_pdn_grid -macro -name memories -voltage_domains CORE -halo {2.0 1.0 2.0 1.0} \
  -cells {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# partitions
# Each partition brings its supply up on M6. The M7 straps over it join those to the top's M8,
# and the top's M7 signals pass between them.
define_pdn_grid -macro -name partitions -voltage_domains CORE -cells pwe_port
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
