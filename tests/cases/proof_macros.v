module fakeram_256x128 (
  output [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  // the macro samples its address only with ce_in, and its data only on a write
  fakeram_256x128_access u_access (
    .rd_out(rd_out),
    .addr_in(ce_in ? addr_in : 8'd0),
    .we_in(ce_in & we_in),
    .wd_in(ce_in & we_in ? wd_in : 128'd0),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  fakeram_256x64_access u_access (
    .rd_out(rd_out),
    .addr_in(ce_in ? addr_in : 8'd0),
    .we_in(ce_in & we_in),
    .wd_in(ce_in & we_in ? wd_in : 64'd0),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule

(* blackbox *)
module fakeram_256x128_access (
  output [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);
endmodule

(* blackbox *)
module fakeram_256x64_access (
  output [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);
endmodule
