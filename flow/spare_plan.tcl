# Spare cells: kinds, cluster contents and places
# Read by the insertion stage (flow/spares.tcl) and the floorplan and scan
# check. doc/floorplan.rst (Spare cells) derives the figures.

# Kind, master
set spare_masters {
  flop  SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx2_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# Inputs that one tie cell drives at most
set spare_tie_fanout 24

# Cluster contents
# A control cluster is half of release 1.2's update count (16 registers, 95
# gates) in these kinds, so two clusters hold one such fix.
set spare_contents {
  control {flop 8 nand2 10 nor2 8 inv 8 xor2 4 xnor2 2 aoi21 4 oai21 4 aoi22 4 oai22 4}
  grid    {flop 2 nand2 3 nor2 3 inv 2 xor2 1 xnor2 1 aoi21 1 oai21 1}
}

# Control units: registers that anchor each unit's clusters, the number of
# clusters, and the flops of each cluster that go on reg_clk
set spare_units {
  regport  {u_csr.csr_rdata* u_csr.ready_seen* u_csr.local_rdata* u_csr.access_*}  4 4
  access   {u_cdc_access.access_rdata*}                                             4 0
  framing  {u_bin_input.in_block* u_bin_input.beat_count* u_bin_input.frame_error* u_bin_input.blk_tag*} 4 0
  update   {u_update.upd_swap* u_update.upd_wr_* u_update.take_* u_update.bank* u_update.pending*} 4 0
  coefctl  {u_coef_store.fill* u_coef_store.*busy* u_coef_store.rb_*}               4 0
}

# Control clusters stand on a ring this far from their unit's centre (um)
set spare_ring [expr {[info exists ::env(SPARE_RING)] && $::env(SPARE_RING) ne "" ? $::env(SPARE_RING) : 4.0}]

# Grid clusters over the rest of the core, datapath included (um), where a
# free site lies within spare_grid_reach of the grid point. The first column
# stands in the west strip of port registers, the first row half a pitch up.
set spare_grid_pitch 25.0
set spare_grid_origin {3.0 12.5}
set spare_grid_reach 6.0

# Setup reserve for a later metal-only fix (ps at SS): one spare gate and an
# 80 um detour. The endpoints keep it through a repair margin, and the cones
# that reach them keep their threshold. The registers whose outputs a fix
# taps keep tap_reserve of setup through their outputs.
set spare_setup_reserve 80.0
set spare_reserve_endpoints {u_cdc_access.access_rdata* u_csr.csr_rdata*}
set spare_tap_reserve [expr {[info exists ::env(SPARE_TAP_RESERVE)] && $::env(SPARE_TAP_RESERVE) ne "" ? $::env(SPARE_TAP_RESERVE) : 10.0}]
set spare_tap_registers {u_bin_input.in_valid* u_bin_input.in_start* u_bin_input.in_block* u_bin_input.beat_count*
  u_bin_input.frame_error* u_update.upd_swap* u_update.upd_wr_en* u_update.bank* u_update.pending* core_rst_q2*
  u_cdc_access.u_req_sync.sync_out* u_cdc_access.access_ack* u_cdc_access.busy* u_csr.access_addr* u_coef_store.fill_busy*}
