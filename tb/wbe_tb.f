rtl/wbe_pkg.sv
rtl/lib/wbe_clock_gate.sv
rtl/lib/wbe_ram_256x128.sv
rtl/lib/wbe_ram_256x32.sv
rtl/lib/wbe_ram_64x28.sv
rtl/lib/wbe_regfile_64x64.sv
rtl/lib/wbe_reset_sync.sv
rtl/lib/wbe_sync.sv
models/ICGx2_ASAP7_75t_L.sv
models/fakeram7_256x32.sv
models/fakeram7_64x28.sv
models/fakeram_256x128.sv
models/fakeregfile_64x64.sv
rtl/wbe_lane.sv
rtl/wbe_lane_compactor.sv
rtl/wbe_lane_compare.sv
rtl/wbe_lane_ingress.sv
rtl/wbe_lane_packer.sv
rtl/wbe_lane_reader.sv
rtl/wbe_lane_ring.sv
rtl/wbe_lane_slicer.sv
rtl/wbe_top.sv
rtl/wbe_top_ack_decoder.sv
rtl/wbe_top_ack_input.sv
rtl/wbe_top_egress.sv
rtl/wbe_top_egress_hop.sv
rtl/wbe_top_fifo_last.sv
rtl/wbe_top_fifo_read_pointer.sv
rtl/wbe_top_fifo_reset.sv
rtl/wbe_top_fifo_write_pointer.sv
rtl/wbe_top_framer.sv
rtl/wbe_top_ingress.sv
rtl/wbe_top_refault.sv
rtl/wbe_top_skid.sv
rtl/wbe_top_spine.sv
rtl/wbe_top_spine_stage.sv
rtl/wbe_top_tx_output.sv
rtl/wbe_tracker.sv
rtl/wbe_tracker_cam.sv
rtl/wbe_tracker_frames.sv
rtl/wbe_tracker_pool.sv
rtl/wbe_tracker_records.sv
rtl/wbe_tracker_refault.sv
rtl/wbe_tracker_scheduler.sv
rtl/wbe_tracker_segments.sv
tb/wbe_model_pkg.sv
tb/wbe_tb.sv
