tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/feeder_read.sv
rtl/feeder_slot.sv
rtl/feeder_unpack.sv
rtl/feeder_dealer.sv
rtl/feeder.sv
tests/unit/feeder_tb.sv
