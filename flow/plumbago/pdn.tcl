# Top grid: rails on M1 and M2 in the spine, M5 and M6 straps between the
# lanes, and a mesh of M7, M8 and M9 over the whole die that lands on the
# lanes' M6 supply pins

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# An M7 strap 0.19 um from an M5 pair once left the spine's cells below it
# out of the router's reach (offset 2.0 at a 10.8 um pitch); at the offsets
# below every cell is reached.
# Sign-off's drop analysis loads each lane at one point, its centre, with its
# whole 110 mW. At 10.8 um on M7 and 21.6 um on M8 and M9 the vias around that
# point dropped 4.7%; with M7 and M8 at 5.4 um and M9 at 10.8 um, 1.5%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 and from M8 to M9 are spread, or the cuts break the
# kit's via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -macro -cells $block_master -name lanes -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
