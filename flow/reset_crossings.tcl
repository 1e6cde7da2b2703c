# -----------------------------------------------------------------------------
# reset_crossings.tcl : gate-level netlist for the reset crossing check
# -----------------------------------------------------------------------------

yosys -import

set top    $::env(FLOW_TOP)
set output $::env(FLOW_OUTPUT)
set rtl    [split [string trim [read [open $::env(FLOW_FILELIST)]]] "\n"]

# =============================================================================
# Read
# =============================================================================
source flow/dp16kd_declaration.tcl
set library     [file join [exec yosys-config --datdir] ecp5]
set declaration [file join $output dp16kd_declaration.v]
write_dp16kd_declaration $declaration

read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang -D SYNTHESIS --libfile [file join $library cells_bb.v] --libfile $declaration \
  --blackboxed-module DP16KD --top $top {*}$rtl
hierarchy -top $top

# =============================================================================
# Lower to gates
# =============================================================================
# Memories stay whole, so that their words are not counted as flip-flops.
yosys proc
flatten
opt_clean
memory -nomap
opt -fast
techmap
opt -fast

# =============================================================================
# Write
# =============================================================================
# The ECP5 cell models that carry processes cannot be written as JSON, so
# only the top module goes out.
select $top
write_json -selected [file join $output $top.json]
