# ----------------------------------------------------------------------------
# floorplan_bad_lane.tcl : spoiled lane layout for the floorplan check
# ----------------------------------------------------------------------------
# expect FAIL utilization
# expect FAIL pins
# expect FAIL pin-places
# expect FAIL layers
# expect FAIL scan-flops

set block [ord::get_db_block]
set db    [ord::get_db]

# clock pin on the west edge, one sample bit on M6
place_pin -pin_name clk_lane -layer M4 -location {0 5.0} -force_to_die_boundary
place_pin -pin_name {tx_in_iq[0]} -layer M6 -location {0 20.0} -force_to_die_boundary

# signal routing allowed above the lane's top layer
set signal_layers {M2 M6}

# a plain flop left unswapped
odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] spoiled_plain_flop

# 2,000 large buffers, about 15 points of utilization
set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $buffer spoiled_buffer_$index
}
