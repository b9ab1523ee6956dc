`verilator_config
// The yosys LUT RAM model fills its memory with nonblocking writes at time 0, which is harmless
lint_off -rule INITIALDLY -file "*/ecp5/common_sim.vh"
