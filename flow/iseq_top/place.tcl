# ============================================================================
# place.tcl : port buffers, repair and legal placement of the top
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl

open_stage 5_global_place.odb

set block [ord::get_db_block]

# ============================================================================
# Buffers
# ============================================================================

# Placement's own repair strings each group scan enable, some 760 loads
# across a spine and two edge channels, into a chain of about 30 buffers
# (3 ns in shift), so its buffers go and repair_design builds trees instead.
remove_buffers

# Every input gets a buffer. An output already driven by an inverter or a
# buffer, as each bus bit is, keeps it, and only the others get one.
estimate_parasitics -placement
buffer_ports -inputs

set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net    [$bterm getNet]
  set driver [lindex [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }] 0]
  set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_driver
  incr buffered
}
puts "Output buffers: $buffered"

# ============================================================================
# Repair
# ============================================================================

# Electrical repair
# The margins cover legalization, which otherwise leaves a few scan enable
# pins in the edge channels a few picoseconds over the slew limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# Setup repair at the slow corner, and the report
finish_placement
