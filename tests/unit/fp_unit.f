tb/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/fp32_fma.sv
rtl/fp32_add.sv
tests/unit/fp_unit_tb.sv
