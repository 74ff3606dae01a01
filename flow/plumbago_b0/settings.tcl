# Revision B0 top: the top's settings, with the spare plan below
source $flow_dir/plumbago/settings.tcl

# Floorplan: the base top's die height (621.216 x 325.62 um) and pins
set keep_die_height 325.62
set pins_from_def [file normalize $build/../plumbago/2_floorplan.def]

# Spares: about 3% of the function's cells in units of 17 gates and a scan
# flop, on a 60 um grid along the spine, a unit beside each block, and a
# reserve of 20 units and 8 register bus flops at the event counters (see the
# plan, Revision B). A first mapping of the register change onto a reserve of
# 12 units ran out of NOR gates within 60 um of the counters.
set spare_share 0.03
set spare_pitch 60.0
set spare_square_min_cells 200
set spare_group_width 8.0
set spare_ties_per_unit 3
set spare_clock clk
set spare_unit {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NAND3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AND4x1_ASAP7_75t_L OR4x1_ASAP7_75t_L
  AO21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
}
set spare_blocks {
  scanner u_input_path.u_scanner.* dispatcher u_input_path.u_dispatcher.*
  resolver u_input_path.u_resolver.* merger u_output_path.u_block_merger.*
  output_buffer u_output_path.u_output_skid.* register_file u_register_file.*
}
set spare_reserve {u_register_file.u_event_counters.* 20 8}
set spare_reserve_clock axil_clk

# Control logic draws three times the spares of datapath logic
set spare_weights {
  u_register_file.* 1.5 u_input_path.u_dispatcher.* 1.5 u_input_path.u_resolver.* 1.5
  u_input_path.u_scanner.* 1.5 u_input_path.u_filter.* 1.5
  u_output_path.u_output_spine.* 0.5 u_output_path.u_byte_packer.* 0.5
}
