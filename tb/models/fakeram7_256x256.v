module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] memory [0:255];
  reg written [0:255];
  reg [1:0] idle_edges;
  integer word;

  // Reads are checked only after ce_in has been low at two edges in a row, which a reset gives
  // before any real access, because until then the pins come from the power-up state.
  initial begin
    for (word = 0; word < 256; word = word + 1) written[word] = 1'b0;
    idle_edges = 2'd0;
  end

  // a write or an idle cycle leaves the read output unknown
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      written[addr_in] <= 1'b1;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      if (idle_edges == 2'd2 && written[addr_in] === 1'b0) begin
        $error("fakeram7_256x256: read of word %0d, which was never written", addr_in);
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

  // two idle edges in a row arm the check
  always @(posedge clk) begin
    if (idle_edges != 2'd2) begin
      idle_edges <= ce_in === 1'b0 ? idle_edges + 2'd1 : 2'd0;
    end
  end

endmodule
