# RTL of the image in compile order
rtl/tpg_pkg.sv
rtl/tpg_geometry_pkg.sv
rtl/tpg_cluster_pkg.sv
rtl/tpg_clocks.sv
rtl/tpg_rx_pins.sv
rtl/tpg_tx_pins.sv
rtl/tpg_timing.sv
rtl/tpg_crossing_timer.sv
rtl/tpg_rx_pair.sv
rtl/tpg_rx_search.sv
rtl/tpg_rx_counters.sv
rtl/tpg_rx_module.sv
rtl/tpg_rx_links.sv
rtl/tpg_rx_side.sv
rtl/tpg_input_slots.sv
rtl/tpg_slot_reader.sv
rtl/tpg_decode.sv
rtl/tpg_sort12.sv
rtl/tpg_stitch.sv
rtl/tpg_tables.sv
rtl/tpg_histogram_bank.sv
rtl/tpg_histogram_maxima.sv
rtl/tpg_histogram_rank.sv
rtl/tpg_histogram.sv
rtl/tpg_cluster_recip.sv
rtl/tpg_cluster_delay.sv
rtl/tpg_cluster_lane.sv
rtl/tpg_cluster_slot.sv
rtl/tpg_cluster_final.sv
rtl/tpg_cluster.sv
rtl/tpg_core_carry.sv
rtl/tpg_core.sv
rtl/tpg_output_slots.sv
rtl/tpg_framer.sv
rtl/tpg_event_counter.sv
rtl/tpg_host_fifo.sv
rtl/tpg_host_packets.sv
rtl/tpg_reg_master.sv
rtl/tpg_reg_target.sv
rtl/tpg_host_regs.sv
rtl/tpg_reset_stretch.sv
rtl/tpg_regs_ref.sv
rtl/tpg_regs_rx.sv
rtl/tpg_regs_core.sv
rtl/tpg_regs_tx.sv
rtl/tpg_spy_input.sv
rtl/tpg_spy_output.sv
rtl/tpg_spy_host.sv
rtl/fjord_tpg_top.sv
