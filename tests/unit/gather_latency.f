tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/gather_queue.sv
rtl/gather_arbiter.sv
rtl/gather_response.sv
rtl/gather.sv
rtl/fp32_fma.sv
rtl/fp32_add.sv
rtl/tile_fifo.sv
rtl/tile_result.sv
rtl/tile_stream.sv
rtl/tile_gather.sv
rtl/tile_accumulator.sv
rtl/spmv_tile.sv
tests/unit/gather_latency_tb.sv
