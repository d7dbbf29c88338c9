rtl/common/pet_pkg.sv
rtl/eth/eth_pkg.sv
rtl/hist/hist_pkg.sv
rtl/listmode/listmode_pkg.sv
rtl/merge/merge_pkg.sv
rtl/estimator/estimator_pkg.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/handshake_word.sv
rtl/common/async_fifo.sv
rtl/top/domain_reset.sv
rtl/top/clock_reset.sv
rtl/top/control_regs.sv
rtl/top/register_fabric.sv
rtl/top/link_registers.sv
rtl/link/link_pkg.sv
rtl/link/lane_fifo.sv
rtl/link/link_counters.sv
rtl/link/link_decoder.sv
rtl/link/link_gearbox.sv
rtl/link/link_parser.sv
rtl/link/link_phy.sv
rtl/link/link_tracker.sv
rtl/link/link_window.sv
rtl/link/link_rx.sv
rtl/link/link_side.sv
rtl/link/link_receiver.sv
rtl/cond/conditioning.sv
rtl/cond/conditioning_array.sv
rtl/monitor/monitors.sv
rtl/merge/merge_node.sv
rtl/merge/merge_lag.sv
rtl/merge/merge_lane.sv
rtl/merge/merge_books.sv
rtl/merge/merge.sv
rtl/coinc/coincidence.sv
rtl/listmode/listmode_fifo.sv
rtl/listmode/listmode_framer.sv
rtl/listmode/listmode_lane.sv
rtl/listmode/listmode_lane_fifo.sv
rtl/listmode/listmode_output.sv
rtl/frame/frame_controller.sv
rtl/estimator/estimator_skid.sv
rtl/estimator/estimator_queue.sv
rtl/estimator/estimator_delay_line.sv
rtl/estimator/estimator_core.sv
rtl/estimator/estimator_output.sv
rtl/estimator/estimator.sv
rtl/sweep/sweep_divider.sv
rtl/sweep/sweep_output.sv
rtl/sweep/sweep_engine.sv
rtl/sweep/sweep_readout_arbiter.sv
rtl/sweep/sweep_analysis.sv
rtl/sweep/sweep.sv
rtl/hist/hist_bank.sv
rtl/hist/hist_reader.sv
rtl/hist/hist_device.sv
rtl/hist/hist_control.sv
rtl/hist/hist_unit.sv
rtl/sram/sram_port.sv
rtl/sram/sram_pins.sv
rtl/sram/sram_interface.sv
rtl/eth/eth_rgmii.sv
rtl/eth/eth_rx_mac.sv
rtl/eth/eth_rx_parser.sv
rtl/eth/eth_bridge.sv
rtl/eth/eth_mdio.sv
rtl/eth/eth_control.sv
rtl/eth/eth_readout.sv
rtl/eth/eth_tx_frame.sv
rtl/eth/eth_unit.sv
rtl/top/pet_top.sv
