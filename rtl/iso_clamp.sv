module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             open,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  assign q = d & {WIDTH{open}};

endmodule
