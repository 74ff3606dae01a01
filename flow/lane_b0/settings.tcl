# Revision B0 lane: the lane's settings, with the spare plan below
source $flow_dir/lane/settings.tcl

# Floorplan: the lane's pins, copied from its floorplan, so that either
# revision fits the same top
set pins_from_def [file normalize $build/../lane/2_floorplan.def]

# Spares: 2% of the function's cells, in units of 17 gates and a scan flop,
# on a 30 um grid (see the plan, Revision B)
set spare_share 0.02
set spare_pitch 30.0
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

# Control logic draws three times the spares of datapath logic
set spare_weights {
  u_front.u_header.* 1.5 u_front.u_receive.* 1.5 u_front.u_bit_reader.* 1.5
  u_middle.u_symbol_counts.* 1.5 u_back.u_chase.* 1.5 u_back.u_send.* 1.5
  u_front.u_tables.* 0.5 u_front.u_decoder.* 0.5 u_middle.u_mtf_decoder.* 0.5
  u_middle.u_vector_builder.* 0.5 u_back.u_drain.* 0.5
}
