tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/fp32_add.sv
rtl/collector_inputs.sv
rtl/collector_join.sv
rtl/collector_pairs.sv
rtl/collector_ybanks.sv
rtl/collector_write.sv
rtl/collector.sv
tests/unit/collector_span_tb.sv
