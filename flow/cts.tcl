# ==========================================================================
# cts.tcl : clock trees of namaka_sds
# ==========================================================================

# The flow sources this file inside a procedure, and the procedures below
# share these.
global dbu instances core_x0 core_y0 core_x1 core_y1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   3.78

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}

proc instances_matching {pattern} {
  set found {}
  dict for {name inst} $::instances {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc the_instance {name} {
  if {![dict exists $::instances $name]} {
    error "no instance $name"
  }
  dict get $::instances $name
}

proc move_to {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The timer's pin for a pin of an odb instance
proc timer_pin {inst terminal} {
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if {[get_property $pin lib_pin_name] eq $terminal} {
      return $pin
    }
  }
  error "no pin $terminal on [plain_name $inst]"
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# Driver of a port, followed back through buffers and inverter pairs
proc port_source {port} {
  set inst [[[[ord::get_db_block] findBTerm $port] getNet] getFirstOutput]
  set inst [$inst getInst]
  set buffers {}
  while {[is_repeater $inst]} {
    lappend buffers $inst
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  list $inst $buffers
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  move_to $inst $x $y
  return $inst
}

# ==========================================================================
# Clock gates beside their registers
# ==========================================================================

# The placer times no clock nets, and it left some gates a die's width from
# the registers they clock (a group 3 shift gate in the northwest corner,
# 2 mm from its 64 flops, put 1 ns into the quarter tree). Every gate moves
# to the middle of its registers before the trees are built.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    move_to $inst [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
    lappend gates $inst
  }
}
puts "Clock gates: [llength $gates] moved to the middle of their registers"

# ==========================================================================
# Divider at the clock port
# ==========================================================================

# The divider registers, their next-state gates, the shift-mode taps and the
# clock muxes stand together beside clk_core, so that the early tap that
# feeds them is a few microns of wire and each divided tree starts at the
# root of the core tree.
lassign [port_centre clk_core] clock_x clock_y
set cluster_y [expr {$core_y0 + 2 * $row}]

set dividers [instances_matching {^u_clkrst/div_(half|quarter)_q}]
if {[llength $dividers] != 2} {
  error "expected two divider registers, found [llength $dividers]"
}
set cluster $dividers
foreach divider $dividers {
  set driver [[[$divider findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && ![is_register [$driver getInst]]} {
    lappend cluster [$driver getInst]
  }
}
foreach tree {half quarter fabric} {
  lappend cluster [the_instance u_clkrst/u_${tree}_tap/u_cell] [the_instance u_clkrst/u_${tree}_mux/u_cell]
}

set offset [expr {-3.0 * [llength $cluster]}]
foreach inst [lsort -unique $cluster] {
  move_to $inst [expr {$clock_x + $offset}] $cluster_y
  set offset [expr {$offset + 6.0}]
}

# Each divider output drives its clock mux and nothing else directly. The
# next-state gates and the scan path get a buffer of their own, because a
# long scan wire on the register output slows the divided clock edge.
foreach divider $dividers {
  set q_net [[$divider findITerm Q] getNet]
  set others {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match *_mux/u_cell [plain_name [$iterm getInst]]]} {
      lappend others [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  lassign [$divider getLocation] x y
  set isolation [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $others \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $row}]] \
    -buffer_name divider_isolation -net_name divider_isolation_net]
}

# ==========================================================================
# Forwarded clocks
# ==========================================================================

# Each group's clock gate and its nine output registers stand at the
# group's ports and hang from two matched leaves of one parent buffer: the
# gate with the four registers whose ports lie nearest gN_sclk, and the
# other five. Ten clock pins on one leaf would break the fanout limit of 8.
set forward_cells {}
set port_cells {}
for {set group 0} {$group < 4} {incr group} {
  lassign [port_centre g${group}_sclk] port_x clock_port_y
  lassign [port_source g${group}_sclk] gate gate_buffers
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    error "g${group}_sclk is not driven by a clock gate"
  }

  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^g${group}_(stim|stim_oe)\\\[\\d\\\]$|^g${group}_se$" [$bterm getName]]} {
      lassign [port_centre [$bterm getName]] x y
      lappend outputs [list [$bterm getName] [expr {abs($y - $clock_port_y)}] $y]
    }
  }
  if {[llength $outputs] != 9} {
    error "group $group has [llength $outputs] data outputs, not 9"
  }

  # Sources next to their ports, port buffers on the edge
  set leaf_a [list [timer_pin $gate CLK]]
  set leaf_b {}
  foreach buffer $gate_buffers {
    move_to $buffer [expr {$core_x1 - 6.0}] $clock_port_y
    lappend port_cells $buffer
  }
  move_to $gate [expr {$core_x1 - 16.0}] $clock_port_y
  lappend port_cells $gate
  set rank 0
  foreach output [lsort -real -index 1 $outputs] {
    lassign $output port distance port_y
    lassign [port_source $port] register buffers
    if {![is_register $register]} {
      error "$port is not driven by a register"
    }
    foreach buffer $buffers {
      move_to $buffer [expr {$core_x1 - 6.0}] $port_y
      lappend port_cells $buffer
    }
    move_to $register [expr {$core_x1 - 16.0}] $port_y
    lappend port_cells $register

    # The scan path leaves the register through a buffer of its own, so that
    # its wire back into the group does not slow the port output.
    set scan_loads {}
    set first_buffer [lindex $buffers end]
    foreach iterm [[[$register findITerm Q] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ne $first_buffer} {
        lappend scan_loads [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if {[llength $scan_loads] > 0} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $scan_loads \
        -location [list [expr {$core_x1 - 30.0}] $port_y] \
        -buffer_name g${group}_scan_isolation -net_name g${group}_scan_isolation_net
    }
    if {$rank < 4} {
      lappend leaf_a [timer_pin $register CLK]
    } else {
      lappend leaf_b [timer_pin $register CLK]
    }
    incr rank
  }

  # The gate is kept from the first step on, which also bars new cells on
  # its pins, so it is released while the leaves are put in.
  $gate setDoNotTouch 0
  set parent [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [concat $leaf_a $leaf_b] \
    -location [list [expr {$core_x1 - 40.0}] $clock_port_y] \
    -buffer_name g${group}_forward -net_name g${group}_forward_net]
  set leaf_a [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $leaf_a \
    -location [list [expr {$core_x1 - 28.0}] [expr {$clock_port_y + $row}]] \
    -buffer_name g${group}_forward_leaf -net_name g${group}_forward_leaf_net]
  set leaf_b [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $leaf_b \
    -location [list [expr {$core_x1 - 28.0}] [expr {$clock_port_y - $row}]] \
    -buffer_name g${group}_forward_leaf -net_name g${group}_forward_leaf_net]
  $gate setDoNotTouch 1
  lappend forward_cells $parent $leaf_a $leaf_b
  lappend port_cells $parent $leaf_a $leaf_b
}
foreach cell $forward_cells {
  set_dont_touch $cell
}

# ==========================================================================
# Trees
# ==========================================================================

# The tool's own bounds on skew and slew come in CTS_TOOL_ARGS, and its own
# pass that evens out gated against free branches in CTS_EVEN_TCL. The
# holding registers behind their gates are the core side of the crossings.
set tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  set tool_args $::env(CTS_TOOL_ARGS)
}
clock_tree_synthesis {*}$::env(CTS_TREE_ARGS) {*}$tool_args
if {[info exists ::env(CTS_EVEN_TCL)] && $::env(CTS_EVEN_TCL) ne ""} {
  source $::env(CTS_EVEN_TCL)
}

