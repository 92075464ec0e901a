# Top power grid

# Rails in the channels, with M5 straps that stop at the partitions
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset

# Power layers over the whole die, fine enough on M8 that every channel and the south strip hold a pair.
# The M9 straps are the supply pins, where the bumps land.
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 0.7 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0

# The V6 and V8 arrays are spread to the deck's cut spacing, which pdngen's default arrays break.
# Each stack from M5 to M8 has at most seven rows of cuts: its M6 pad is then 522 nm tall, within
# the 640 nm maximum width of M6, where the full width of the M8 strap gave 1,000 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each partition's M5 supply pins to the M8 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cda_lane cda_conditioner}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
