`verilator_config
// Behavioural models of vendor primitives are simulation only and keep the vendor port lists
lint_off -file "*sim/ecp5/*"

// Unused primitive and unit outputs are left open by name, so the list stays complete
lint_off -rule PINCONNECTEMPTY

// Package constants serve many units, and each lint top uses only some
lint_off -rule UNUSEDPARAM -file "*rtl/common/tm_pkg.sv"

// Domain resets leave a reset synchronizer, so units may use them as synchronous or
// asynchronous resets alike
lint_off -rule SYNCASYNCNET -file "*rtl/shell/tm_shell.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/shell/clocking/tm_clocking.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/top/tm_top.sv"

// The SDRAM command flops power up as INHIBIT before the first reset edge, because CKE is
// high from configuration on
lint_off -rule PROCASSINIT -file "*rtl/shell/buffer/tm_sdram_io.sv"

// The framer read-side fence is an egress_clk flop that also resets the FIFO's read pointers
lint_off -rule SYNCASYNCNET -file "*rtl/core/egress/tm_egress.sv"
