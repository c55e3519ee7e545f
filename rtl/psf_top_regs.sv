// Core side of the top's ring node: identification and result level
module psf_top_regs
  import psf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [15:0] cmd_addr,
  output logic        cmd_done,
  output logic [63:0] cmd_rdata,
  input  logic [9:0]  result_level
);

  localparam logic [63:0] ID = 64'h0000_0000_5053_4602;

  logic [63:0] read_value;

  // register reads, memory space reads as zero
  always_comb begin
    read_value = '0;
    if (cmd_op == OP_REG_READ && cmd_addr == 16'h0000) begin
      read_value = ID;
    end
    if (cmd_op == OP_REG_READ && cmd_addr == 16'h0001) begin
      read_value = {54'd0, result_level};
    end
  end

  // every command ends in the cycle after it is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
      cmd_rdata <= '0;
    end else begin
      cmd_done <= cmd_valid && !cmd_done;
      if (cmd_valid && !cmd_done)
        cmd_rdata <= read_value;
    end
  end

endmodule
