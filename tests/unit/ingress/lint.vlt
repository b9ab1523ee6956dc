`verilator_config
// The package carries constants for every unit, so most are unused in any one of them.
lint_off -rule UNUSEDPARAM -file "*/tm_pkg.sv"

// Resets go into synchronizers asynchronously and are used synchronously after them.
lint_off -rule SYNCASYNCNET

// Primitive models drive one output from both clock edges, as the DDR cells do.
lint_off -rule MULTIDRIVEN -file "*sim/ecp5/*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