# ==========================================================================
# Early tap and root delays
# ==========================================================================

# A chain of cells from a net to the given pins, which leave their nets
# for it. Returns the last net of the chain.
proc delay_chain {name from pins masters x y} {
  set block [ord::get_db_block]
  set net $from
  set cells {}
  set index 0
  foreach master $masters {
    set cell [new_cell $master ${name}_$index $x $y]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    lappend cells $cell
    set x [expr {$x + 6.0}]
    incr index
  }
  foreach iterm $pins {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  return $net
}

# The output net of the last cell of a chain built by delay_chain
proc delay_chain_end {name} {
  set last ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${name}_(\\d+)\$" [$inst getName] -> index] && ($last eq "" || $index > [lindex $last 0])} {
      set last [list $index $inst]
    }
  }
  if {$last eq ""} {
    error "no cell of the chain $name"
  }
  [[lindex $last 1] findITerm X] getNet
}

# The tree builder balances the divider registers with the core sinks, which
# puts the divided trees a whole core latency late. Their clock pins, and
# the shift-mode taps that stand in for them, move to a tap of their own at
# the root.
set root_net [[$block findBTerm clk_core] getNet]

set early_pins {}
foreach divider $dividers {
  lappend early_pins [$divider findITerm CLK]
}
foreach tree {half quarter} {
  lappend early_pins [[the_instance u_clkrst/u_${tree}_tap/u_cell] findITerm A]
}
set fabric_pin [[the_instance u_clkrst/u_fabric_tap/u_cell] findITerm A]

