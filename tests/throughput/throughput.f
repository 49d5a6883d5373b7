tb/bench_report.sv
tb/noc_memory.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/fp32_add.sv
rtl/fp32_fma.sv
rtl/tile_accumulator.sv
rtl/tile_fifo.sv
rtl/tile_gather.sv
rtl/tile_result.sv
rtl/tile_stream.sv
rtl/spmv_tile.sv
rtl/gather_arbiter.sv
rtl/gather_queue.sv
rtl/gather_response.sv
rtl/gather.sv
rtl/feeder_dealer.sv
rtl/feeder_read.sv
rtl/feeder_slot.sv
rtl/feeder_unpack.sv
rtl/feeder.sv
rtl/collector_inputs.sv
rtl/collector_join.sv
rtl/collector_pairs.sv
rtl/collector_write.sv
rtl/collector_ybanks.sv
rtl/collector.sv
rtl/cfg_regs.sv
rtl/job_control.sv
rtl/spmv_cluster.sv
tb/axi_lite_master.sv
tb/noc_read_slave.sv
tb/noc_write_slave.sv
tb/spmv_port_monitor.sv
tests/throughput/throughput_tb.sv
tests/throughput/throughput_probes.sv
