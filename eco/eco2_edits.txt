# set, read and capture selects
# Both selects take a local copy of the inverted CONTROL decode, so that the
# decode's own gates, which also drive the read data of RUN, gain one short
# load and no long wire.
disconnect spare_r2c2_inverter_0 A
connect spare_r2c2_inverter_0 A _045265_
connect spare_r2c2_inverter_0 Y eco2_control_select
disconnect spare_r2c2_aoi22 A1
disconnect spare_r2c2_aoi22 A2
connect spare_r2c2_aoi22 A1 eco2_control_select
connect spare_r2c2_aoi22 A2 net1418
connect spare_r2c2_aoi22 Y eco2_control_write_n
disconnect spare_r2c3_nor2 A
disconnect spare_r2c3_nor2 B
connect spare_r2c3_nor2 A _044696_
connect spare_r2c3_nor2 B eco2_control_write_n
connect spare_r2c3_nor2 Y eco2_control_set
disconnect spare_r2c3_inverter_0 A
connect spare_r2c3_inverter_0 A eco2_control_set
connect spare_r2c3_inverter_0 Y eco2_control_set_n
disconnect spare_r2c2_nand2 A
disconnect spare_r2c2_nand2 B
connect spare_r2c2_nand2 A eco2_control_select
connect spare_r2c2_nand2 B _022370_
connect spare_r2c2_nand2 Y eco2_control_read_n
disconnect spare_r1c3_nor2 A
disconnect spare_r1c3_nor2 B
connect spare_r1c3_nor2 A net8
connect spare_r1c3_nor2 B net4810
connect spare_r1c3_nor2 Y eco2_capture

# WEST_OFF register and scan multiplexer on chain 6
disconnect spare_r2c2_oai22 A1
disconnect spare_r2c2_oai22 A2
disconnect spare_r2c2_oai22 B1
disconnect spare_r2c2_oai22 B2
connect spare_r2c2_oai22 A1 eco2_control_set_n
connect spare_r2c2_oai22 A2 _002710_
connect spare_r2c2_oai22 B1 eco2_west_off_n
connect spare_r2c2_oai22 B2 eco2_west_off_n
connect spare_r2c2_oai22 Y eco2_west_off_next
disconnect spare_r2c2_multiplexer A1
disconnect spare_r2c2_multiplexer A2
disconnect spare_r2c2_multiplexer B1
disconnect spare_r2c2_multiplexer B2
connect spare_r2c2_multiplexer A1 net113
connect spare_r2c2_multiplexer A2 _004976_
connect spare_r2c2_multiplexer B1 eco2_capture
connect spare_r2c2_multiplexer B2 eco2_west_off_next
connect spare_r2c2_multiplexer Y eco2_west_off_d
disconnect spare_r2c2_flop D
disconnect spare_r2c2_flop CLK
connect spare_r2c2_flop D eco2_west_off_d
connect spare_r2c2_flop CLK clknet_leaf_0__016552_
connect spare_r2c2_flop QN eco2_west_off_n
disconnect u_core_registers.bin_limit[9]$_SDFFE_PP1P_ SI
connect u_core_registers.bin_limit[9]$_SDFFE_PP1P_ SI eco2_west_off_n

# EAST_OFF register and scan multiplexer on chain 10; the chain goes on from
# the buffered copy beside its next flop
disconnect spare_r2c3_oai22 A1
disconnect spare_r2c3_oai22 A2
disconnect spare_r2c3_oai22 B1
disconnect spare_r2c3_oai22 B2
connect spare_r2c3_oai22 A1 eco2_control_set_n
connect spare_r2c3_oai22 A2 _002711_
connect spare_r2c3_oai22 B1 eco2_east_off_n
connect spare_r2c3_oai22 B2 eco2_east_off_n
connect spare_r2c3_oai22 Y eco2_east_off_next
disconnect spare_r2c3_multiplexer A1
disconnect spare_r2c3_multiplexer A2
disconnect spare_r2c3_multiplexer B1
disconnect spare_r2c3_multiplexer B2
connect spare_r2c3_multiplexer A1 net92
connect spare_r2c3_multiplexer A2 _001940_
connect spare_r2c3_multiplexer B1 eco2_capture
connect spare_r2c3_multiplexer B2 eco2_east_off_next
connect spare_r2c3_multiplexer Y eco2_east_off_d
disconnect spare_r2c3_flop D
disconnect spare_r2c3_flop CLK
connect spare_r2c3_flop D eco2_east_off_d
connect spare_r2c3_flop CLK clknet_leaf_0__016552_
connect spare_r2c3_flop QN eco2_east_off_n

