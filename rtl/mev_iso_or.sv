// Isolation clamp to 1 for signals leaving the switched domain.
module mev_iso_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             iso,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_or2_1 u_cell (
      .A(in[i]),
      .B(iso),
      .X(out[i])
    );
  end

endmodule
