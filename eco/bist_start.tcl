# ============================================================================
# bist_start.tcl  Layout change for the BIST start wait
# ============================================================================

# Signals of the start database, each checked back to its register
set idle_n    [eco_buffered_net net6718 {u_status.idle$_SDFF_PN0_} QN]
set reset_n   [eco_buffered_net net5899 {control_rst_n_q$_DFF_P_} QN]
set request_n [eco_buffered_net _0044_ {u_bist_sequencer.u_request_sync.q$_DFF_P_} QN]

# The start reads the idle flag at two gates: _4412_ takes it inverted, and
# _4373_ takes it through the inverter _4370_, which also feeds the STATUS
# read of AXI4-Lite and so stays as it is. Both gates reach the sequencer's
# registers alone.
set idle_loads {}
foreach iterm [$idle_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend idle_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[lsort $idle_loads] ne {_4370_/A _4412_/A}} {
  eco_fail "idle flag loads are $idle_loads, expected _4370_/A and _4412_/A"
}
if {[eco_pin_net _4373_ A] ne [eco_pin_net _4370_ Y]} {
  eco_fail "_4373_/A is not driven by the idle flag's inverter _4370_"
}
eco_cone_within {_4412_ _4373_} {u_bist_sequencer.*}

# Thermometer of the request, one flop a cycle, cleared by reset or by the
# request falling: closed_q[k] = reset & request & closed_q[k-1]. The flops
# take the resynthesized netlist's names, with the brackets escaped as the
# database keeps them, so that the netlist and parasitics writers do not
# read them as bus bits.
set sequencer_clock [eco_pin_net {u_bist_sequencer.done$_SDFFE_PN0P_} CLK]
set previous {}
set flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop "u_bist_sequencer.closed_q\\\[$bit\\\]\$_SDFF_PN0_"
  set next [eco_net eco_closed_next_$bit]
  if {$bit == 0} {
    eco_add_cell eco_closed_gate_$bit NOR2x1_ASAP7_75t_R _4412_ \
      [list A $reset_n B $request_n Y $next]
  } else {
    eco_add_cell eco_closed_gate_$bit NOR3x1_ASAP7_75t_R _4412_ \
      [list A $reset_n B $request_n C $previous Y $next]
  }
  eco_add_cell $flop SDFHx1_ASAP7_75t_L {u_bist_sequencer.done$_SDFFE_PN0P_} \
    [list CLK $sequencer_clock D $next QN [eco_net eco_closed_n_$bit]]
  set previous [eco_net eco_closed_n_$bit]
  lappend flops $flop
}

# The start sees the idle flag only once the request has been held
set idle_closed_n [eco_net eco_idle_closed_n]
eco_add_cell eco_idle_closed_gate_n OR2x2_ASAP7_75t_R _4412_ \
  [list A $idle_n B $previous Y $idle_closed_n]
eco_move_pin _4412_ A $idle_closed_n

set idle_closed [eco_net eco_idle_closed]
eco_add_cell eco_idle_closed_gate NOR2x1_ASAP7_75t_R _4373_ \
  [list A $idle_n B $previous Y $idle_closed]
eco_move_pin _4373_ A $idle_closed

eco_stitch $flops
