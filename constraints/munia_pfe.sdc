# The mode files set sdc_mode. Read alone, this file gives the flow's constraints, which hold every
# mode's clocks at once with test_mode and scan_en left free, so that repair sees shift paths too.
# The mode scan_enable is scan shift with scan_en free: no sign-off mode times a change of scan_en,
# which the tester makes between shift and capture within the scan inputs' window.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
set periods [dict create clk_disp 909 clk_lp 1818 clk_fab 1250 clk_apb 10000]
if {$sdc_mode in {scan_shift scan_enable flow}} {
  dict set periods clk_test 10000
}
dict for {name period} $periods {
  create_clock -name $name -period $period [get_ports $name]
}

# The tester clock is idle in the functional modes, so its port is held low there.
if {$sdc_mode in {func_hi func_lo}} {
  set_case_analysis 0 [get_ports clk_test]
}

# CORE CLOCK SWITCH
set switch_or [get_cells -filter {ref_name =~ OR3*} u_clock_switch*]
set switch_out [get_pins -of_objects $switch_or -filter {direction == output}]
set core_source [dict get {func_hi clk_disp func_lo clk_lp scan_shift clk_test scan_enable clk_test
  flow clk_disp} $sdc_mode]
set core_clock $core_source

# In each mode the switch stays on one source, so the inputs of the clock OR that come from the
# other legs are held low. This stops those legs' clocks at the OR alone, and their flops keep
# their own clocks.
if {$sdc_mode ne "flow"} {
  foreach pin [get_pins -of_objects $switch_or -filter {direction == input}] {
    if {$core_source ni [get_full_name [get_fanin -to $pin -startpoints_only -flat]]} {
      set_case_analysis 0 $pin
    }
  }
}

# Core registers run on a clock of their own at the switch output once the tree exists, so that
# skew and port budgets are taken among them and not against the switch flops on the sources.
if {$tree_built && $sdc_mode in {func_hi func_lo}} {
  create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source \
    -divide_by 1 $switch_out
  set core_clock clk_core
  dict set periods clk_core [dict get $periods $core_source]
}

# UNCERTAINTY
# Setup takes 3% of the period, rounded up to 0.1 ps.
dict for {name period} $periods {
  set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks $name]
  set_clock_uncertainty -hold 10 [get_clocks $name]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE CONTROL
# The functional modes hold test_mode and scan_en low, and scan shift holds both high. While the
# chains shift, the tester also holds every reset released.
set resets [get_ports {rst_core_n rst_fab_n rst_apb_n}]
if {$sdc_mode in {func_hi func_lo}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 $resets
} elseif {$sdc_mode eq "scan_enable"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 $resets
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc port_budget {clock delay inputs outputs {add {}}} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs {*}$add
    set_input_delay {*}$outside -min 0 $inputs {*}$add
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs {*}$add
    set_output_delay {*}$outside -min 0 $outputs {*}$add
  }
}

set axi_in [get_ports -filter {direction == input} m_axi_*]
set axi_out [get_ports -filter {direction == output} m_axi_*]
set pixel_in [get_ports -filter {direction == input} px_*]
set pixel_out [get_ports -filter {direction == output} px_*]
set apb_in [get_ports -filter {direction == input} apb_*]
set apb_out [get_ports -filter {direction == output} apb_*]
set scan_in [get_ports scan_in*]
set scan_enable [get_ports scan_en]
set scan_out [get_ports scan_out*]

if {$sdc_mode eq "scan_shift"} {
  port_budget clk_test 3000 [concat $axi_in $pixel_in $apb_in $scan_in] [concat $axi_out $pixel_out $apb_out $scan_out]
} elseif {$sdc_mode eq "scan_enable"} {
  port_budget clk_test 3000 [concat $axi_in $pixel_in $apb_in $scan_in $scan_enable] \
    [concat $axi_out $pixel_out $apb_out $scan_out]
} else {
  port_budget clk_fab 560 $axi_in $axi_out
  port_budget clk_apb 5000 $apb_in $apb_out
  if {$sdc_mode eq "func_lo"} {
    port_budget $core_clock 820 $pixel_in $pixel_out
  } else {
    port_budget $core_clock 410 $pixel_in $pixel_out
  }
}
# The flow also holds scan shift's budgets on every port, so that repair sees the shift-mode hold
# at the inputs that the functional clocks' budgets don't give.
if {$sdc_mode eq "flow"} {
  port_budget clk_lp 820 $pixel_in $pixel_out -add_delay
  port_budget clk_test 3000 [concat $scan_in $scan_enable] $scan_out
  port_budget clk_test 3000 [concat $axi_in $pixel_in $apb_in] [concat $axi_out $pixel_out $apb_out] \
    -add_delay
}

