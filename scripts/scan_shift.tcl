set netlist build/flow/final/mvr.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set out_dir build/flow/scan_shift
if {[info exists ::env(SCAN_SHIFT_DIR)]} {
    set out_dir $::env(SCAN_SHIFT_DIR)
}
if {![file readable $netlist]} {
    error "scan_shift: no netlist at $netlist"
}
file mkdir $out_dir
set out_dir [file normalize $out_dir]
set platform $::env(FLOW_HOME)/platforms/asap7

# NETLIST
suppress_message ORD 2011
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef
             fakeregfile_64x64.lef fakeram7_64x256.lef} {
    read_lef $platform/lef/$lef
}
read_verilog $netlist
link_design mvr
set block [ord::get_db_block]

proc port_bterm {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    return $bterm
}

proc scan_flop {inst} {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match *_sync* [$inst getName]]}
}

# CHAIN TRACE
# Forward from scan_in through SI pins, buffers, inverters and the lockup latch. Every SDFH inverts, since it has
# only QN.
proc next_on_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [string map {\\ {}} [$bterm getName]] 0]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [scan_flop $inst]} {
            return [list flop $inst 0]
        }
        set output ""
        if {$pin eq "A" && ([string match BUF* $master] || [string match INV* $master])} {
            set output Y
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            set output Q
        }
        if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
            set found [next_on_chain [[$inst findITerm $output] getNet]]
            if {$found ne ""} {
                return [lreplace $found 2 2 [expr {[lindex $found 2] + [string match INV* $master]}]]
            }
        }
    }
    return ""
}

# Backward from scan_out, used only when the forward trace breaks, so that a broken chain is still simulated
# against the length that its two ends were stitched for.
proc trace_back {start} {
    global chained
    set net [$start getNet]
    set flops 0
    set inversions 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {$pin eq "QN" && [scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
            dict set chained [$inst getName] 1
            incr flops
            incr inversions
            set input SI
        } elseif {$pin eq "Y" && ([string match BUF* $master] || [string match INV* $master])} {
            incr inversions [string match INV* $master]
            set input A
        } elseif {$pin eq "Q" && [string match DLL* $master]} {
            set input D
        } else {
            break
        }
        set net [[$inst findITerm $input] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            break
        }
    }
    return [list $flops $inversions]
}

set chained {}
set lengths {}
set parities {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [port_bterm "scan_in\[$chain\]"]
    set out_bterm [port_bterm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || $out_bterm eq "NULL"} {
        error "scan_shift: the netlist has no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set step ""
    while {$net ne "NULL" && [set step [next_on_chain $net]] ne "" && [lindex $step 0] eq "flop"} {
        set flop [lindex $step 1]
        if {[dict exists $chained [$flop getName]]} {
            set step ""
            break
        }
        dict set chained [$flop getName] 1
        incr length
        incr inversions [expr {[lindex $step 2] + 1}]
        set net [[$flop findITerm QN] getNet]
    }
    if {$step ne "" && [lindex $step 1] eq "scan_out\[$chain\]"} {
        incr inversions [lindex $step 2]
    } else {
        lassign [trace_back $out_bterm] back_length back_inversions
        dict set broken $chain "forward trace stops after $length flops, backward after $back_length"
        incr length $back_length
        incr inversions $back_inversions
    }
    lappend lengths $length
    lappend parities [expr {$inversions % 2}]
}

set scan_flops 0
set unchained 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        incr scan_flops
        incr unchained [expr {![dict exists $chained [$inst getName]]}]
    }
}
puts "scan_shift: $netlist, $scan_flops scan flops, $unchained off the chains, lengths $lengths"

# CELL MODELS
# The kit's models carry the RVT names, so each is copied under the LVT and SLVT names of the same function, and
# kept under its own for the RVT cells of the hold swaps.
# Flop and latch outputs get 10 ps: the models have no delay, and a flop whose clock passes more zero-delay buffers
# or gates than its neighbour's would otherwise sample the neighbour's new output.
set models [open $out_dir/cells.v w]
set delayed 0
foreach file [concat [lsort [glob $platform/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]] $platform/verilog/stdcell/empty.v] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    incr delayed [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.01 (\1, \2);} text]
    foreach flavour {L SL R} {
        puts $models [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
    }
}
close $models
if {!$delayed} {
    error "scan_shift: no flop or latch output found in the cell models"
}

# TESTBENCH
# Both clocks come from one tester clock, so they rise together. scan_en is high throughout. The reset pins are held
# inactive as a tester holds them in shift: they reach the chain flops only through D, which SE deselects, and the
# clock gates are open through SE either way.
set cycles [expr {[tcl::mathfunc::max {*}$lengths] + 256}]
set connections {}
set ports {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    regsub {\[\d+\]$} $name {} name
    dict set ports $name [$bterm getIoType]
}
dict for {name direction} $ports {
    switch -glob -- $name {
        core_clk - hclk { lappend connections ".${name}(tester_clock)" }
        core_rst_n - hresetn - scan_en { lappend connections ".${name}(1'b1)" }
        scan_in { lappend connections ".scan_in(scan_in)" }
        scan_out { lappend connections ".scan_out(scan_out)" }
        default {
            if {$direction eq "INPUT"} {
                lappend connections ".${name}('0)"
            } else {
                lappend connections ".${name}()"
            }
        }
    }
}

