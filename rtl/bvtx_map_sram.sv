module bvtx_map_sram (
  input  logic clk,
  input  logic test_mode,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [8:0] addr,
  input  logic [31:0] din,
  input  logic [31:0] bit_mask,
  output logic [31:0] read_data
);

  logic [31:0] dout;

  // the enable is held off in test mode so that scan shift never writes the array
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men & ~test_mode),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // clock-to-output uses most of the cycle, so nothing sits between DOUT and this register
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

endmodule
