# ==========================================================================
# bench.toml : testbench runs beside those of the design file
# ==========================================================================

# The same bench with three slices per pin, on every run that design.json
# gives at the default depth of two.
[[extra_bench]]
top      = "namaka_sds_tb"
files    = ["tb/sds_model.sv", "tb/namaka_sds_tb.sv"]
defines  = ["SDS_SLICE_DEPTH=3"]
plusargs = ["+test=workload",
            "+test=registers",
            "+test=chains,fill_order",
            "+test=fails,fail_status,fail_clear",
            "+test=underrun",
            "+test=reset_fills",
            "+test=core_reset,status_core_reset,scan_reset",
            "+test=fabric_reset,status_fabric_reset",
            "+test=coincidence,status_coincidence",
            "+test=random +seed=1",
            "+test=random +seed=2"]

# Every fail counter counted into saturation, held there and cleared, with
# exact reads on the way.
[[extra_bench]]
top       = "fail_saturation_tb"
files     = ["tb/sds_model.sv", "tb/fail_saturation_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=saturation"]

# Core resets in scan test, with the core clock stopped at each core edge
# of the quarter-rate cycle while half-rate reads are in flight, at both
# slice depths.
[[extra_bench]]
top      = "scan_reset_tb"
files    = ["tb/sds_model.sv", "tb/scan_reset_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top      = "scan_reset_tb"
files    = ["tb/sds_model.sv", "tb/scan_reset_tb.sv"]
defines  = ["SDS_SLICE_DEPTH=3"]
plusargs = ["+seed=1"]

# All four groups shifting while the controller sends its ready words bank
# by bank, with stalls: no wait cycle, and 375 slices per 1000 core cycles,
# at both slice depths.
[[extra_bench]]
top      = "fill_burst_tb"
files    = ["tb/sds_model.sv", "tb/fill_burst_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top      = "fill_burst_tb"
files    = ["tb/sds_model.sv", "tb/fill_burst_tb.sv"]
defines  = ["SDS_SLICE_DEPTH=3"]
plusargs = ["+seed=1"]

# One active pin in each lane, its words held back until a holding entry
# is free, so that each read of a lane becomes possible at any phase of the
# lane's grant window.
[[extra_bench]]
top      = "fill_burst_tb"
files    = ["tb/sds_model.sv", "tb/fill_burst_tb.sv"]
plusargs = ["+test=lone_pin +seed=1"]

[[extra_bench]]
top      = "fill_burst_tb"
files    = ["tb/sds_model.sv", "tb/fill_burst_tb.sv"]
defines  = ["SDS_SLICE_DEPTH=3"]
plusargs = ["+test=lone_pin +seed=1"]

# Scan shift in the RTL for 300 core cycles, the scan-test reset and a
# functional run on every group, at both slice depths.
[[extra_bench]]
top      = "scan_shift_tb"
files    = ["tb/sds_model.sv", "tb/scan_shift_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top      = "scan_shift_tb"
files    = ["tb/sds_model.sv", "tb/scan_shift_tb.sv"]
defines  = ["SDS_SLICE_DEPTH=3"]
plusargs = ["+seed=1"]
