// Kit SRAM 256 x 64 behavioural core with a read data short for BIST tests.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;
  logic [1:0]  pulled_low = 2'b00;
  logic [1:0]  pulled_high = 2'b00;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // READ DATA SHORT
  // +dout_short=NAME:KIND,... shorts read data bits 0 and 1 of the macro in
  // wrapper instance NAME for the whole run. KIND and and or make both bits
  // read the AND or the OR of the two. and0, and1, or0 and or1 change only
  // bit 0 or bit 1, as a bridge that the other bit dominates.
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic take_short(string path, string entry);
    string kind;
    for (int i = 0; i < entry.len(); i++) begin
      if (entry[i] == ":" && contains(path, {entry.substr(0, i - 1), "."})) begin
        kind = entry.substr(i + 1, entry.len() - 1);
        case (kind)
          "and":  pulled_low = 2'b11;
          "or":   pulled_high = 2'b11;
          "and0": pulled_low[0] = 1'b1;
          "and1": pulled_low[1] = 1'b1;
          "or0":  pulled_high[0] = 1'b1;
          "or1":  pulled_high[1] = 1'b1;
          default: $error("%m: unknown short %s", kind);
        endcase
      end
    end
  endtask

  initial begin
    string shorts;
    int start;
    if ($value$plusargs("dout_short=%s", shorts)) begin
      start = 0;
      for (int i = 0; i <= shorts.len(); i++) begin
        if (i == shorts.len() || shorts[i] == ",") begin
          take_short($sformatf("%m"), shorts.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
  end

  assign A_DOUT[63:2] = core_dout[63:2];
  assign A_DOUT[0] = pulled_low[0] ? &core_dout[1:0] : pulled_high[0] ? |core_dout[1:0] : core_dout[0];
  assign A_DOUT[1] = pulled_low[1] ? &core_dout[1:0] : pulled_high[1] ? |core_dout[1:0] : core_dout[1];

endmodule
