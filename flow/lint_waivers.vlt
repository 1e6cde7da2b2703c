// -----------------------------------------------------------------------------
// lint_waivers.vlt : Verilator warnings waived for the whole design
// -----------------------------------------------------------------------------

`verilator_config

// Shared package constants are used by some units only.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/hythe_pkg.sv"

// Synchronized resets also gate valid and ready, because no port may accept a
// transfer while the logic behind it is in reset.
lint_off -rule SYNCASYNCNET

// Units read only the fields they need from the shared package structs.
lint_off -rule UNUSEDSIGNAL -file "*" -match "Bits of signal are not used: *"

// Host byte enables are all ones by the bridge rule, and they are sampled
// only so that every bridge pin is registered in its I/O cell.
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/hy_host_bridge.sv" -match "*be_sampled*"

// A snapshot without NOTICE has no copy window, so its notice input is tied
// off and unused.
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/hy_host_snapshot.sv" -match "*source_reset_notice*"