# read terms, each bit ANDed with the CONTROL read select; the east bit has
# a copy of its own, which keeps this load off the trunk toward the halo
disconnect spare_r2c3_nand2 A
disconnect spare_r2c3_nand2 B
connect spare_r2c3_nand2 A eco2_east_off_n
connect spare_r2c3_nand2 B eco2_east_off_n
connect spare_r2c3_nand2 Y eco2_east_off_copy
disconnect spare_r2c3_aoi22 A1
disconnect spare_r2c3_aoi22 A2
connect spare_r2c3_aoi22 A1 eco2_east_off_copy
connect spare_r2c3_aoi22 A2 eco2_east_off_copy
connect spare_r2c3_aoi22 Y eco2_east_off_n_read
disconnect spare_r2c1_nor2 A
disconnect spare_r2c1_nor2 B
connect spare_r2c1_nor2 A eco2_control_read_n
connect spare_r2c1_nor2 B eco2_west_off_n_trunk
connect spare_r2c1_nor2 Y eco2_west_off_read
disconnect spare_r2c1_aoi22 A1
disconnect spare_r2c1_aoi22 A2
disconnect spare_r2c1_aoi22 B1
disconnect spare_r2c1_aoi22 B2
connect spare_r2c1_aoi22 A1 eco2_control_read_n
connect spare_r2c1_aoi22 A2 eco2_control_read_n
connect spare_r2c1_aoi22 B1 eco2_east_off_n_read
connect spare_r2c1_aoi22 B2 eco2_east_off_n_read
connect spare_r2c1_aoi22 Y eco2_east_off_read_far
disconnect spare_r2c1_inverter_0 A
connect spare_r2c1_inverter_0 A eco2_east_off_read_far
connect spare_r2c1_inverter_0 Y eco2_east_off_read_n

# CONTROL read data bits 1 and 2
# The OAI21 and AO32 that end the read data paths of bits 1 and 2 are
# replaced, not followed, by spare gates, because those paths carry the
# register port's address decode. Each new term enters off that path.
disconnect spare_r3c1_inverter_0 A
connect spare_r3c1_inverter_0 A _015292_
connect spare_r3c1_inverter_0 Y eco2_access_valid
disconnect spare_r3c1_nor2 A
disconnect spare_r3c1_nor2 B
connect spare_r3c1_nor2 A _024801_
connect spare_r3c1_nor2 B net4527
connect spare_r3c1_nor2 Y eco2_read_hold_1_n
disconnect spare_r3c1_aoi22 A1
disconnect spare_r3c1_aoi22 A2
disconnect spare_r3c1_aoi22 B1
disconnect spare_r3c1_aoi22 B2
connect spare_r3c1_aoi22 A1 eco2_read_hold_1_n
connect spare_r3c1_aoi22 A2 eco2_read_hold_1_n
connect spare_r3c1_aoi22 B1 eco2_access_valid
connect spare_r3c1_aoi22 B2 eco2_west_off_read
connect spare_r3c1_aoi22 Y eco2_read_hold_1
disconnect u_core_registers.access_read_data[1]$_DFFE_PP_ D
disconnect spare_r3c1_nand2 A
disconnect spare_r3c1_nand2 B
connect spare_r3c1_nand2 A eco2_read_hold_1
connect spare_r3c1_nand2 B net6778
connect spare_r3c1_nand2 Y eco2_read_data_1
connect u_core_registers.access_read_data[1]$_DFFE_PP_ D eco2_read_data_1
disconnect spare_r3c1_oai22 A1
disconnect spare_r3c1_oai22 A2
disconnect spare_r3c1_oai22 B1
disconnect spare_r3c1_oai22 B2
connect spare_r3c1_oai22 A1 _004871_
connect spare_r3c1_oai22 A2 net4526
connect spare_r3c1_oai22 B1 _015292_
connect spare_r3c1_oai22 B2 eco2_east_off_read_n
connect spare_r3c1_oai22 Y eco2_read_hold_2
disconnect u_core_registers.access_read_data[2]$_DFFE_PP_ D
disconnect spare_r3c1_multiplexer A1
disconnect spare_r3c1_multiplexer A2
disconnect spare_r3c1_multiplexer B1
disconnect spare_r3c1_multiplexer B2
connect spare_r3c1_multiplexer A1 net4526
connect spare_r3c1_multiplexer A2 _057046_
connect spare_r3c1_multiplexer B1 eco2_read_hold_2
connect spare_r3c1_multiplexer B2 eco2_read_hold_2
connect spare_r3c1_multiplexer Y eco2_read_data_2
connect u_core_registers.access_read_data[2]$_DFFE_PP_ D eco2_read_data_2