set early_y [expr {$core_y0 + $row}]
set early_net [delay_chain clk_early $root_net $early_pins \
  [concat sg13g2_buf_8 $::env(CTS_EARLY_TAP_DELAY)] [expr {$clock_x - 30.0}] $early_y]

# Each divided tree leaves its mux one divider clock-to-output and one mux
# behind the core root, while the core tree is only about as deep as the
# divided ones. CTS_CORE_DELAY holds the core tree back by that much.
set core_roots {}
foreach iterm [$root_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_early_0"} {
    lappend core_roots $iterm
  }
}
delay_chain clk_core_delay $root_net $core_roots $::env(CTS_CORE_DELAY) \
  [expr {$clock_x + 10.0}] $early_y

# In shift mode the fabric tree hangs from its tap. Its delay cells land the
# fabric sinks on the core sinks, as the small fabric tree is shallow.
delay_chain clk_fabric_tap $early_net [list $fabric_pin] $::env(CTS_FABRIC_TAP_DELAY) \
  [expr {$clock_x - 30.0}] [expr {$early_y + 2 * $row}]

# Leaf buffers that the move left without loads
set idle {}
foreach inst [$block getInsts] {
  if {[is_buffer $inst] && [string match clkbuf_* [$inst getName]]} {
    set x_net [[$inst findITerm X] getNet]
    if {$x_net eq "NULL" || [llength [$x_net getITerms]] == 1} {
      lappend idle $inst
    }
  }
}
foreach inst $idle {
  set x_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$x_net ne "NULL"} {
    odb::dbNet_destroy $x_net
  }
}
puts "Early tap: [llength $early_pins] clock pins, [llength $idle] idle leaf buffers removed"

# ==========================================================================
# Tree roots balanced
# ==========================================================================

