`verilator_config
// The models are written as procedural code with blocking assignments, integer arithmetic and
// run-time delays, which the RTL rules do not allow but a testbench needs
lint_off -rule BLKSEQ -file "*tb/*"
lint_off -rule PROCASSINIT -file "*tb/*"
lint_off -rule WIDTHEXPAND -file "*tb/*"
lint_off -rule WIDTHTRUNC -file "*tb/*"
lint_off -rule ZERODLY -file "*tb/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/*"
