rtl/point_in.v
rtl/clock_gate.v
tb/models/ICGx1_ASAP7_75t_R.v
