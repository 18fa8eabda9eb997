# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M7 straps down to them, and an M8 and M9 mesh for the bumps, with
# the supply pins on M9. M8 and M9 carry no signals, so they run at the M7 pitch: at twice
# that, each partition's current reached the bumps through only four or five M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
# The M8 pair is 2.52 um tall, so that both nets cross the 5 um strip above the partitions
# clear of the notch. The straps stay under 1.0 um wide, where the spacing needed on long
# runs rises from 0.5 to 1.0 um. With 1.6 um straps at 1.6 um spacing, VDD fell on the notch edge and was
# cut to a sliver without a via to M9, the strip's VDD rails were fed along M1 and M2 from the
# arm, and sign-off read a 30.7% drop there (make signoff at ba87291).
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# Vias above M6 get wider cut pitches, because the stock arrays break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring their supply pins up on M6, one pair every 2.7 um. Over each
# partition the M7 straps run at that pitch, four times the core's, so that every M6 pin
# meets a strap of its net within 1.35 um. With the core's 10.8 um pitch, the partition's
# current ran up to 5.4 um along its 0.288 um M6 pins to the nearest strap, and the
# cluster's drop reached 3.5% over a partition (sign-off run of 1e1a53e).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tlc_chan -halo {1 1 1 1}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.448 -pitch 2.7 -offset 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.34 0.08}