# The builder's insertion moves with every netlist. One bridge change of a
# few registers put the half tree 0.74 ns ahead of the core tree at placement
# estimates (0.32 ns before it), beyond the 0.6 ns of skew allowed at the
# crossings. The median sink arrival of each tree is therefore measured at
# the slow corner, and delay cells at the root of each tree that comes early
# bring it to the latest one's. The shift-mode fabric tree follows the core
# tree, measured through its tap. The routed trees came out at 0.91 to 0.93
# of these estimates.
proc clock_sinks {root} {
  set sinks {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d|slgcp|lgcp)_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc late_arrival {iterm} {
  set pin [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    if {$late eq "" || $time > $late} {
      set late $time
    }
  }
  $paths finish
  if {$late eq ""} {
    error "no clock arrives at [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
  return $late
}

# {median latest} of the sink arrivals below a net
proc sink_arrivals {root} {
  set times [lsort -real [lmap iterm [clock_sinks $root] { late_arrival $iterm }]]
  if {![llength $times]} {
    error "no sinks below [$root getName]"
  }
  list [lindex $times [expr {[llength $times] / 2}]] [lindex $times end]
}

proc tree_medians {roots fabric_mux forward_parents} {
  estimate_parasitics -placement
  set medians [dict create]
  dict for {tree root} $roots {
    if {$tree ne "fabric"} {
      lassign [sink_arrivals $root] median latest
      dict set medians $tree $median
      if {$tree eq "core"} {
        dict set medians core_latest $latest
      }
    }
  }
  set tap_offset [expr {[late_arrival [$fabric_mux findITerm A1]] - [late_arrival [$fabric_mux findITerm A0]]}]
  set fabric_root [[$fabric_mux findITerm X] getNet]
  dict set medians fabric [expr {[lindex [sink_arrivals $fabric_root] 0] + $tap_offset}]
  dict for {group parent} $forward_parents {
    dict set medians g$group [lindex [sink_arrivals [[$parent findITerm X] getNet]] 0]
  }
  return $medians
}

set_propagated_clock [all_clocks]
set fabric_mux [the_instance u_clkrst/u_fabric_mux/u_cell]
if {[[[[$fabric_mux findITerm A1] getNet] getFirstOutput] getInst] ne [the_instance u_clkrst/u_fabric_tap/u_cell]} {
  error "the fabric tap does not drive A1 of the fabric clock mux"
}
set balance_roots [dict create core [delay_chain_end clk_core_delay]]
foreach tree {half quarter} {
  dict set balance_roots $tree [[[the_instance u_clkrst/u_${tree}_mux/u_cell] findITerm X] getNet]
}
dict set balance_roots fabric [$fabric_pin getNet]

# Each group's output registers and forwarded clock hang high in their
# tree, ahead of the gated branches, while the port budgets count from the
# tree's median. Their parent buffer is held back to that median too.
set balance_pins [dict create fabric [list $fabric_pin]]
set forward_parents [dict create]
set forward_trees {0 half 1 half 2 quarter 3 quarter}
for {set group 0} {$group < 4} {incr group} {
  set parent [sta::sta_to_db_inst [lindex $forward_cells [expr {3 * $group}]]]
  if {![string match g${group}_forward* [$parent getName]]} {
    error "[$parent getName] is not the forward parent of group $group"
  }
  dict set forward_parents $group $parent
  dict set balance_pins g$group [list [$parent findITerm A]]
}

# Nominal delays at slow with a light load, largest first
set balance_cells {
  sg13g2_dlygate4sd3_1               0.60
  sg13g2_dlygate4sd2_1               0.33
  sg13g2_dlygate4sd1_1               0.25
  {sg13g2_buf_1 sg13g2_buf_1}        0.20
  sg13g2_buf_1                       0.10
}
set balance_step 0.05
# The buffer after a root delay cell drives a whole tree level: with it a
# dlygate4sd1_1 added 0.505 ns at the core root, and a buf_1 0.31 ns.
set root_buffer sg13g2_buf_16
set root_buffer_delay 0.25

# The divided trees land CTS_DIVIDED_LEAD ahead of the core tree. Hold
# across the crossings binds from the core to the divided registers. Those
# paths are short and are timed in one core cycle, so setup pays for the
# lead, which takes hold cells off them and spends part of the crossing
# skew limit of 0.6 ns.
set divided_lead [expr {[info exists ::env(CTS_DIVIDED_LEAD)] ? $::env(CTS_DIVIDED_LEAD) : 0.0}]

# The core tree is held back at most until its latest sink arrives at
# 2.78 ns, which routes to about 2.58 ns against the insertion limit of 2.7.
set core_latest 2.78
set balance_added 0
for {set round 0} {$round < 12} {incr round} {
  set medians [tree_medians $balance_roots $fabric_mux $forward_parents]
  puts "Tree medians at slow, round $round: [dict map {tree time} $medians { format %.3f $time }]"
  set target [tcl::mathfunc::max [dict get $medians core] \
    [expr {[dict get $medians half] + $divided_lead}] [expr {[dict get $medians quarter] + $divided_lead}]]
  set changed 0
  foreach tree {core half quarter fabric g0 g1 g2 g3} {
    if {$tree eq "core"} {
      set deficit [expr {min($target - [dict get $medians core], $core_latest - [dict get $medians core_latest])}]
    } elseif {$tree eq "fabric"} {
      set deficit [expr {[dict get $medians core] - [dict get $medians fabric]}]
    } elseif {[dict exists $balance_pins $tree]} {
      set group [string index $tree 1]
      set deficit [expr {[dict get $medians [dict get $forward_trees $group]] - [dict get $medians $tree]}]
    } else {
      set deficit [expr {$target - $divided_lead - [dict get $medians $tree]}]
    }
    if {$deficit < $balance_step} {
      continue
    }
    # A delay cell alone at a tree's root drives the tree's whole first
    # level: on the core root a dlygate4sd1_1 added 0.71 ns for 0.25. A
    # strong buffer behind it takes that load, and its own delay counts.
    set root_tree [expr {![dict exists $balance_pins $tree]}]
    set lead [expr {$root_tree ? $root_buffer_delay : 0.0}]
    set master ""
    foreach {cell delay} $balance_cells {
      if {$delay + $lead <= $deficit + 0.03} {
        set master $cell
        break
      }
    }

    # A deficit below the smallest step with the root buffer takes a buf_1
    # alone, counted at twice its nominal delay for the load it drives: the
    # half-rate tree was otherwise left 0.35 ns ahead of the core tree.
    set buffered $root_tree
    if {$master eq "" && $root_tree && $deficit + 0.03 >= 0.20} {
      set master sg13g2_buf_1
      set buffered 0
    }
    if {$master eq ""} {
      continue
    }
    if {[dict exists $balance_pins $tree]} {
      set pins [dict get $balance_pins $tree]
      set root [[lindex $pins 0] getNet]
    } else {
      set root [dict get $balance_roots $tree]
      set pins {}
      foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend pins $iterm
        }
      }
    }
    set driver [[$root getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    if {[string match g* $tree]} {
      lassign [[[lindex $pins 0] getInst] getLocation] x y
    }
    set chain $master
    if {$buffered} {
      lappend chain $root_buffer
    }
    set end [delay_chain clk_balance_${tree}_$round $root $pins $chain \
      [expr {$x / double($dbu) + 4.0}] [expr {$y / double($dbu) + $row}]]
    if {[dict exists $balance_roots $tree]} {
      dict set balance_roots $tree $end
    }
    incr balance_added
    set changed 1
  }
  if {!$changed} {
    break
  }
}
puts "Tree balance: $balance_added delay cells at the tree roots"

# ==========================================================================
# SRAM clocks
# ==========================================================================

# The SRAMs hold their data inputs 1.03 ns past the clock at the slow corner
# and 0.41 ns at the fast one, against some 0.34 and 0.15 ns of
# clock-to-output of the registers that drive them, so hold repair padded
# every data, address and control input with two or three delay cells
# (1,467 cells, 20,900 um2, in the trial without this step). Each SRAM's
# clock pin therefore leaves its leaf buffer for the net above it, and each
# bank's write-data registers take a delay cell behind their clock gate.
# Both move the clock into the SRAM's hold window by about a buffer's delay,
# well within the 0.6 ns of skew allowed between an SRAM and the registers
# that it feeds and is fed by.
set sram_lifted 0
foreach inst [instances_matching {^u_bank\d/u_sram/u_cell$}] {
  set pin [$inst findITerm A_CLK]
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  if {![is_buffer $leaf]} {
    error "the clock of [plain_name $inst] comes from [plain_name $leaf], not a leaf buffer"
  }
  set parent_net [[$leaf findITerm A] getNet]
  $pin disconnect
  $pin connect $parent_net
  set leaf_net [[$leaf findITerm X] getNet]
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  incr sram_lifted
}
set write_delays 0
foreach gate [expr {$::env(CTS_SRAM_WRITE_DELAY) eq "" ? {} : [instances_matching {^u_bank\d/u_wdata_gate/u_cell$}]}] {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$gate getLocation] x y
  delay_chain [string map {/ _} [plain_name $gate]]_delay $net $loads $::env(CTS_SRAM_WRITE_DELAY) \
    [expr {$x / double($dbu) + 4.0}] [expr {$y / double($dbu)}]
  incr write_delays
}
puts "SRAM clocks: $sram_lifted clock pins one level up, $write_delays write-data trees held back"

# ==========================================================================
# Port buffers
# ==========================================================================

# Placement buffers only the ports whose outside the constraints leave
# open, so inputs such as g3_resp[1] met a flop directly, and a clock gate
# drives each gN_sclk. Every switching port gets a buffer here, after the
# trees, because buffers put in before them moved the trees by 0.4 to
# 0.5 ns. Each forwarded clock and its group's nine outputs end in the same
# cell at the same distance from the edge, so the two stay matched. The
# buffers and the port nets are kept as they are from here on, so that hold
# repair puts its delay cells behind a buffer rather than at the port.
set port_buffer sg13g2_buf_4
set clock_inputs {clk_core hclk}
set constant_inputs {test_mode}

proc port_pin_location {name} {
  lassign [port_centre $name] x y
  set x [expr {min(max($x, $::core_x0 + 6.0), $::core_x1 - 6.0)}]
  set y [expr {min(max($y, $::core_y0 + 2.0), $::core_y1 - 6.0)}]
  list $x $y
}

set port_buffers {}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name in $clock_inputs || $name in $constant_inputs} {
    continue
  }
  set group_port [regexp {^g[0-3]_(sclk|stim|stim_oe|se)(\[\d+\])?$} $name]

  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      lappend port_buffers [[lindex $loads 0] getInst]
      continue
    }
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
      -location [port_pin_location $name] -buffer_name port_buffer -net_name port_net]
    lappend port_buffers [sta::sta_to_db_inst $buffer]
    incr added
    continue
  }

  set driver [$net getFirstOutput]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  set single [expr {[llength [$net getITerms]] == 1}]
  if {$driver_inst ne "NULL" && $single && [is_buffer $driver_inst]} {
    if {$group_port && [[$driver_inst getMaster] getName] ne $port_buffer} {
      $driver_inst swapMaster [[ord::get_db] findMaster $port_buffer]
    }
    lappend port_buffers $driver_inst
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [sta::get_port_pin [get_ports $name]] \
    -location [port_pin_location $name] -buffer_name port_buffer -net_name port_net]
  lappend port_buffers [sta::sta_to_db_inst $buffer]
  incr added
}

