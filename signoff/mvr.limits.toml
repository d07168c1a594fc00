kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 2                # each rail, static

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_64x64 = 3.5, fakeram7_64x256 = 3.5 }   # per SRAM, an estimate

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.080, 0.080]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.080, 0.080]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["ms_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["nb_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# DRIVERS AND LOADS, EVERY PORT AND MODE
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_cycles_per_block"    # FIGURE cycles_per_block; six lanes, two passes a reference
max = 15

[[goal]]
figure = "bench_latency_cycles"      # FIGURE latency_cycles, the largest in the run
max = 32

# OUTLINE, FROM RTL FREEZE
# L-shaped die at 52% starting utilisation, northeast quadrant ceded; the figure is the bounding box
[[goal]]
figure = "die_area_um2"
min = 80800
max = 82450
