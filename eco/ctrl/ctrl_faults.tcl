# ============================================================================
# ctrl_faults.tcl  Layout change for the control interface mends
# ============================================================================

# Net that an input port reaches through buffers alone, checked
proc ctrl_port_net {net_name port} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    eco_fail "no net $net_name"
  }
  set path $net_name
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      eco_fail "$path has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      eco_fail "$path reaches [$inst getName] ($master), not port $port"
    }
    set net [[$inst findITerm A] getNet]
    append path " <- [$inst getName]"
  }
  set bterms [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$bterms ne [list $port]} {
    eco_fail "$path reaches ports $bterms, not $port"
  }
  utl::info FLW 952 "func_eco: net $net_name is port $port through $path"
  return [[ord::get_db_block] findNet $net_name]
}

# Input pins that a net drives, as inst/pin
proc ctrl_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort $loads]
}

# ============================================================================
# Test-Logic-Reset drops the BIST request and the held result
# ============================================================================

# Names keep their bus brackets escaped, as the database holds them. The
# controller is one-hot after synthesis, and state_q[0] is
# Test-Logic-Reset, the state that trst_n sets. Its QN is 0 in the state,
# and its D is 1 on the tck edge that enters it or stays in it, so each
# cleared register takes its old D input ANDed with QN and with D inverted.
set reset_state {u_tap.state_q\[0\]$_DFF_PN1_}
ctrl_port_net [[eco_pin_net $reset_state SETN] getName] trst_n
set entering_n [eco_net eco_tap_entering_reset_n]
eco_add_cell eco_tap_entering_reset_inverter INVx1_ASAP7_75t_R $reset_state \
  [list A [eco_pin_net $reset_state D] Y $entering_n]
set outside_gated [eco_net eco_tap_outside_reset_gated]
eco_add_cell eco_tap_outside_reset_gate AND2x2_ASAP7_75t_R $reset_state \
  [list A [eco_pin_net $reset_state QN] B $entering_n Y $outside_gated]
set outside_reset [eco_net eco_tap_outside_reset]
eco_add_cell eco_tap_outside_reset_buffer BUFx4f_ASAP7_75t_R $reset_state \
  [list A $outside_gated Y $outside_reset]

set cleared [list {u_tap.bist_request$_DFFE_PN0P_} {u_tap.status_done_q$_DFFE_PN0P_}]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend cleared "u_tap.status_fail_q\\\[$bit\\\]\$_DFFE_PN0P_"
}
set index 0
foreach flop $cleared {
  ctrl_port_net [[eco_pin_net $flop RESETN] getName] trst_n
  set next [eco_net eco_tap_clear_$index]
  eco_add_cell eco_tap_clear_gate_$index AND2x2_ASAP7_75t_R $flop \
    [list A [eco_pin_net $flop D] B $outside_reset Y $next]
  eco_move_pin $flop D $next
  incr index
}

# ============================================================================
# Address bits 1:0 ignored
# ============================================================================

# The write decode reads aw_addr_q[1:0] inverted at one gate, _7693_; the
# other loads of those outputs are the registers' own hold muxes and the
# scan chain, which stay. Tied to 1, the inverted bits read as 0.
set word_decode _7693_
set tie_high [eco_net eco_axi_address_high]
eco_add_cell eco_axi_address_tie_high TIEHIx1_ASAP7_75t_R $word_decode [list H $tie_high]
foreach bit {0 1} hold_mux {_5095_ _5093_} {
  set flop "u_axi_regs.aw_addr_q\\\[$bit\\\]\$_DFFE_PP_"
  set inverted [eco_buffered_net [[eco_pin_net $flop QN] getName] $flop QN]
  set loads [lsearch -all -inline -not [ctrl_loads $inverted] */SI]
  set loads [lsearch -all -inline -not $loads scan_out_buffer_*/A]
  set decode_pins [lsearch -all -inline $loads $word_decode/*]
  if {[llength $decode_pins] != 1 || [lsort [concat $decode_pins $hold_mux/A]] ne $loads} {
    eco_fail "aw_addr_q\[$bit\] drives $loads, expected $hold_mux/A and one pin of $word_decode"
  }
  eco_move_pin $word_decode [lindex [split [lindex $decode_pins 0] /] 1] $tie_high
}
eco_cone_within $word_decode {u_axi_regs.*}

# The read decode reads axi_araddr[1:0] at one gate alone, _4902_, their OR
set read_low_bits _4902_
set tie_low [eco_net eco_axi_address_low]
eco_add_cell eco_axi_address_tie_low TIELOx1_ASAP7_75t_R $read_low_bits [list L $tie_low]
foreach bit {0 1} pin {A B} {
  set net [ctrl_port_net [[eco_pin_net $read_low_bits $pin] getName] "axi_araddr\[$bit\]"]
  if {[ctrl_loads $net] ne [list $read_low_bits/$pin]} {
    eco_fail "axi_araddr\[$bit\] drives [ctrl_loads $net], expected $read_low_bits/$pin alone"
  }
  eco_move_pin $read_low_bits $pin $tie_low
}
eco_cone_within $read_low_bits {u_axi_regs.*}

# ============================================================================
# axi_bvalid and axi_rvalid fall with aresetn
# ============================================================================

# The raw reset, after its input buffer, gates each valid ahead of its
# output buffer, which stays at the port; the slave's own handshakes keep
# the valid before the gate.
set reset_port_net [[[ord::get_db_block] findBTerm aresetn] getNet]
set reset_buffers {}
foreach iterm [$reset_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend reset_buffers [$iterm getInst]
  }
}
if {[llength $reset_buffers] != 1 || ![string match BUF* [[[lindex $reset_buffers 0] getMaster] getName]]} {
  eco_fail "aresetn reaches [llength $reset_buffers] cells, expected its input buffer alone"
}
set reset_n [[[lindex $reset_buffers 0] findITerm Y] getNet]
utl::info FLW 953 "func_eco: net [$reset_n getName] is port aresetn through [[lindex $reset_buffers 0] getName]"

foreach port {axi_bvalid axi_rvalid} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    eco_fail "$port is not driven by an output buffer"
  }
  if {[ctrl_loads $port_net] ne {}} {
    eco_fail "$port also drives [ctrl_loads $port_net]"
  }
  set port_buffer [[$driver getInst] getName]
  set gated [eco_net eco_${port}_gated]
  eco_add_cell eco_${port}_reset_gate AND2x2_ASAP7_75t_R $port_buffer \
    [list A [eco_pin_net $port_buffer A] B $reset_n Y $gated]
  eco_move_pin $port_buffer A $gated
}
