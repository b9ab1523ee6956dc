// Hierarchical references into the golden image
//
// The golden core has no scheduler, statistics unit, register bridge or framer, so only the
// core boundary and the shell are probed. The trace is never valid, which leaves ops.log empty.

// Core boundary in sched_clk, taken as the trace's clock and event stream
`define TB_SCHED_CLK     tb_top.u_dut.sched_clk
`define TB_TRACE_VALID   1'b0
`define TB_TRACE_DATA    tm_pkg::sched_trace_t'('0)
`define TB_EVENT_VALID   tb_top.u_dut.ev_valid
`define TB_EVENT_READY   tb_top.u_dut.ev_ready
`define TB_EVENT_DATA    tb_top.u_dut.ev_data

`define TB_TRACE_W_BONDED(aux) aux[13]
`define TB_TRACE_W_SLOT(aux)   aux[12:11]
`define TB_TRACE_W_LOW(aux)     aux[10]
`define TB_TRACE_W_PROFILE(aux) aux[9:6]

// Synchronized domain resets, in the bit order of the domain reset register
`define TB_RESET_RGMII0  tb_top.u_dut.u_shell.rgmii0_rx_rst
`define TB_RESET_RGMII1  tb_top.u_dut.u_shell.rgmii1_rx_rst
`define TB_RESET_SYS     tb_top.u_dut.u_shell.sys_rst
`define TB_RESET_SCHED   tb_top.u_dut.u_shell.sched_rst
`define TB_RESET_EGRESS  tb_top.u_dut.u_shell.egress_rst
`define TB_RESET_CREDIT  tb_top.u_dut.u_shell.credit_rst

// Core outputs that the golden image must hold low, and its sys_clk
`define TB_SYS_CLK          tb_top.u_dut.sys_clk
`define TB_GOLDEN_DISPATCH  tb_top.u_dut.disp_valid
`define TB_GOLDEN_REPORT    tb_top.u_dut.unconfigured_seen
`define TB_GOLDEN_SCHED_RST tb_top.u_dut.sched_rst

// PLL models, whose loss of lock the interrupt scenarios request
`define TB_PLL_A         tb_top.u_dut.u_shell.u_clocking.u_pll_a
`define TB_PLL_B         tb_top.u_dut.u_shell.u_clocking.u_pll_b

// Receive capture and delay control of the ports, as in the variants
`define TB_RX_CAPTURE(port, bit) tb_top.u_dut.u_shell.u_port``port``.u_rx.g_iddr[bit].u_iddr
`define TB_RX_DELAY(port)           tb_top.u_dut.u_shell.u_port``port``.u_rx
`define TB_RX_CELL(port, bit)       tb_top.u_dut.u_shell.u_port``port``.u_rx.g_iddr[bit].u_delay
`define TB_RX_MOVING(port)          tb_top.u_dut.u_shell.u_port``port``.delay_moving
`define TB_RX_CELL_TAPS(port, bit)  tb_top.u_dut.u_shell.u_port``port``.u_rx.g_iddr[bit].u_delay.taps

// Free descriptor count of the buffer manager
`define TB_DESC_FREE     tb_top.u_dut.u_shell.u_buffer.desc_free
