# ==========================================================================
# namaka_sds-eco1.toml : sign-off configuration of release 1.2
# ==========================================================================

include = ["signoff/namaka_sds.limits.toml", "signoff/bench-eco1.toml"]
name    = "namaka_sds-eco1"
design  = "eco/design.json"

# ==========================================================================
# Built views
# ==========================================================================

[files]
synth = "build/eco1/synth/namaka_sds.v"
def   = "build/eco1/final/namaka_sds.def"
gds   = "build/eco1/final/namaka_sds.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ==========================================================================
# Hand-off views
# ==========================================================================

# The committed release 1.2 hand-off files equal the ones that make
# eco1-handoff-views writes from the ECO's layout.
[[rebuilt]]
committed = "handoff/release-1.2/*.lef"
built     = "build/eco1/views/handoff/*.lef"

[[rebuilt]]
committed = "handoff/release-1.2/*.lib"
built     = "build/eco1/views/handoff/*.lib"

[[rebuilt]]
committed = "handoff/release-1.2/*.sdc"
built     = "build/eco1/views/handoff/*.sdc"

[[rebuilt]]
committed = "doc/pin_table.rst"
built     = "build/eco1/views/handoff/pin_table.rst"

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

# ==========================================================================
# Frozen release 1.1 layout
# ==========================================================================

# Release 1.1's routed layout is the start. The cells under except are the
# part of the old read-mux cones of read_q bits 8, 9 and 12 to 15 that
# served only those bits. They drive nothing once the bits take their new
# cones, so the ECO removes them. The list equals the ECO stage's report of
# removed cells (eco1_removed.txt), which make signoff compares with it.
[frozen]
start  = "build/flow/final/namaka_sds.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 is an ECO on release 1.1's routed database, and the cells under except are the dead part of the six changed read bits' old cones"
except = [
  "_24741_", "_24749_", "_24759_", "_24765_", "_24766_", "_24772_", "_24775_", "_24780_",
  "_24785_", "_24786_", "_24791_", "_24797_", "_24799_", "_24801_", "_24802_", "_24807_",
  "_24808_", "_24816_", "_24821_", "_24827_", "_24833_", "_24834_", "_24835_", "_24853_",
  "_24858_", "_24864_", "_24870_", "_24871_", "_24876_", "_24882_", "_24888_", "_24893_",
  "_24894_", "_24897_", "_24898_", "_24912_", "_24913_", "_24914_", "_24919_", "_24922_",
  "_24931_", "_24932_", "_24937_", "_28262_", "_28263_", "_28264_", "_28265_", "_28268_",
  "_28269_", "_28272_", "_28273_", "_28274_", "_28275_", "_28276_", "_28279_", "_28281_",
  "_28282_", "_28283_", "_28284_", "_28285_", "_28286_", "_28289_", "_28589_", "_28596_",
  "_28611_", "_28612_", "_28730_", "_28731_", "_28732_", "_28733_", "_28734_", "_28735_",
  "_28736_", "_28737_", "_28738_", "_28739_", "_28740_", "_28741_", "_28742_", "_28743_",
  "_28744_", "_28745_", "_28746_", "_28747_", "_28748_", "_28749_", "_28751_", "_28752_",
  "_28753_", "_28754_", "_28755_", "_28756_", "_28757_", "_28758_", "_28759_", "_28760_",
  "_28761_", "_28762_", "_28763_", "_28764_", "_28765_", "_28766_", "_28767_", "_28768_",
  "_28769_", "_28770_", "_28771_", "_28773_", "_28774_", "_28775_", "_28862_", "_28863_",
  "_28864_", "_28865_", "_28866_", "_28867_", "_28868_", "_28869_", "_28870_", "_28871_",
  "_28872_", "_28873_", "_28874_", "_28875_", "_28876_", "_28877_", "_28878_", "_28879_",
  "_28880_", "_28881_", "_28882_", "_28883_", "_28884_", "_28885_", "_28886_", "_28887_",
  "_28888_", "_28889_", "_28890_", "_28891_", "_28892_", "_28893_", "_28894_", "_28895_",
  "_28896_", "_28898_", "_28899_", "_28900_", "_28901_", "_28902_", "_28903_", "_28904_",
  "_28905_", "_28906_", "_28907_", "_28908_", "_28909_", "_28910_", "_28911_", "_28912_",
  "_28913_", "_28914_", "_28915_", "_28916_", "_28917_", "_28918_", "_28919_", "_28920_",
  "_28921_", "_28922_", "_28923_", "_28924_", "_28925_", "_28926_", "_28927_", "_28928_",
  "_28929_", "_28930_", "_28931_", "_28932_", "_28933_", "_28934_", "_28935_", "_28936_",
  "_28937_", "_28938_", "_28939_", "_28940_", "_28941_", "_28942_", "_28943_", "_28944_",
  "_28945_", "_28946_", "_28947_", "_28948_", "_28949_", "_28950_", "_28951_", "_28952_",
  "_28953_", "_28954_", "_28955_", "_28956_", "_28957_", "_28958_", "_28959_", "_28960_",
  "_28961_", "_28962_", "_28963_", "_28964_", "_28965_", "_28966_", "_28967_", "_28968_",
  "_28969_", "_28970_", "_28971_", "_28972_", "_28973_", "_28974_", "_28975_", "_28976_",
  "_28977_", "_28978_", "_28979_", "_28980_", "_28981_", "_28982_", "_28983_", "_28984_",
  "_28985_", "_28986_", "_28987_", "_28988_", "_28989_", "_28990_", "_28991_", "_28992_",
  "_28993_", "_28994_", "_28995_", "_28996_", "_28997_", "_28998_", "_28999_", "_29000_",
  "_29001_", "_29002_", "_29003_", "_29004_", "_29005_", "_29006_", "_29007_", "load_slew87425",
  "load_slew87522", "load_slew87532", "load_slew87563", "load_slew87564",
]

# ==========================================================================
# ECO size
# ==========================================================================

# The copied cones of the six changed bits hold 609 cells of the patched
# netlist. The load repair may buffer the register outputs that gain loads,
# and the antenna repair may add diodes, so 15% is allowed on top.
[[goal]]
figure = "cells_added"
max    = 700

# Only cells of the six bits' old cones can lose their last load. Those
# cones hold 526 cells in release 1.1's routed netlist.
[[goal]]
figure = "cells_removed"
max    = 526

# Every start cell is locked in legalization and held in the load repair
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The patch touches at most the nets of the copied cones (609), their 524
# inputs and the 854 nets of the old cones, 1,987 in all. The router may
# rip up and route again about as many neighbours to clear its own
# violations, so twice that is allowed.
[[goal]]
figure = "nets_rerouted"
max    = 3974
