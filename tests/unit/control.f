tb/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/cfg_regs.sv
rtl/job_control.sv
tests/unit/control_tb.sv
