module pe_compress #(
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2 * (INPUTS / 3) + INPUTS % 3
) (
  input  logic                     split,
  input  logic [INPUTS-1:0][33:0]  in_vectors,
  output logic [OUTPUTS-1:0][33:0] out_vectors
);

  localparam int GROUPS = INPUTS / 3;

  // full adders on each group of three vectors
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [33:0] first;
    logic [33:0] second;
    logic [33:0] third;
    logic [32:0] majority;

    assign first = in_vectors[3*g];
    assign second = in_vectors[3*g+1];
    assign third = in_vectors[3*g+2];
    assign majority = (first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]);

    assign out_vectors[2*g] = first ^ second ^ third;
    // in split mode no carry passes from half 0 (bits 16:0) into half 1 (bits 33:17)
    assign out_vectors[2*g+1] = {majority[32:17], majority[16] & ~split, majority[15:0], 1'b0};
  end

  // vectors left over pass to the next level
  for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
    assign out_vectors[r - GROUPS] = in_vectors[r];
  end

endmodule
