# ==========================================================================
# bench-eco1.toml : release 1.2 testbench runs at the larger slice depth
# ==========================================================================

# The same bench with three slices per pin, on the runs that load the banks
# hardest: equal slot numbers meeting at one bank, and the sustained workload.
[[extra_bench]]
top      = "namaka_sds_tb"
files    = ["build/eco1/src/tb/sds_model.sv", "build/eco1/src/tb/namaka_sds_tb.sv"]
defines  = ["SDS_SLICE_DEPTH=3"]
plusargs = ["+test=coincidence", "+test=workload"]
