# ============================================================================
# scan_in_exception.tcl  Proof of the scan_in setup exception by mode
# ============================================================================

# The top's SDC drops setup from scan_in in the modes where scan_en is held
# at 0. That holds if every path from a scan_in port ends on the SI pin of a
# scan flop whose SE pin the mode holds at 0, and the flop's next state
# ignores SI while SE is 0. A port that reaches any other endpoint, an SE pin
# that is not held at 0, or a cell function that reads SI fails the proof.

proc fail {what} {
  puts "scan_in_exception: FAIL $what"
  exit 1
}

foreach name {PROOF_MODE PROOF_LIBS PROOF_SDC PROOF_TOP_NETLIST PROOF_SLICE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(PROOF_LIBS) $::env(PROOF_SDC) $::env(PROOF_TOP_NETLIST) $::env(PROOF_SLICE_NETLIST)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
set mode $::env(PROOF_MODE)

# ============================================================================
# Netlists of both levels, read flat
# ============================================================================

foreach lib $::env(PROOF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROOF_SLICE_NETLIST)
read_verilog $::env(PROOF_TOP_NETLIST)
link_design manacor_rfc

set slices [get_cells -filter "ref_name == rfc_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] rfc_slice instances in the top netlist, 8 expected"
}

set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(PROOF_SDC)

# ============================================================================
# Next-state functions of the scan flops
# ============================================================================

# Liberty's next_state of each scan flop, from the files that were read
proc liberty_text {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

set next_state {}
foreach lib $::env(PROOF_LIBS) {
  set text [liberty_text $lib]
  foreach start [regexp -all -indices -inline {cell \(SDF[HL]x\d+_ASAP7_75t_\w+\)} $text] {
    set end [string first "cell (" $text [expr {[lindex $start 0] + 6}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set chunk [string range $text [lindex $start 0] $end]
    if {![regexp {^cell \((\S+)\)} $chunk -> cell]} continue
    if {![regexp {next_state : "([^"]*)"} $chunk -> function]} {
      fail "$cell has no next_state in $lib"
    }
    dict set next_state $cell $function
  }
}
if {![dict size $next_state]} {
  fail "no scan flop's next_state found in the Liberty files"
}

# A Liberty function as a Tcl expression of the variables D, SE and SI
proc evaluate {function values} {
  set expression [string map {* " && " + " || "} $function]
  set expression [regsub -all {\m(D|SE|SI)\M} $expression {$\1}]
  dict with values {
    return [expr $expression]
  }
}

# SE at 0: the next state for each D must be one value for both SI
dict for {cell function} $next_state {
  foreach data {0 1} {
    set with_zero [evaluate $function [dict create D $data SE 0 SI 0]]
    set with_one [evaluate $function [dict create D $data SE 0 SI 1]]
    if {$with_zero != $with_one} {
      fail "$cell reads SI with SE at 0 ($function)"
    }
  }
}
puts "scan_in_exception $mode: [dict size $next_state] scan flop cells ignore SI with SE at 0"

# ============================================================================
# Endpoints of every scan_in port
# ============================================================================

# Every arc is traced, disabled or not, so that no path hides behind the
# case analysis that the proof relies on.
set ports [get_ports {scan_in[*]}]
if {![llength $ports]} {
  fail "no scan_in port"
}
set flops 0
set misses {}
foreach port $ports {
  set endpoints [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
  if {![llength $endpoints]} {
    lappend misses "[get_full_name $port] reaches no endpoint"
    continue
  }
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      lappend misses "[get_full_name $port] reaches port $name"
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin lib_pin_name] ne "SI" || ![dict exists $next_state $master]} {
      lappend misses "[get_full_name $port] reaches $name ($master)"
      continue
    }
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "0"} {
      lappend misses "[get_full_name $port] reaches $name, whose SE is $value in $mode"
      continue
    }
    incr flops
  }
}

puts "scan_in_exception $mode: [llength $ports] scan_in ports reach $flops SI pins"
foreach miss [lrange $misses 0 9] {
  puts "scan_in_exception $mode: $miss"
}
if {[llength $misses]} {
  fail "[llength $misses] endpoints of scan_in are timed in $mode"
}
puts "scan_in_exception: PASS"
