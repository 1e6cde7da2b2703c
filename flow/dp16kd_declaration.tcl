# -----------------------------------------------------------------------------
# dp16kd_declaration.tcl : DP16KD declaration for the SystemVerilog reader
# -----------------------------------------------------------------------------
# The black boxes that read_slang takes from Yosys carry no parameters, so the
# DP16KD declaration is copied from the installed cell models into a build
# folder. The pin inversion parameters are left out, so an instance carries
# the same parameters as a block RAM that Yosys infers.

proc write_dp16kd_declaration {path} {
  set models [file join [exec yosys-config --datdir] ecp5 cells_sim.v]
  set handle [open $models]
  set text   [read $handle]
  close $handle
  if {![regexp {module DP16KD\(.*?endmodule} $text block_ram]} {
    error "no DP16KD declaration in $models"
  }

  set kept {}
  foreach line [split $block_ram "\n"] {
    if {[regexp {parameter\s+(\w+)MUX\s*=} $line -> pin] && ![string match {CLK[AB]} $pin]} {
      continue
    }
    lappend kept $line
  }

  set handle [open $path w]
  puts $handle [join $kept "\n"]
  close $handle
}

if {[info exists ::env(DP16KD_DECLARATION)]} {
  write_dp16kd_declaration $::env(DP16KD_DECLARATION)
}
