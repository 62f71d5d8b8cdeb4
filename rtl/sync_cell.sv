module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // no reset: this cell also carries the reset pins into their domains
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
