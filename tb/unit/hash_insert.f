rtl/hash_insert.v
rtl/hash_lane.v
rtl/lane_fifo.v
rtl/hash_slot.v
rtl/hash_valid_bits.v
rtl/hash_recent_table.v
rtl/sram_256x34.v
rtl/clock_gate.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_256x34.v
