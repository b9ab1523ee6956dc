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

// Class and profile of a flow configuration record, variant B
`define TB_TRACE_W_LOW(aux)     aux[10]
`define TB_TRACE_W_PROFILE(aux) aux[9:6]

// Synchronized domain resets, in the bit order of the domain reset register
`define TB_RESET_RGMII0  tb_top.u_dut.u_shell.rgmii0_rx_rst
`define TB_RESET_RGMII1  tb_top.u_dut.u_shell.rgmii1_rx_rst
`define TB_RESET_SYS     tb_top.u_dut.u_shell.sys_rst
`define TB_RESET_SCHED   tb_top.u_dut.u_shell.sched_rst
`define TB_RESET_EGRESS  tb_top.u_dut.u_shell.egress_rst
`define TB_RESET_CREDIT  tb_top.u_dut.u_shell.credit_rst

// Framer FIFO overflow of every channel, one bit per channel in sys_clk. The register port
// holds only one flag for all channels, and a sys_clk reset clears it.
`define TB_FRAMER_CLK       tb_top.u_dut.u_core.u_egress.sys_clk
`define TB_FRAMER_OVERFLOW  tb_top.u_dut.u_core.u_egress.overflow

`ifndef TB_STUB
// Microsecond counts of the arrival stamp and of the queue delay, and the read stream (sys_clk)
`define TB_SYS_CLK          tb_top.u_dut.sys_clk
`define TB_STAMP_COUNT      tb_top.u_dut.u_shell.u_buffer.now_us
`define TB_DELAY_COUNT      tb_top.u_dut.u_core.u_stats_delay.now_us
`define TB_READ_VALID       tb_top.u_dut.rd_valid
`define TB_READ_CHANNEL     tb_top.u_dut.rd_channel
`define TB_READ_WORD        tb_top.u_dut.rd_word

// Pick requests at the tag engine input (sched_clk)
`define TB_PICK_REQ_VALID   `TB_SCHED.pick_req_valid
`define TB_PICK_REQ_READY   `TB_SCHED.pick_req_ready
`define TB_PICK_REQ_CHANNEL `TB_SCHED.pick_req_channel

// Start bit of the core, and the flag that its tables are still being cleared (sched_clk)
`define TB_CORE_STARTED     tb_top.u_dut.u_core.started
`define TB_CORE_CLEARING    tb_top.u_dut.u_core.u_regs.clearing

// Register bridge of the core: the request taken in sched_clk, its held fields and the refusal
// decode, and the core's register input from the shell (sys_clk), which the testbench drives
// to aim a request at one sched_clk edge
`define TB_BRIDGE            tb_top.u_dut.u_core.u_regs
`define TB_BRIDGE_TAKEN      `TB_BRIDGE.request_new
`define TB_BRIDGE_WRITE      `TB_BRIDGE.held_write
`define TB_BRIDGE_ADDR       `TB_BRIDGE.held_addr
`define TB_BRIDGE_WDATA      `TB_BRIDGE.held_wdata
`define TB_BRIDGE_REFUSED    `TB_BRIDGE.refused
`define TB_CORE_REQ_VALID    tb_top.u_dut.u_core.reg_req_valid
`define TB_CORE_REQ_WRITE    tb_top.u_dut.u_core.reg_req_write
`define TB_CORE_REQ_ADDR     tb_top.u_dut.u_core.reg_req_addr
`define TB_CORE_REQ_WDATA    tb_top.u_dut.u_core.reg_req_wdata

// Credit clock watchdog output as the core's channel pipeline takes it (sched_clk)
`define TB_CREDIT_CLOCK_OK   tb_top.u_dut.u_core.credit_clock_ok_q

// PLL models, whose loss of lock the interrupt scenarios request
`define TB_PLL_A         tb_top.u_dut.u_shell.u_clocking.u_pll_a
`define TB_PLL_B         tb_top.u_dut.u_shell.u_clocking.u_pll_b

// Receive capture flop of one RGMII pin, bits 0 to 3 data and 4 control
`define TB_RX_CAPTURE(port, bit) tb_top.u_dut.u_shell.u_port``port``.u_rx.g_iddr[bit].u_iddr

// Receive delay control of one port: the count and target in the receive clock, the moving
// flag in sys_clk, the DELAYF cell of one of its pins and that cell model's tap count
`define TB_RX_DELAY(port)           tb_top.u_dut.u_shell.u_port``port``.u_rx
`define TB_RX_CELL(port, bit)       tb_top.u_dut.u_shell.u_port``port``.u_rx.g_iddr[bit].u_delay
`define TB_RX_MOVING(port)          tb_top.u_dut.u_shell.u_port``port``.delay_moving
`define TB_RX_CELL_TAPS(port, bit)  tb_top.u_dut.u_shell.u_port``port``.u_rx.g_iddr[bit].u_delay.taps

// Unconfigured flow report: its clearing write and a head set with iw 0, both in the cycle
// in which the report register takes them (sched_clk)
`define TB_REPORT_CLEAR      `TB_SCHED.report_clear
`define TB_REPORT_HEAD       (`TB_SCHED.wb_op.valid && `TB_SCHED.wb_unconfigured)
`define TB_REPORT_HEAD_FLOW  `TB_SCHED.wb_op.flow
`endif

// Free descriptor count of the buffer manager, for the rate runs
`define TB_DESC_FREE     tb_top.u_dut.u_shell.u_buffer.desc_free
