`verilator_config
// Package constants serve every unit, not only this one
lint_off -rule UNUSEDPARAM -file "*rtl/common/tm_pkg.sv"
// The common crossing primitives reset asynchronously, the buffer logic synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/shell/buffer/tm_buffer.sv"
// Fill levels and one of the two full flags of the FIFOs are not needed here
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/buffer/tm_buffer.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/buffer/tm_sdram_ctrl.sv"
// The command pin flops need a power-up value as well as their clocked value
lint_off -rule PROCASSINIT -file "*rtl/shell/buffer/tm_sdram_io.sv"
// The primitive model accepts the attributes that synthesis sets and models none of them
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/ODDRX1F.v"
