set repo [file normalize [file join [file dirname [info script]] ..]]
set netlist [file normalize [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/flow/final/mvr.v"}]]
set out_dir [file normalize [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/reset_check"}]]
set time_limit 600

proc fail {message} {
    puts "reset_check: FAIL $message"
    exit 1
}

proc run {label log args} {
    global time_limit
    set start [clock milliseconds]
    set status [catch {exec timeout $time_limit {*}$args >& $log} message options]
    set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
    puts "reset_check: $label $seconds s"
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code == 124} {
            fail "$label ran past $time_limit s, see $log"
        }
        fail "$label stopped with an error, see $log"
    }
}

# INPUTS
if {![file readable $netlist]} {
    fail "netlist $netlist not found"
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set cell_files [lsort [glob -nocomplain $cell_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $cell_files] != 5} {
    fail "expected five RVT cell models in $cell_dir, found [llength $cell_files]"
}
set sram_files [lsort [glob -nocomplain $repo/rtl/sram/*.sv]]
if {[llength $sram_files] != 2} {
    fail "expected two SRAM models in $repo/rtl/sram"
}
foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}
file mkdir $out_dir
puts "reset_check: netlist $netlist"

# CELL MODELS
# The kit ships RVT models only, so each threshold flavour gets a renamed copy (RVT's keeps the models' names). These
# are the Liberate models with their UDP tables, which give X on an X data or enable; the flow's own dff.v would turn
# an X clock edge into a load.
set source ""
foreach file $cell_files {
    set handle [open $file]
    append source [read $handle]
    close $handle
}

# Flop and latch outputs get 10 ps in the copy. The clock tree stays at zero delay, so without it a flop on a
# short branch could update before a flop on a deeper branch has sampled.
set delayed [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $source {buf #(0.01) (\1, \2);} source]
if {$delayed == 0} {
    fail "no flop or latch output found in the cell models"
}
set model_files {}
foreach flavour {L SL R} {
    set file $out_dir/cells_$flavour.v
    set handle [open $file w]
    puts -nonewline $handle [regsub -all {_ASAP7_75t_R\M} $source "_ASAP7_75t_$flavour"]
    close $handle
    lappend model_files $file
}

# MODEL CHECK
# An unknown data, scan enable, clock enable or latch input, and an unknown clock edge, must give an unknown output.
set handle [open $out_dir/model_check.v w]
puts $handle {`timescale 1ns/1ps
module model_check;
  reg clk = 1'b0;
  reg d = 1'bx;
  reg se = 1'b0;
  reg si = 1'b0;
  reg ena = 1'bx;
  reg gated_d = 1'b0;
  wire plain_qn, scan_qn, gated_clk, gated_qn, latch_q;
  integer optimistic = 0;

  DFFHQNx1_ASAP7_75t_L plain (.QN(plain_qn), .D(d), .CLK(clk));
  SDFHx1_ASAP7_75t_L scan (.QN(scan_qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  ICGx1_ASAP7_75t_L gate (.GCLK(gated_clk), .ENA(ena), .SE(1'b0), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L gated (.QN(gated_qn), .D(gated_d), .CLK(gated_clk));
  DHLx1_ASAP7_75t_L latch (.Q(latch_q), .D(d), .CLK(clk));

  task expect_unknown(input value, input [8*32-1:0] name);
    if (value !== 1'bx) begin
      $display("model_check: %0s gives %b, not x", name, value);
      optimistic = optimistic + 1;
    end
  endtask

  initial begin
    #1 clk = 1'b1;
    #0.1 expect_unknown(plain_qn, "DFFHQNx1 with D x");
    expect_unknown(scan_qn, "SDFHx1 with D x");
    expect_unknown(gated_clk, "ICGx1 with ENA x");
    expect_unknown(latch_q, "DHLx1 with D x");
    #1 clk = 1'b0;
    d = 1'b0;
    ena = 1'b1;
    #1 clk = 1'b1;
    #0.1 se = 1'bx;
    si = 1'b1;
    #1 clk = 1'b0;
    ena = 1'bx;
    gated_d = 1'b1;
    #1 clk = 1'b1;
    #0.1 expect_unknown(scan_qn, "SDFHx1 with SE x");
    expect_unknown(gated_qn, "DFFHQNx1 on an x clock edge");
    if (optimistic == 0) $display("model_check: pass");
    $finish;
  end
endmodule}
close $handle
run "model check compile" $out_dir/model_check_compile.log \
    iverilog -g2012 -o $out_dir/model_check.vvp -s model_check $out_dir/model_check.v {*}$model_files
run "model check run" $out_dir/model_check.log vvp -n $out_dir/model_check.vvp
set handle [open $out_dir/model_check.log]
set log [read $handle]
close $handle
if {![regexp -line {^model_check: pass$} $log]} {
    puts -nonewline $log
    fail "a cell model turns x into a known value"
}

# TESTBENCH
# Idle inputs: no valid, hsel or htrans request, res_ready and hready high, scan_en low and every data bus at zero.
# Both resets are held for exactly the minimum of 20 ns (16 core_clk and 8 hclk edges).
set handle [open $out_dir/reset_tb.v w]
puts $handle {`timescale 1ns/1ps
module reset_tb;
  localparam real RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int CORE_SAMPLES = 32;
  localparam int AHB_SAMPLES = 16;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg core_rst_n;
  reg hresetn;
  wire ms_ready, nb_ready, sym_ready, res_valid, hreadyout, hresp;
  wire [127:0] res_data;
  wire [31:0] hrdata;
  wire [7:0] scan_out;

  always #0.625 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  mvr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .ms_valid   (1'b0),
    .ms_ready   (ms_ready),
    .ms_data    (256'd0),
    .nb_valid   (1'b0),
    .nb_ready   (nb_ready),
    .nb_data    (128'd0),
    .sym_valid  (1'b0),
    .sym_ready  (sym_ready),
    .sym_data   (64'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  string trace [6];
  integer unknown [6];
  integer unknown_samples = 0;

  function automatic integer unknown_bits(input [255:0] value, input integer width);
    integer count = 0;
    for (integer i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    return count;
  endfunction

  task automatic sample(input integer index, input value);
    trace[index] = {trace[index], $sformatf("%b", value)};
    if (value !== 1'b0 && value !== 1'b1) unknown[index]++;
  endtask

  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (integer i = 0; i < 6; i++) begin
      trace[i] = "";
      unknown[i] = 0;
    end

    #0.1 $display("reset_check: control outputs unknown at start %0d of 6",
                  unknown_bits({ms_ready, nb_ready, sym_ready, res_valid, hreadyout, hresp}, 6));

    #(RESET_NS - 0.1) core_rst_n = 1'b1;
    hresetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);

    fork
      repeat (CORE_SAMPLES) begin
        @(negedge core_clk);
        sample(0, ms_ready);
        sample(1, nb_ready);
        sample(2, sym_ready);
        sample(3, res_valid);
      end
      repeat (AHB_SAMPLES) begin
        @(negedge hclk);
        sample(4, hreadyout);
        sample(5, hresp);
      end
    join

    $display("reset_check: ms_ready  %s", trace[0]);
    $display("reset_check: nb_ready  %s", trace[1]);
    $display("reset_check: sym_ready %s", trace[2]);
    $display("reset_check: res_valid %s", trace[3]);
    $display("reset_check: hreadyout %s", trace[4]);
    $display("reset_check: hresp     %s", trace[5]);
    for (integer i = 0; i < 6; i++) unknown_samples += unknown[i];
    $display("reset_check: unknown data bits res_data %0d of 128, hrdata %0d of 32, scan_out %0d of 8",
             unknown_bits(res_data, 128), unknown_bits(hrdata, 32), unknown_bits(scan_out, 8));
    $display("reset_check: unknown control samples %0d", unknown_samples);
    $display("reset_check: simulation done");
    $finish;
  end
endmodule}
close $handle

# SIMULATION
run "compile" $out_dir/compile.log \
    iverilog -g2012 -o $out_dir/reset_tb.vvp -s reset_tb $out_dir/reset_tb.v $netlist {*}$model_files {*}$sram_files
run "simulation" $out_dir/simulation.log vvp -n $out_dir/reset_tb.vvp

# VERDICT
set handle [open $out_dir/simulation.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
    if {[string match "reset_check: *" $line]} {
        puts $line
    }
}
if {![regexp -line {^reset_check: simulation done$} $log]} {
    fail "the simulation did not finish, see $out_dir/simulation.log"
}
set known {^reset_check: (?:ms_ready|nb_ready|sym_ready|res_valid|hreadyout|hresp) +[01]+$}
if {[llength [regexp -all -inline -line $known $log]] != 6} {
    fail "a control output is unknown after reset"
}
puts "reset_check: pass"
