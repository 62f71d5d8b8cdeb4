module pe_booth (
  input  logic        split,
  input  logic [15:0] coefficient,
  output logic [7:0]  one,
  output logic [7:0]  two,
  output logic [7:0]  negative
);

  // radix-4 digits, each selecting 0, 1 or 2 times the sample and its sign
  for (genvar k = 0; k < 8; k++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = coefficient[2*k+1];
    assign middle = coefficient[2*k];

    if (k == 0) begin : g_first
      assign low = 1'b0;
    end else if (k == 4) begin : g_high_byte
      // in split mode the high byte is a number of its own
      assign low = coefficient[7] & ~split;
    end else begin : g_inner
      assign low = coefficient[2*k-1];
    end

    assign one[k] = middle ^ low;
    assign two[k] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[k] = high & ~(middle & low);
  end

endmodule
