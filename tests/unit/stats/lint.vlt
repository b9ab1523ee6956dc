`verilator_config
// Domain resets feed the common synchronizers, which take them asynchronously, and our own
// flops, which take them synchronously
lint_off -rule SYNCASYNCNET
