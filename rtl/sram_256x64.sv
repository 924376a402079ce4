// Single-port 256 x 64 SRAM with its read capture register and BIST compare.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic        capture_en,
  output logic [63:0] dout,

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] macro_dout;
  logic [31:0] dout_even;
  logic [31:0] dout_odd;
  logic        mismatch;
  logic        access;

  // MACRO
  (* keep *)
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_pattern}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    if (capture_en)
      dout <= macro_dout;
  end

  // BIST COMPARE
  // Bit 0 of the pattern and the expected value is for the even data bits,
  // bit 1 for the odd ones.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      dout_even[i] = dout[2 * i];
      dout_odd[i]  = dout[2 * i + 1];
    end
  end

  assign mismatch = (bist_expect[0] ? ~&dout_even : |dout_even) || (bist_expect[1] ? ~&dout_odd : |dout_odd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_compare && mismatch)
      bist_fail <= 1'b1;
  end

  // ASSERTIONS
  assign access = (men && (wen || ren)) || (bist_men && (bist_wen || bist_ren));

  always @(posedge clk) begin
    if (rst_n && bist_en != $past(bist_en))
      bist_en_quiet: assert (!access && !$past(access)) else $error("sram_256x64: access next to a change of A_BIST_EN");
  end

endmodule
