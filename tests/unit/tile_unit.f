tb/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/fp32_fma.sv
rtl/fp32_add.sv
rtl/tile_fifo.sv
rtl/tile_result.sv
rtl/tile_stream.sv
rtl/tile_gather.sv
rtl/tile_accumulator.sv
rtl/spmv_tile.sv
tests/unit/tile_unit_tb.sv
