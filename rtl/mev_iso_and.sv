// Isolation clamp to 0 for signals leaving the switched domain.
module mev_iso_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             iso_n,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_cell (
      .A(in[i]),
      .B(iso_n),
      .X(out[i])
    );
  end

endmodule
