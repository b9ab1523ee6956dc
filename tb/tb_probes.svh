// Hierarchical references into the DUT
//
// These are the only places where the testbench looks inside tm_top. Update them here when
// the hierarchy changes.

// Scheduler trace and the event stream at the tag engine input (sched_clk)
`define TB_SCHED         tb_top.u_dut.u_core.u_sched
`define TB_SCHED_CLK     `TB_SCHED.clk
`define TB_TRACE_VALID   `TB_SCHED.trace_valid
`define TB_TRACE_DATA    `TB_SCHED.trace_data
`define TB_EVENT_VALID   `TB_SCHED.ev_valid
`define TB_EVENT_READY   `TB_SCHED.ev_ready
`define TB_EVENT_DATA    `TB_SCHED.ev_data

// Bonded flag and slot of a flow configuration record in the trace aux field
`define TB_TRACE_W_BONDED(aux) aux[13]
`define TB_TRACE_W_SLOT(aux)   aux[12:11]

// Synchronized domain resets, in the bit order of the domain reset register
`define TB_RESET_RGMII0  tb_top.u_dut.u_shell.rgmii0_rx_rst
`define TB_RESET_RGMII1  tb_top.u_dut.u_shell.rgmii1_rx_rst
`define TB_RESET_SYS     tb_top.u_dut.u_shell.sys_rst
`define TB_RESET_SCHED   tb_top.u_dut.u_shell.sched_rst
`define TB_RESET_EGRESS  tb_top.u_dut.u_shell.egress_rst
`define TB_RESET_CREDIT  tb_top.u_dut.u_shell.credit_rst

// Free descriptor count of the buffer manager and its clock, for the rate runs
`define TB_SYS_CLK       tb_top.u_dut.u_shell.sys_clk
`define TB_DESC_FREE     tb_top.u_dut.u_shell.u_buffer.desc_free
