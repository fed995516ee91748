# ==========================================================================
# namaka_sds.toml : sign-off configuration of the block
# ==========================================================================

include = ["signoff/namaka_sds.limits.toml", "signoff/bench.toml"]
design  = "design.json"

# ==========================================================================
# Built views
# ==========================================================================

[files]
synth = "build/flow/synth/namaka_sds.v"
def   = "build/flow/final/namaka_sds.def"
gds   = "build/flow/final/namaka_sds.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ==========================================================================
# Hand-off views
# ==========================================================================

# The committed hand-off files equal the ones that make handoff-views writes
# from this build.
[[rebuilt]]
committed = "handoff/*.lef"
built     = "build/flow/views/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built     = "build/flow/views/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built     = "build/flow/views/handoff/*.sdc"

[[rebuilt]]
committed = "doc/pin_table.rst"
built     = "build/flow/views/handoff/pin_table.rst"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Timing
# ==========================================================================

[timing]
max_fanout  = 8
max_slew_ns = 2.5074

# Every port is taken to be driven by, and to drive, a drive-4 repeater of
# the ASIC top at the block edge. 15 fF covers that repeater's input (3.5 fF)
# and about 60 um of top-level wire at 0.17 fF/um.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15

# The tester drives test_si and test_se and samples test_so through the same
# top-level repeaters as the functional pins. A quarter of the period each
# way leaves half of it to the block, at the 40 ns shift period and at the
# core period alike. In scan test the core reset is such an input too.
[[timing.port]]
name       = ["test_si*", "test_so*", "test_se", "rst_core_n"]
input_pct  = [0, 25]
output_pct = [0, 25]

# In scan test the functional ports keep their functional budgets, timed
# against the single core clock.
[[timing.port]]
name      = ["fill_*", "req_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["h*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["g0_*", "g1_*"]
modes     = ["shift"]
input_ns  = [0.0, 8.5]
output_ns = [0.0, 7.7]

[[timing.port]]
name      = ["g2_*", "g3_*"]
modes     = ["shift"]
input_ns  = [0.0, 17.0]
output_ns = [0.0, 15.3]

# The two divider registers take an early tap of the core tree, one divider
# clock-to-output ahead, so that the divided trees behind them land on the
# core sinks (Namaka-SDS Specification, section 10). In shift mode every scan
# flop counts as a port register through test_se, these two included.
[[timing.offset]]
name   = ["u_clkrst/div_half_q*", "u_clkrst/div_quarter_q*"]
reason = "divider registers on the early tap of the core tree by design, so the divided trees start one clock-to-output behind the core tree"

# ==========================================================================
# Release 1.3 goals
# ==========================================================================

# Release 1.3 spends at least 5% less power than release 1.2 (28.63 mW in
# run r20) on the same workload, mode and corner.
[[goal]]
figure = "power_mw"
max    = 27.2

# At least 3% less cell area than release 1.2 (1,044,487 um2), spare cells
# included, in the same outline.
[[goal]]
figure = "cell_area_um2"
max    = 1013000

# Release 1.1's group placement added 16% of wire (4.60 to 5.35 m), and
# release 1.2 had 5.40 m. This revision gives back most of it.
[[goal]]
figure = "wire_length_um"
max    = 4900000

# The block keeps 0.3 ns of setup slack in func at slow for metal-only
# fixes on this base-layer revision.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.30

# ==========================================================================
# Decks
# ==========================================================================

# Over 10,000 cells a release leaves out the kit's extra rules, and the
# slowest of their tiles ran past 97 minutes on this block in run r04.
[decks]
extra_rules = false

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_q", "u_ahb.acknowledge_q", "u_ahb.armed_q"]
reason = "AHB bridge handshake levels, each through an sds_sync2 of two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.cross_addr_q", "u_ahb.cross_write_q", "u_ahb.cross_wdata_q", "u_ahb.read_q"]
reason = "address, write flag and write data are held while the request is high, and the read word from the strobe until the acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through the two-stage synchronizer in sds_clkrst"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "in scan test the reset synchronizer is bypassed and the tester drives rst_core_n as an input timed against the core clock"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis, and the RTL has the scan ports with test_so tied low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

# ==========================================================================
# Unread bus inputs
# ==========================================================================

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]",
          "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]",
          "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
          "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]",
          "haddr[30]", "haddr[31]"]
reason = "only haddr[11:2] select a word register, and the upper bits are ignored (Interface Specification, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
          "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above bit 15 (Interface Specification, section 5.2)"
