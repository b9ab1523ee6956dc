// SPI mode 0 register port, with SCK, CS_N and MOSI sampled in sys_clk. A frame is a
// command byte (0x02 write, 0x03 read), a 16-bit word address and 32 data bits, MSB
// first, and a read has 8 dummy bits before its data. The read request leaves after the
// last address bit and its answer must be back before the data starts, else the master
// reads 0xDEADBEEF.
module tm_spi_port (
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata
);
  localparam logic [7:0]  CMD_WRITE = 8'h02;
  localparam logic [7:0]  CMD_READ  = 8'h03;
  localparam logic [31:0] NO_ANSWER = 32'hDEAD_BEEF;

  // Pin synchronizers
  (* async_reg = "true" *) logic [1:0] sck_sync, cs_sync, mosi_sync;
  logic sck_last;
  logic sck_rise, selected;

  always_ff @(posedge sys_clk) begin
    sck_sync  <= {sck_sync[0], spi_sck};
    cs_sync   <= {cs_sync[0], spi_cs_n};
    mosi_sync <= {mosi_sync[0], spi_mosi};
    sck_last  <= sck_sync[1];
  end

  assign sck_rise = sck_sync[1] && !sck_last;
  assign selected = !cs_sync[1];

  // Frame decode
  logic        armed, ignore;
  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic [31:0] shift_out;
  logic        outstanding, write_waiting, answer_ready, answer_late;
  logic [31:0] answer;

  always_ff @(posedge sys_clk) begin
    req_valid <= 1'b0;

    if (sys_rst) begin
      armed         <= 1'b0;
      ignore        <= 1'b0;
      bit_count     <= '0;
      shift_out     <= '0;
      outstanding   <= 1'b0;
      write_waiting <= 1'b0;
      answer_ready  <= 1'b0;
      answer_late   <= 1'b0;
      spi_miso      <= 1'b0;
      req_write     <= 1'b0;
      req_addr      <= '0;
      req_wdata     <= '0;
    end else begin
      // A frame that began during reset is ignored up to its end.
      if (!selected) begin
        armed     <= 1'b1;
        ignore    <= 1'b0;
        bit_count <= '0;
        shift_out <= '0;
        spi_miso  <= 1'b0;
      end else if (!armed) begin
        ignore <= 1'b1;
      end

      if (selected && armed && !ignore && sck_rise && bit_count != 7'd127) begin
        shift_in  <= {shift_in[29:0], mosi_sync[1]};
        bit_count <= bit_count + 1'b1;

        if (bit_count == 7'd7) begin
          command <= {shift_in[6:0], mosi_sync[1]};
          if ({shift_in[6:0], mosi_sync[1]} != CMD_WRITE && {shift_in[6:0], mosi_sync[1]} != CMD_READ)
            ignore <= 1'b1;
        end

        if (bit_count == 7'd23) begin
          req_addr <= {shift_in[14:0], mosi_sync[1]};
          if (command == CMD_READ) begin
            answer_ready <= 1'b0;
            answer_late  <= 1'b0;
            if (!outstanding) begin
              req_valid   <= 1'b1;
              req_write   <= 1'b0;
              req_addr    <= {shift_in[14:0], mosi_sync[1]};
              outstanding <= 1'b1;
            end else begin
              answer_late <= 1'b1;
            end
          end
        end

        if (bit_count == 7'd55 && command == CMD_WRITE) begin
          req_wdata     <= {shift_in[30:0], mosi_sync[1]};
          write_waiting <= 1'b1;
        end
      end

      if (write_waiting && !outstanding) begin
        write_waiting <= 1'b0;
        req_valid     <= 1'b1;
        req_write     <= 1'b1;
        outstanding   <= 1'b1;
      end

      if (resp_valid) begin
        outstanding <= 1'b0;
        if (!req_write && !answer_late) begin
          answer       <= resp_rdata;
          answer_ready <= 1'b1;
        end
      end

      // MISO moves on just after the rising edge that took the previous bit, which leaves the
      // master almost a whole SCK period of setup instead of half of one.
      if (selected && armed && !ignore && sck_rise && command == CMD_READ) begin
        if (bit_count == 7'd31) begin
          shift_out   <= answer_ready ? {answer[30:0], 1'b0} : {NO_ANSWER[30:0], 1'b0};
          spi_miso    <= answer_ready ? answer[31] : NO_ANSWER[31];
          answer_late <= !answer_ready;
        end else if (bit_count > 7'd31) begin
          shift_out <= {shift_out[30:0], 1'b0};
          spi_miso  <= shift_out[31];
        end
      end
    end
  end
endmodule
