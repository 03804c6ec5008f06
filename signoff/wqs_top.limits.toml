kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0   # each SRAM taken as 3 mW at full access rate (an estimate)

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "fabric_*"              # the coherent fabric bus: its neighbours are distant
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"                     # client ports and the rest: the mesh stops sit just south
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_ops_per_cycle"             # four operations per cycle in all, sustained
min = 4.0

[[goal]]
figure = "bench_hot_queue_ops_per_cycle"   # one operation per cycle on a single queue
min = 1.0

[[goal]]
figure = "bench_dequeue_latency_cycles"    # longest uncontended dequeue, request to response
max = 10

[[goal]]
figure = "die_area_um2"        # the outline fixed at RTL freeze: 414.288 x 192.24 um, slices and spine at 52% starting utilization
max = 79650
