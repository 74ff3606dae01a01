# Top grid: rails on M1 and M2 in the spine, M5 and M6 straps between the
# lanes, and a mesh of M7, M8 and M9 over the whole die that lands on the
# lanes' M6 supply pins

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# M7 straps stand between the M5 pairs. With 10.8 um against 4.32 um, an
# offset of 2.0 put every other M7 strap 0.19 um from an M5 pair, and the
# spine's cells under one such place could not be reached (the router found
# no way past the supply wires there).
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 4.0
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
