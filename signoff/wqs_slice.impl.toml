[[mode]]
name = "func"
sdc = ["constraints/wqs_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqs_slice.sdc"]

[[timing.port]]
name = "fabric_*"              # feedthrough: 555 ps outside the top, its port buffer and the clock offset between levels
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"              # chains: the top's 500 ps and its wiring from the south pins across the spine
modes = ["func"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"                     # links, reset and scan: the top's registers in the spine, a few um away
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"                     # shift: the top's 500 ps plus its wiring to the slice's spine edge
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
