# Bank 0's read clock pin moved behind eight more buffers, so that it lags the flops that feed it.
set db_file build/flow/final/mvr.odb
if {[info exists ::env(CHECK_DB)]} {
    set db_file $::env(CHECK_DB)
}
read_db $db_file
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pin [$block findITerm "g_bank\\\[0\\\].u_bank/u_ram/rclk"]
if {$pin eq "NULL"} {
    error "late_macro_clock: bank 0's rclk not found"
}
set net [$pin getNet]
lassign [[$pin getInst] getLocation] x y
$pin disconnect
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_$index]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
$pin connect $net
global_connect
file mkdir build/flow/tests
write_db build/flow/tests/late_macro_clock.odb
puts "late_macro_clock: bank 0 rclk behind eight buffers"
