rtl/quant_lane.v
rtl/clock_gate.v
tb/models/ICGx1_ASAP7_75t_R.v