# WEST_OFF distribution, a repeater about every 33 um
disconnect spare_r2c2_buffer A
connect spare_r2c2_buffer A eco2_west_off_n
connect spare_r2c2_buffer Y eco2_west_off_n_trunk
disconnect spare_r2c1_buffer A
connect spare_r2c1_buffer A eco2_west_off_n_trunk
connect spare_r2c1_buffer Y eco2_west_off_n_link
disconnect spare_r1c2_inverter_0 A
connect spare_r1c2_inverter_0 A eco2_west_off_n_trunk
connect spare_r1c2_inverter_0 Y eco2_west_off_halo
disconnect spare_r2c3_inverter_1 A
connect spare_r2c3_inverter_1 A eco2_west_off_n_trunk
connect spare_r2c3_inverter_1 Y eco2_west_off_east
disconnect spare_r2c4_inverter_0 A
connect spare_r2c4_inverter_0 A eco2_west_off_east
connect spare_r2c4_inverter_0 Y eco2_west_off_n_marks

# EAST_OFF distribution
disconnect spare_r2c3_buffer A
connect spare_r2c3_buffer A eco2_east_off_n
connect spare_r2c3_buffer Y eco2_east_off_n_trunk
disconnect spare_r2c4_buffer A
connect spare_r2c4_buffer A eco2_east_off_n_trunk
connect spare_r2c4_buffer Y eco2_east_off_n_far
disconnect u_tree_engine.leaf_delayed[354]$_DFF_P_ SI
connect u_tree_engine.leaf_delayed[354]$_DFF_P_ SI eco2_east_off_n_far
disconnect spare_r1c4_inverter_0 A
connect spare_r1c4_inverter_0 A eco2_east_off_n_far
connect spare_r1c4_inverter_0 Y eco2_east_off_halo
disconnect spare_r2c5_buffer A
connect spare_r2c5_buffer A eco2_east_off_n_far
connect spare_r2c5_buffer Y eco2_east_off_n_link

