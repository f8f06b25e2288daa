# ============================================================================
# cell_kinds.tcl  Placed cells of a database counted by kind
# ============================================================================

# Usage: CELLS_ODB=db.odb openroad -exit -no_splash scripts/cell_kinds.tcl
# Registers are the scan flip-flops, scan_ports the buffers at the scan ports.
# Kinds follow the names that synthesis, scan stitching, the clock scripts
# and the repair steps give their cells. Physical cells (taps, fill,
# decap) are counted apart, since the placed count leaves them out.
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]

set counts [dict create logic 0 registers 0 scan_ports 0 lockup 0 clock 0 hold 0 repeaters 0 physical 0 blocks 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind blocks
  } elseif {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    set kind physical
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP|FILL)} $cell]} {
    set kind physical
  } elseif {[string match scan_lockup* $name]} {
    set kind lockup
  } elseif {[regexp {^scan_(in|out)_buffer} $name]} {
    set kind scan_ports
  } elseif {[regexp {^(clk|aclk|tck)_|^clkbuf_|^clkload|^clock_|^eco_clock_|_delay_[0-9]+$} $name]} {
    set kind clock
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[regexp {^(wire|place|rebuffer|split|input|output|load_slew|max_length|repair|buffer|fanout|gate_|eco_input_buffer)} $name]} {
    set kind repeaters
  } elseif {[regexp {^(SDF|DFF|DLL|DHL|ICG|ASYNC)} $cell]} {
    set kind registers
  } else {
    set kind logic
  }
  dict incr counts $kind
}

set placed 0
dict for {kind count} $counts {
  if {$kind ni {physical blocks}} {
    incr placed $count
  }
  puts [format "cell_kinds: %-10s %7d" $kind $count]
}
puts [format "cell_kinds: %-10s %7d" placed $placed]
