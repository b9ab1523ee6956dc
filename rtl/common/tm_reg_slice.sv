// Valid/ready register slice; ready comes from flops only (two-entry skid buffer)
module tm_reg_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  logic             running;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             pop, push;

  assign in_ready = running && !skid_valid;
  assign pop      = out_valid && out_ready;
  assign push     = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      running <= 1'b1;

      if (pop) begin
        if (skid_valid) begin
          out_data   <= skid_data;
          skid_valid <= 1'b0;
        end else begin
          out_valid <= 1'b0;
        end
      end

      if (push) begin
        if (!out_valid || pop) begin
          out_valid <= 1'b1;
          out_data  <= in_data;
        end else begin
          skid_valid <= 1'b1;
          skid_data  <= in_data;
        end
      end
    end
  end
endmodule