# input valid taken, at the halo write enable of each side
# The OR with the off bit follows each side's OR3 of valid, hit and reset,
# whose output net runs locally below M5.
disconnect remap8168 Y
connect remap8168 Y eco2_west_halo_write_n
disconnect spare_r1c2_multiplexer A1
disconnect spare_r1c2_multiplexer A2
disconnect spare_r1c2_multiplexer B1
disconnect spare_r1c2_multiplexer B2
connect spare_r1c2_multiplexer A1 eco2_west_halo_write_n
connect spare_r1c2_multiplexer A2 eco2_west_halo_write_n
connect spare_r1c2_multiplexer B1 eco2_west_off_halo
connect spare_r1c2_multiplexer B2 eco2_west_off_halo
connect spare_r1c2_multiplexer Y _039458_
disconnect remap8139 Y
connect remap8139 Y eco2_east_halo_write_n
disconnect spare_r1c4_multiplexer A1
disconnect spare_r1c4_multiplexer A2
disconnect spare_r1c4_multiplexer B1
disconnect spare_r1c4_multiplexer B2
connect spare_r1c4_multiplexer A1 eco2_east_halo_write_n
connect spare_r1c4_multiplexer A2 eco2_east_halo_write_n
connect spare_r1c4_multiplexer B1 eco2_east_off_halo
connect spare_r1c4_multiplexer B2 eco2_east_off_halo
connect spare_r1c4_multiplexer Y _039463_

# output valid next state at the pins of each side
disconnect u_west_link.out_valid$_DFF_P_ D
disconnect spare_r2c0_multiplexer A1
disconnect spare_r2c0_multiplexer A2
connect spare_r2c0_multiplexer A1 _057009_
connect spare_r2c0_multiplexer A2 eco2_west_off_n_link
connect spare_r2c0_multiplexer Y eco2_west_out_valid_d
connect u_west_link.out_valid$_DFF_P_ D eco2_west_out_valid_d
disconnect u_east_link.out_valid$_DFF_P_ D
disconnect spare_r2c6_multiplexer A1
disconnect spare_r2c6_multiplexer A2
connect spare_r2c6_multiplexer A1 _057008_
connect spare_r2c6_multiplexer A2 eco2_east_off_n_link
connect spare_r2c6_multiplexer Y eco2_east_out_valid_d
connect u_east_link.out_valid$_DFF_P_ D eco2_east_out_valid_d

# held credits, next to the credit registers of both links
disconnect spare_r2c5_nor2 A
disconnect spare_r2c5_nor2 B
connect spare_r2c5_nor2 A eco2_west_off_n_marks
connect spare_r2c5_nor2 B net4775
connect spare_r2c5_nor2 Y eco2_west_off_live
disconnect spare_r2c5_inverter_0 A
connect spare_r2c5_inverter_0 A eco2_west_off_live
connect spare_r2c5_inverter_0 Y eco2_west_off_live_n
disconnect u_west_link.credit[0]$_SDFFE_PP1P_ D
disconnect spare_r2c5_multiplexer A1
disconnect spare_r2c5_multiplexer A2
disconnect spare_r2c5_multiplexer B1
disconnect spare_r2c5_multiplexer B2
connect spare_r2c5_multiplexer A1 _055266_
connect spare_r2c5_multiplexer A2 _055266_
connect spare_r2c5_multiplexer B1 eco2_west_off_live
connect spare_r2c5_multiplexer B2 eco2_west_off_live
connect spare_r2c5_multiplexer Y eco2_west_credit_0_d
connect u_west_link.credit[0]$_SDFFE_PP1P_ D eco2_west_credit_0_d
disconnect u_west_link.credit[1]$_SDFFE_PP1P_ D
disconnect spare_r2c5_nand2 A
disconnect spare_r2c5_nand2 B
connect spare_r2c5_nand2 A _057039_
connect spare_r2c5_nand2 B eco2_west_off_live_n
connect spare_r2c5_nand2 Y eco2_west_credit_1_d
connect u_west_link.credit[1]$_SDFFE_PP1P_ D eco2_west_credit_1_d
disconnect u_east_link.credit[0]$_SDFFE_PP1P_ D
disconnect spare_r2c5_oai22 A1
disconnect spare_r2c5_oai22 A2
disconnect spare_r2c5_oai22 B1
disconnect spare_r2c5_oai22 B2
connect spare_r2c5_oai22 A1 _055261_
connect spare_r2c5_oai22 A2 eco2_east_off_live
connect spare_r2c5_oai22 B1 _055261_
connect spare_r2c5_oai22 B2 eco2_east_off_live
connect spare_r2c5_oai22 Y eco2_east_credit_0_d_n
disconnect spare_r2c5_inverter_1 A
connect spare_r2c5_inverter_1 A eco2_east_credit_0_d_n
connect spare_r2c5_inverter_1 Y eco2_east_credit_0_d
connect u_east_link.credit[0]$_SDFFE_PP1P_ D eco2_east_credit_0_d
disconnect u_east_link.credit[1]$_SDFFE_PP1P_ D
disconnect spare_r2c5_aoi22 A1
disconnect spare_r2c5_aoi22 A2
connect spare_r2c5_aoi22 A1 _055263_
connect spare_r2c5_aoi22 A2 eco2_east_off_live_n
connect spare_r2c5_aoi22 Y eco2_east_credit_1_d
connect u_east_link.credit[1]$_SDFFE_PP1P_ D eco2_east_credit_1_d

