# -----------------------------------------------------------------------------
# synth.tcl : yosys synthesis for the ECP5
# -----------------------------------------------------------------------------

yosys -import

set top    $::env(FLOW_TOP)
set output $::env(FLOW_OUTPUT)
set rtl    [split [string trim [read [open $::env(FLOW_FILELIST)]]] "\n"]

# =============================================================================
# Read
# =============================================================================
# The ECP5 cell models are read first so that read_slang resolves the I/O
# and PLL primitives inside the hy_io and hy_pll wrappers as black boxes. The
# DP16KD, whose parameters the wrappers set, is declared on its own.
source flow/dp16kd_declaration.tcl
set library     [file join [exec yosys-config --datdir] ecp5]
set declaration [file join $output dp16kd_declaration.v]
write_dp16kd_declaration $declaration

read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang -D SYNTHESIS --libfile [file join $library cells_bb.v] --libfile $declaration \
  --blackboxed-module DP16KD --top $top {*}$rtl

# =============================================================================
# Synthesize
# =============================================================================
synth_ecp5 -nowidelut -top $top -json [file join $output $top.json]

# =============================================================================
# Report
# =============================================================================
tee -q -o [file join $output utilization.txt] stat -top $top
