tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/gather_queue.sv
rtl/gather_arbiter.sv
rtl/gather_response.sv
rtl/gather.sv
tests/unit/gather_tb.sv