# end marks taken as arrived, next to the end-mark registers of both links
disconnect spare_r1c5_nor2 A
disconnect spare_r1c5_nor2 B
connect spare_r1c5_nor2 A eco2_east_off_n_link
connect spare_r1c5_nor2 B net4775
connect spare_r1c5_nor2 Y eco2_east_off_live
disconnect spare_r1c5_inverter_0 A
connect spare_r1c5_inverter_0 A eco2_east_off_live
connect spare_r1c5_inverter_0 Y eco2_east_off_live_n
disconnect u_west_link.end_received[0]$_SDFFE_PP0P_ D
disconnect spare_r1c5_multiplexer A1
disconnect spare_r1c5_multiplexer A2
disconnect spare_r1c5_multiplexer B1
disconnect spare_r1c5_multiplexer B2
connect spare_r1c5_multiplexer A1 _035871_
connect spare_r1c5_multiplexer A2 _035871_
connect spare_r1c5_multiplexer B1 eco2_west_off_live
connect spare_r1c5_multiplexer B2 eco2_west_off_live
connect spare_r1c5_multiplexer Y eco2_west_end_0_d
connect u_west_link.end_received[0]$_SDFFE_PP0P_ D eco2_west_end_0_d
disconnect u_west_link.end_received[1]$_SDFFE_PP0P_ D
disconnect spare_r1c5_nand2 A
disconnect spare_r1c5_nand2 B
connect spare_r1c5_nand2 A _043965_
connect spare_r1c5_nand2 B eco2_west_off_live_n
connect spare_r1c5_nand2 Y eco2_west_end_1_d
connect u_west_link.end_received[1]$_SDFFE_PP0P_ D eco2_west_end_1_d
disconnect u_east_link.end_received[0]$_SDFFE_PP0P_ D
disconnect spare_r1c5_oai22 A1
disconnect spare_r1c5_oai22 A2
disconnect spare_r1c5_oai22 B1
disconnect spare_r1c5_oai22 B2
connect spare_r1c5_oai22 A1 _035870_
connect spare_r1c5_oai22 A2 eco2_east_off_live
connect spare_r1c5_oai22 B1 _035870_
connect spare_r1c5_oai22 B2 eco2_east_off_live
connect spare_r1c5_oai22 Y eco2_east_end_0_d_n
disconnect spare_r1c5_inverter_1 A
connect spare_r1c5_inverter_1 A eco2_east_end_0_d_n
connect spare_r1c5_inverter_1 Y eco2_east_end_0_d
connect u_east_link.end_received[0]$_SDFFE_PP0P_ D eco2_east_end_0_d
disconnect u_east_link.end_received[1]$_SDFFE_PP0P_ D
disconnect spare_r1c5_aoi22 A1
disconnect spare_r1c5_aoi22 A2
connect spare_r1c5_aoi22 A1 _043963_
connect spare_r1c5_aoi22 A2 eco2_east_off_live_n
connect spare_r1c5_aoi22 Y eco2_east_end_1_d
connect u_east_link.end_received[1]$_SDFFE_PP0P_ D eco2_east_end_1_d
