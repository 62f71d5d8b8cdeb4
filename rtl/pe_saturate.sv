module pe_saturate #(
  parameter int INPUT_WIDTH = 40,
  parameter int OUTPUT_WIDTH = 16
) (
  input  logic [INPUT_WIDTH-1:0]  value,
  input  logic                    round,
  output logic [OUTPUT_WIDTH-1:0] result
);

  localparam int UPPER_WIDTH = INPUT_WIDTH - OUTPUT_WIDTH + 1;
  localparam logic [OUTPUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUTPUT_WIDTH-1){1'b1}}};
  localparam logic [OUTPUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUTPUT_WIDTH-1){1'b0}}};

  logic negative;
  logic out_of_range;
  logic at_maximum;

  assign negative = value[INPUT_WIDTH-1];
  assign out_of_range = value[INPUT_WIDTH-1:OUTPUT_WIDTH-1] != {UPPER_WIDTH{negative}};
  assign at_maximum = value[OUTPUT_WIDTH-1:0] == MAXIMUM;

  // rounding can only carry the largest value out of range
  always_comb begin
    if (out_of_range) begin
      result = negative ? MINIMUM : MAXIMUM;
    end else if (at_maximum) begin
      result = MAXIMUM;
    end else begin
      result = value[OUTPUT_WIDTH-1:0] + {{(OUTPUT_WIDTH-1){1'b0}}, round};
    end
  end

endmodule