set bench [open $out_dir/scan_shift_tb.sv w]
set settings {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend settings "length\[$chain\] = [lindex $lengths $chain];" "parity\[$chain\] = [lindex $parities $chain];"
}
puts $bench [string map [list @CYCLES@ $cycles @SETTINGS@ [join $settings "\n    "] @PORTS@ [join $connections ",\n    "]] {`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CYCLES = @CYCLES@;

  logic tester_clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  mvr dut (
    @PORTS@
  );

  int length [8];
  bit parity [8];
  logic [CYCLES-1:0] applied [8];
  int compared [8];
  int mismatches [8];
  int unknown [8];
  int first_error [8];

  initial begin
    @SETTINGS@

    // Each chain takes its own xorshift stream, so that crossed chains differ.
    for (int chain = 0; chain < 8; chain++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        applied[chain][cycle] = state[0];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // Inputs change at the start of the 10 ns cycle, scan_out is strobed at 4 ns and the clocks rise at 5 ns.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = applied[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (applied[chain][cycle - length[chain]] ^ parity[chain])) begin
            mismatches[chain]++;
          end
          if (first_error[chain] < 0 && unknown[chain] + mismatches[chain] > 0) begin
            first_error[chain] = cycle;
          end
        end
      end
      #1 tester_clock = 1'b1;
      #5 tester_clock = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("cycle %0d", cycle + 1);
        $fflush;
      end
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("result %0d %0d %0d %0d %0d %0d", chain, length[chain], compared[chain], mismatches[chain],
               unknown[chain], first_error[chain]);
    end
    $display("done");
    $finish;
  end

endmodule}]
close $bench

# SIMULATION
# Icarus keeps X and reads the kit's UDP tables. It runs on one thread. Version 12 leaves the models' delayed
# timing-check nets undriven, so every flop would stay X, and it is refused.
if {[catch {exec iverilog -V 2>@1} version] || ![regexp {Icarus Verilog version (\d+)} $version -> major] || $major < 13} {
    error "scan_shift: Icarus Verilog 13 or later is needed, found [lindex [split $version \n] 0]"
}
set sources [list $out_dir/scan_shift_tb.sv [file normalize $netlist] $out_dir/cells.v \
                 [file normalize rtl/sram/fakeregfile_64x64.sv] [file normalize rtl/sram/fakeram7_64x256.sv]]
set start [clock seconds]
if {[catch {exec timeout 1800 iverilog -g2012 -s scan_shift_tb -o $out_dir/scan_shift.vvp {*}$sources \
                >& $out_dir/compile.log} message]} {
    puts [exec tail -20 $out_dir/compile.log]
    error "scan_shift: compile failed ($message), see $out_dir/compile.log"
}
set compiled [clock seconds]
if {[catch {exec timeout 3600 vvp -n $out_dir/scan_shift.vvp >& $out_dir/simulate.log} message]} {
    puts [exec tail -20 $out_dir/simulate.log]
    error "scan_shift: simulation failed ($message), see $out_dir/simulate.log"
}
puts "scan_shift: compile [expr {$compiled - $start}] s, simulation [expr {[clock seconds] - $compiled}] s, $cycles shift cycles"

# RESULTS
set handle [open $out_dir/simulate.log]
set log [read $handle]
close $handle
set failures 0
set reported 0
foreach line [split $log \n] {
    if {![regexp {^result (\d) (\d+) (\d+) (\d+) (\d+) (-?\d+)$} $line -> chain length compared mismatches unknown first]} {
        continue
    }
    incr reported
    set ok [expr {$mismatches == 0 && $unknown == 0 && $compared >= 64 && ![dict exists $broken $chain]}]
    set detail [format "chain %d: %d flops, %s, %d bits compared, %d mismatches, %d X" $chain $length \
                    [expr {[lindex $parities $chain] ? "inverting" : "non-inverting"}] $compared $mismatches $unknown]
    if {$first >= 0} {
        append detail ", first error in cycle $first"
    }
    if {[dict exists $broken $chain]} {
        append detail ", [dict get $broken $chain]"
    }
    if {$ok} {
        puts "scan_shift: pass $detail"
    } else {
        puts "scan_shift: FAIL $detail"
        incr failures
    }
}
if {$reported != 8 || ![regexp -line {^done$} $log]} {
    error "scan_shift: the simulation reported $reported of 8 chains, see $out_dir/simulate.log"
}
if {$unchained} {
    puts "scan_shift: FAIL $unchained scan flops are on no chain"
    incr failures
}
if {$failures} {
    error "scan_shift: $failures failures on $netlist"
}
puts "scan_shift: all 8 chains shift on $netlist"
