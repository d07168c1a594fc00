# Synthesis script: the flow's own synthesis, with register names kept through flip-flop mapping.
# Before dfflibmap, wires are split to single bits and each flip-flop is named after the bit it drives, so that a
# register of an unpacked array keeps its RTL bit index once constant bits are removed (the sign-off's rtl check
# pairs registers by name; run r06 lost the pairing on arrays such as the neighbour scan's c_add).
# The procedure is defined before the flow's script imports the Yosys commands, which then leaves this name alone.
proc dfflibmap {args} {
  splitnets
  renames -wire t:*DFF*
  yosys dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
