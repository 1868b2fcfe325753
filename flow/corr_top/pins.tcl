source $::env(COMMON_DIR)/helpers.tcl

# The partitions are placed after the pins, so their rows are derived from the core and the partition's size.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [::microns [$core yMax]]
set core_bottom [::microns [$core yMin]]
set master [[ord::get_db] findMaster corr_part]
set partition_height [::microns [$master getHeight]]
set partition_width [::microns [$master getWidth]]
set channel $::env(PARTITION_CHANNEL)
set band_top [expr {$core_top - 4 * $partition_height - 3 * $channel - 10.0}]

# west edge in the neighbor's order. Samples sit beside u_part0 and u_part1, where the input stage and
# canceller are; clock and reset in the channel between u_part1 and u_part2, in the middle of the four
# partition clock pins, where the trunk starts; the report bus beside the peak band.
set middle [expr {$core_top - 2 * $partition_height - 1.5 * $channel}]
::place_edge_pins west Metal3 [expr {$core_top - 0.4 * $partition_height}] [expr {$middle + 0.5 * $partition_height}] \
    [::ordered_ports {fe_rx_i[*] fe_rx_q[*] fe_host_i[*] fe_host_q[*] fe_valid}]
::place_edge_pins west Metal3 [expr {$middle + 4.0}] [expr {$middle - 4.0}] [::ordered_ports {clk_core rst_n}]
::place_edge_pins west Metal3 [expr {$band_top - 20.0}] [expr {$core_bottom + 20.0}] \
    [::ordered_ports {rpt_data[*] rpt_valid rpt_clk}]

# APB above the bridge and hub at the north end of the column, scan and test_mode at its south end
set column_west [expr {[::microns [$core xMin]] + 4.0}]
set column_east [expr {[::microns [$core xMax]] - $partition_width - 6.0}]
::place_edge_pins_on_tracks north Metal4 $column_west $column_east \
    [::ordered_ports {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}]
::place_edge_pins_on_tracks south Metal4 $column_west $column_east \
    [::ordered_ports {test_mode scan_en scan_in[*] scan_out[*]}]
