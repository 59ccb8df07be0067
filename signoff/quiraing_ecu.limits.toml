# Quiraing-ECU sign-off limits, from the specification's requirements
kind = "block"
kit = "ihp-sg13g2"

# planned cells: the estimate of about 33,000 corrected to the first synthesis
# of the full design at LANES = 4 (80,956 cells)
cells = 81000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# clocks, scan shift at 20 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.30]

# vector port, AXI4 read
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# reference port, AXI4 read, far end of the fabric
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# pixel write port, AXI4 write
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# start/done handshake with the decoder
[[timing.port]]
name = ["start", "done"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# AHB-Lite on clk_fabric
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput on the 96-line strip workload
[[goal]]
figure = "bench_cycles_per_block"
max = 9.0

# outline at 53 % starting utilization of the frozen RTL: 3,301.0 x 2,196.2 um core
[[goal]]
figure = "die_area_um2"
max = 7370000
