rtl/generated/acq_pkg.sv
rtl/generated/acq_sym_pkg.sv
rtl/sof/acq_sof_pkg.sv
rtl/sdram/acq_sdram_pkg.sv
rtl/generated/acq_code_rom.sv
rtl/generated/acq_mix_rom.sv
rtl/chan/acq_chan_agc.sv
rtl/chan/acq_chan_halfband.sv
rtl/chan/acq_chan_matched.sv
rtl/chan/acq_channelizer.sv
rtl/hdr/acq_hdr_crossbar.sv
rtl/hdr/acq_hdr_decision.sv
rtl/hdr/acq_hdr_lane.sv
rtl/hdr/acq_header_test.sv
rtl/infra/acq_adc_input.sv
rtl/infra/acq_async_fifo.sv
rtl/infra/acq_clock_monitor.sv
rtl/infra/acq_crc8.sv
rtl/infra/acq_link.sv
rtl/infra/acq_link_symbols.sv
rtl/infra/acq_regs.sv
rtl/infra/acq_spi.sv
rtl/io/acq_io.sv
rtl/io/acq_reset_sync.sv
rtl/sdram/acq_sdram_ctrl.sv
rtl/sdram/acq_sdram_handshake.sv
rtl/sdram/acq_sdram_capture.sv
rtl/sdram/acq_sdram_presenter.sv
rtl/sdram/acq_sdram_scheduler.sv
rtl/sdram/acq_sdram_replay.sv
rtl/sof/acq_carrier_search.sv
rtl/sof/acq_sof_cordic.sv
rtl/sof/acq_sof_correlator.sv
rtl/sof/acq_sof_detector.sv
rtl/sof/acq_sof_ram_sdp.sv
rtl/sof/acq_sof_ram_tdp.sv
rtl/sof/acq_sof_ring.sv
rtl/sof/acq_window_control.sv
rtl/sof/acq_window_store.sv
rtl/sym/acq_sym_delay.sv
rtl/sym/acq_sym_engine.sv
rtl/sym/acq_sym_carrier.sv
rtl/sym/acq_sym_estimate.sv
rtl/sym/acq_symbol_path.sv
rtl/core/acq_core.sv
rtl/core/ehime_acq_top.sv
