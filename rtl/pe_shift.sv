module pe_shift (
  input  logic        split,
  input  logic [4:0]  shift,
  input  logic [47:0] value,
  output logic [49:0] shifted
);

  // A guard bit below each half catches the last bit shifted out, which is the rounding bit:
  // (value + 2^(shift-1)) >> shift is (value >> shift) plus that bit. The 40-bit value of 16-bit
  // mode occupies bits 40:1 and the 24-bit halves of split mode bits 24:1 and 49:26.
  logic [49:0] level [6];

  assign level[0][24:0] = {value[23:0], 1'b0};
  assign level[0][49:25] = split ? {value[47:24], 1'b0} : {{9{value[39]}}, value[39:24]};

  // arithmetic shift of each half in split mode, of the whole value otherwise
  for (genvar k = 0; k < 5; k++) begin : g_level
    localparam int DISTANCE = 1 << k;

    logic [49:0] moved;

    assign moved[49:25] = {{DISTANCE{level[k][49]}}, level[k][49:25+DISTANCE]};
    assign moved[24:0] = split ? {{DISTANCE{level[k][24]}}, level[k][24:DISTANCE]} : level[k][24+DISTANCE:DISTANCE];
    assign level[k+1] = shift[k] ? moved : level[k];
  end

  assign shifted = level[5];

endmodule