# Group outputs and forwarded clocks one cell from the east edge. The nets
# from each group register to its port buffer, through any repeaters, are
# held too. Hold repair otherwise pads them by its margin (three buf_1 on
# g2_stim[1], a delay cell between the inverters behind g2_se), because the
# output registers sit a little ahead of their tree's mean arrival.
foreach inst $port_buffers {
  set port [lindex [[[$inst findITerm X] getNet] getBTerms] 0]
  if {$port eq "" || ![regexp {^g[0-3]_(sclk|stim|stim_oe|se)} [$port getName]]} {
    continue
  }
  lassign [port_centre [$port getName]] x y
  move_to $inst [expr {$core_x1 - 6.0}] $y
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    $net setDoNotTouch 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach inst $port_buffers {
  set_dont_touch [sta::db_inst_to_sta $inst]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_inputs} {
    $net setDoNotTouch 1
  }
}
puts "Port buffers: [llength $port_buffers] ports buffered, $added buffers added"
lappend port_cells {*}$port_buffers

global_connect

# ==========================================================================
# Flow steps after the hook
# ==========================================================================

# The flow clones the tree's inverters next to their loads once this hook
# returns. On these trees that merged leaves behind the clock gates, up to
# 15 loads on one, and put the core tree 0.85 ns and the quarter-rate tree
# 0.5 ns later at slow. The trees are complete here, so the step is made
# to do nothing.
proc ::repair_clock_inverters {args} {
  puts "Clock inverters: the trees of flow/cts.tcl are kept as built"
}

# ==========================================================================
# Port cells held in place
# ==========================================================================

# Repair moves cells towards their logic, which took the output registers
# and forwarded-clock cells some 790 um back from their ports. They are
# legalized here and then held, so that only their neighbours move. The
# divider cluster and the root cells are held beside clk_core, and the
# clock gates among their registers, likewise.
detailed_placement
set held [concat $port_cells $cluster $gates]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(early|core_delay|fabric_tap|balance_[a-z0-9]+_\d+)_\d+$} [$inst getName]]} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
