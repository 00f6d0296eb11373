// Proof model of the two-port bank SRAM that stores one chosen word and leaves every other read free.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // The solver picks the tracked address once. Its word starts at any value, as the macro's
  // contents are undefined at power-up and survive a reset of the logic.
  (* anyconst *) logic [8:0]  tracked_address;
  (* anyseq *)   logic [31:0] undefined_data;
  logic [31:0] word;

  logic write;
  logic read;
  logic meet;

  assign write = A_MEN && A_WEN;
  assign read = B_MEN && B_REN;
  assign meet = write && read && A_ADDR == B_ADDR;

  // PORT A WRITE
  always_ff @(posedge A_CLK) begin
    if (write && A_ADDR == tracked_address)
      word <= (word & ~A_BM) | (A_DIN & A_BM);
  end

  // PORT B READ
  // Read data is defined only in the cycle after an enabled read of the tracked word that no
  // write of the same address meets. Any other read, and the output after a cycle without a read,
  // takes a free value each cycle. This is looser than the macro, which holds its output.
  always_ff @(posedge B_CLK) begin
    if (read && B_ADDR == tracked_address && !meet)
      B_DOUT <= word;
    else
      B_DOUT <= undefined_data;
  end

  assign A_DOUT = undefined_data;

  // SCOPE OF THE MODEL
  // Port A only writes and port B only reads, with the delay pins and BIST ports tied as the
  // wrapper ties them. Any other use is outside the model, so it is an error here.
  always @(posedge A_CLK) begin
    port_a_writes_only: assert (!(A_MEN && A_REN));
    port_b_reads_only: assert (!(B_MEN && B_WEN));
    delay_tied: assert (A_DLY && B_DLY);
    bist_off: assert (!A_BIST_EN && !B_BIST_EN);
  end

endmodule
