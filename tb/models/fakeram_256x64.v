module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] memory [0:255];

  // a write or an idle cycle leaves the read output unknown
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
