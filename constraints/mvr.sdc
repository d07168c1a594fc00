# Units are ps and fF. SIGNOFF_MODE selects func or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 10000
    set bus_period 10000
} else {
    set core_period 1250
    set bus_period 2500
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 80 [get_clocks hclk]
set_clock_uncertainty -hold 80 [get_clocks hclk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# TEST MODE
if {$mode eq "shift"} {
    # The tester holds scan_en high through shift, so every scan flop takes SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode holds scan_en low, so every scan flop takes D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

proc port_budget {outside delay patterns} {
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

if {$mode eq "func"} {
    # motion search, west lower leg
    port_budget $core_outside 560 {ms_*}

    # neighbour info, west upper leg
    port_budget $core_outside 500 {nb_*}

    # symbol feedback, east lower leg
    port_budget $core_outside 625 {sym_*}

    # results, south
    port_budget $core_outside 560 {res_*}

    # AHB-Lite slave, south
    port_budget $bus_outside 1250 {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
} else {
    # Shift moves no data beat, but the interfaces keep a budget of a fifth of the tester period.
    set shift_delay [expr {0.2 * $core_period}]
    port_budget $core_outside $shift_delay {ms_* nb_* sym_* res_*}
    port_budget $bus_outside $shift_delay {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
}

# scan, north edge of the upper leg
set scan_delay [expr {0.2 * $core_period}]
port_budget $core_outside $scan_delay {scan_in* scan_out*}

# RESETS
# The zero input delay only names each pin's own clock.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

# Both reset pins are asynchronous and reach only the first stages of their synchronisers, so one core period bounds
# them.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# CLOCK CROSSINGS
proc first_stages {clock} {
    set pins {}
    foreach cell [all_registers -cells -clock $clock] {
        if {[string match *u_*sync*sync_stage* [get_full_name $cell]]} {
            # A synchroniser stage is left out of the scan chains, and its SI takes its own D net.
            foreach name {D SI} {
                lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == $name"]
            }
        }
    }
    return $pins
}

# A first synchroniser stage samples the other clock. Paths into it from that clock are bounded to one core period,
# and paths from its own clock (its synchronous reset) keep their checks.
set core_first [first_stages core_clk]
set bus_first [first_stages hclk]
# hclk toggles into core_clk synchronisers, bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $core_first
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to $core_first
# core_clk toggles into hclk synchronisers, bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $bus_first
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $bus_first

# Scan chain 7 passes from its hclk flops to its core_clk flops through a lockup latch on hclk. In functional mode
# scan_en holds every scan flop on D, so a core_clk flop never samples its scan input. The hand-off is bounded like
# the synchronisers and has no hold relation there; shift mode times it in full. Before scan is stitched, and for
# the synchronisers' own SI pins, which are bounded above, the set is empty.
if {$mode eq "func"} {
    set core_scan_inputs {}
    foreach pin [get_pins -quiet -of_objects [all_registers -cells -clock core_clk] -filter "name == SI"] {
        if {[lsearch -exact $core_first $pin] < 0} {
            lappend core_scan_inputs $pin
        }
    }
    if {[llength $core_scan_inputs]} {
        # hclk to a core_clk scan input, never sampled in functional mode, bounded to one core period
        set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $core_scan_inputs
        # no hold relation between the asynchronous clocks
        set_false_path -hold -from [get_clocks hclk] -to $core_scan_inputs
    }
}

# The AHB bridge's request words (hold_*) and answer words (rsp_*) are held stable from before their toggle is sent
# until its acknowledge returns, so the other clock samples them two synchroniser cycles later at the earliest.
set request_words [get_cells {u_ahb?hold_*}]
set answer_words [get_cells {u_ahb?rsp_*}]
# held request words into core_clk, bounded like the synchronisers
set_max_delay 1250 -ignore_clock_latency -from $request_words -to [get_clocks core_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from $request_words -to [get_clocks core_clk]
# held answer words into hclk, bounded like the synchronisers
set_max_delay 1250 -ignore_clock_latency -from $answer_words -to [get_clocks hclk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from $answer_words -to [get_clocks hclk]
