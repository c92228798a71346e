rtl/sync_2ff.v
rtl/regfile_32x46.v
rtl/regfile_64x64.v
rtl/regfile_128x64.v
rtl/clock_gate.v
rtl/clock_gate_scan.v
rtl/clock_mux.v
rtl/clock_controller.v
rtl/reset_sync.v
rtl/golay_correlator.v
rtl/cdc_fifo.v
rtl/segment_accumulator.v
rtl/stream_timing.v
rtl/complex_multiplier.v
rtl/pass_store.v
rtl/estimator_lane.v
rtl/chain_lane.v
rtl/cordic_vectoring.v
rtl/offset_estimator.v
rtl/sequencer.v
rtl/result_stream.v
rtl/apb_regs.v
rtl/meadowlark_sync.v