# FLOW MARGINS AFTER THE TREE
# These bind only the repairs after the tree is built, so placement is unchanged, and no mode file
# reads them. Each tightens a check; none relaxes one.
# - Fanout: two buffered nets of 110 and 144 loads in 7 x 15 um and 10 x 12 um read 221 ps of
#   transition at global route and 338 to 350 ps once routed (r09), against 320. Above 64 loads
#   the repair splits such a net.
# - Scan inputs: the scan-in budget's reference pin is a core-tree sink, while some chains start on
#   a clk_fab flop whose routed clock came 34 ps later at FF; r09's scan_in[2] then missed hold by
#   3.6 ps at FF after passing the global-route repair. The repair keeps 15 ps more there, and on
#   scan_en, whose SE pins beside the port buffer missed hold by 61.7 ps on release 1.1.
if {$sdc_mode eq "flow" && $tree_built} {
  set_max_fanout 64 [current_design]
  set_input_delay {*}[at_mean_arrival clk_test] -min -15 [concat $scan_in $scan_enable]
}

# ASYNCHRONOUS INPUTS AND OUTPUTS
set async_bound 909

# Resets assert asynchronously and release through a synchronizer in each domain, so in the
# functional modes they are bounded by the shortest period, not budgeted.
if {$sdc_mode in {func_hi func_lo}} {
  set_max_delay $async_bound -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
}

# The flow bounds the test controls as well. With test_mode free it also sees the test-mode
# paths from the pins to the outputs, which no mode times against a bound, so those are cut.
# test_mode is cut, because it changes only between tests. scan_en keeps its clk_test budget
# alone: the clock groups below cut it toward the functional clocks, where a bound by the core
# period left repair chasing 16,000 enable pins 1.5 ns short.
if {$sdc_mode eq "flow"} {
  set_max_delay $async_bound -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
  set_false_path -from $resets -to [all_outputs]
  set_false_path -from [get_ports test_mode]
}

# Scan pins only carry data in shift, so in the functional modes they are bounded alone.
if {$sdc_mode in {func_hi func_lo}} {
  set_max_delay $async_bound -ignore_clock_latency -from $scan_in
  set_false_path -hold -from $scan_in
  set_max_delay $async_bound -ignore_clock_latency -to $scan_out
  set_false_path -hold -to $scan_out
}

# CLOCK CROSSINGS
# In the flow constraints the three sources of each tree meet behind its mux and never together.
if {$sdc_mode eq "flow"} {
  set_clock_groups -physically_exclusive -group clk_test -group {clk_disp clk_lp clk_fab clk_apb}
  set_clock_groups -physically_exclusive -group clk_disp -group clk_lp
}

# Every pair of clocks is asynchronous and crosses through a synchronizer, a Gray-coded pointer
# or a handshake on held data, so each crossing is bounded by the shorter period with hold cut.
dict for {launch launch_period} $periods {
  dict for {capture capture_period} $periods {
    if {$launch eq $capture} {
      continue
    }
    set bound [expr {min($launch_period, $capture_period)}]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# OpenSTA lets those crossing bounds override the physically exclusive groups of the flow
# constraints, which timed clk_disp data against the scan outputs' clk_test budget (-2.4 ns), so the
# exclusive pairs are cut as false paths as well, which no bound overrides.
if {$sdc_mode eq "flow"} {
  set functional [get_clocks {clk_disp clk_lp clk_fab clk_apb}]
  set_false_path -from [get_clocks clk_test] -to $functional
  set_false_path -from $functional -to [get_clocks clk_test]
  set_false_path -from [get_clocks clk_disp] -to [get_clocks clk_lp]
  set_false_path -from [get_clocks clk_lp] -to [get_clocks clk_disp]
}
