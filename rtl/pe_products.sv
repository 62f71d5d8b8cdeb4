module pe_products (
  input  logic [1:0]        half_clk,
  input  logic              rst,
  input  logic              split,
  input  logic [31:0]       in_data,
  input  logic [15:0]       coef_re,
  input  logic [15:0]       coef_im,
  output logic [3:0][33:0]  partial_re,
  output logic [3:0][33:0]  partial_im
);

  // The real part of the complex product is sample_re * coef_re + sample_im * (-coef_im) and the
  // imaginary part sample_re * coef_im + sample_im * coef_re. In 16-bit mode each factor is 16 bits.
  // In split mode the low byte of each factor belongs to half 0 and the high byte to half 1, and
  // the two byte products of a factor pair land in bits 16:0 and 33:17 with no carry between them.
  logic [15:0] sample_re;
  logic [15:0] sample_im;

  assign sample_re = split ? {in_data[23:16], in_data[7:0]} : in_data[15:0];
  assign sample_im = split ? {in_data[31:24], in_data[15:8]} : in_data[31:16];

  // multiplicands of the rows of the low and the high coefficient byte
  function automatic logic [17:0] low_operand(logic [15:0] value, logic split_mode);
    return split_mode ? {{10{value[7]}}, value[7:0]} : {{2{value[15]}}, value};
  endfunction

  function automatic logic [17:0] high_operand(logic [15:0] value, logic split_mode);
    return split_mode ? {value[15], value[15:8], 9'd0} : {{2{value[15]}}, value};
  endfunction

  logic [17:0] low_re;
  logic [17:0] high_re;
  logic [17:0] low_im;
  logic [17:0] high_im;

  assign low_re = low_operand(sample_re, split);
  assign high_re = high_operand(sample_re, split);
  assign low_im = low_operand(sample_im, split);
  assign high_im = high_operand(sample_im, split);

  // coefficient digits
  logic [7:0] one_re;
  logic [7:0] two_re;
  logic [7:0] negative_re;
  logic [7:0] one_im;
  logic [7:0] two_im;
  logic [7:0] negative_im;
  logic [7:0] negative_im_negated;

  pe_booth u_booth_re (
    .split(split),
    .coefficient(coef_re),
    .one(one_re),
    .two(two_re),
    .negative(negative_re)
  );

  pe_booth u_booth_im (
    .split(split),
    .coefficient(coef_im),
    .one(one_im),
    .two(two_im),
    .negative(negative_im)
  );

  // a negated zero digit gives an inverted zero row, which its correction bit cancels
  assign negative_im_negated = ~negative_im;

  // Partial product row of digit k. A negative row is inverted here and completed by its
  // correction bit. The sign extension is replaced by the inverted sign bit and the constant
  // SIGN_OFFSET. In split mode the rows of the low byte end at bit 16 and those of the high byte
  // start at bit 17.
  function automatic logic [33:0] booth_row(logic [17:0] operand, logic one, logic two, logic negative, int k, logic split_mode);
    logic [18:0] selected;
    logic [18:0] inverted;
    logic [18:0] row;
    selected = ({19{one}} & {operand[17], operand}) | ({19{two}} & {operand, 1'b0});
    inverted = selected ^ {19{negative}};
    if (k < 4) begin
      row = {~inverted[18] & ~split_mode, inverted[17:10] & {8{~split_mode}}, inverted[9] ^ split_mode, inverted[8:0]};
    end else begin
      row = {~inverted[18], inverted[17:9], inverted[8:0] & {9{~split_mode}}};
    end
    return 34'(row) << (2 * k);
  endfunction

  // correction bits of the inverted rows, at the lowest bit of each row's inverted span
  function automatic logic [33:0] correction(logic [7:0] negative, logic split_mode);
    logic [33:0] value;
    value = '0;
    for (int k = 0; k < 8; k++) begin
      if (k < 4 || !split_mode) begin
        value[2*k] = negative[k];
      end else begin
        value[2*k+9] = negative[k];
      end
    end
    return value;
  endfunction

  function automatic logic [33:0] sign_offset(logic split_mode);
    logic [33:0] low;
    logic [33:0] high;
    low = '0;
    high = '0;
    for (int k = 0; k < 8; k++) begin
      if (split_mode && k < 4) begin
        low = low - (34'd2 << (2 * k + 9));
      end else begin
        high = high - (34'd2 << (2 * k + 18));
      end
    end
    return split_mode ? {high[33:17], low[16:0]} : high;
  endfunction

  localparam logic [33:0] SIGN_OFFSET_WIDE = sign_offset(1'b0);
  localparam logic [33:0] SIGN_OFFSET_SPLIT = sign_offset(1'b1);

  logic [33:0] sign_offset_row;

  assign sign_offset_row = split ? SIGN_OFFSET_SPLIT : SIGN_OFFSET_WIDE;

  // rows of each component: 8 for each factor pair, 2 correction rows and the offset
  logic [18:0][33:0] rows_re;
  logic [18:0][33:0] rows_im;

  for (genvar k = 0; k < 8; k++) begin : g_row
    if (k < 4) begin : g_low
      assign rows_re[k] = booth_row(low_re, one_re[k], two_re[k], negative_re[k], k, split);
      assign rows_re[8+k] = booth_row(low_im, one_im[k], two_im[k], negative_im_negated[k], k, split);
      assign rows_im[k] = booth_row(low_re, one_im[k], two_im[k], negative_im[k], k, split);
      assign rows_im[8+k] = booth_row(low_im, one_re[k], two_re[k], negative_re[k], k, split);
    end else begin : g_high
      assign rows_re[k] = booth_row(high_re, one_re[k], two_re[k], negative_re[k], k, split);
      assign rows_re[8+k] = booth_row(high_im, one_im[k], two_im[k], negative_im_negated[k], k, split);
      assign rows_im[k] = booth_row(high_re, one_im[k], two_im[k], negative_im[k], k, split);
      assign rows_im[8+k] = booth_row(high_im, one_re[k], two_re[k], negative_re[k], k, split);
    end
  end

  assign rows_re[16] = correction(negative_re, split);
  assign rows_re[17] = correction(negative_im_negated, split);
  assign rows_re[18] = sign_offset_row;
  assign rows_im[16] = correction(negative_im, split);
  assign rows_im[17] = correction(negative_re, split);
  assign rows_im[18] = sign_offset_row;

  // carry-save reduction, 19 rows to 4 vectors in four levels
  logic [12:0][33:0] level1_re;
  logic [8:0][33:0] level2_re;
  logic [5:0][33:0] level3_re;
  logic [3:0][33:0] reduced_re;
  logic [12:0][33:0] level1_im;
  logic [8:0][33:0] level2_im;
  logic [5:0][33:0] level3_im;
  logic [3:0][33:0] reduced_im;

  pe_compress #(.INPUTS(19)) u_level1_re (.split(split), .in_vectors(rows_re), .out_vectors(level1_re));
  pe_compress #(.INPUTS(13)) u_level2_re (.split(split), .in_vectors(level1_re), .out_vectors(level2_re));
  pe_compress #(.INPUTS(9)) u_level3_re (.split(split), .in_vectors(level2_re), .out_vectors(level3_re));
  pe_compress #(.INPUTS(6)) u_level4_re (.split(split), .in_vectors(level3_re), .out_vectors(reduced_re));
  pe_compress #(.INPUTS(19)) u_level1_im (.split(split), .in_vectors(rows_im), .out_vectors(level1_im));
  pe_compress #(.INPUTS(13)) u_level2_im (.split(split), .in_vectors(level1_im), .out_vectors(level2_im));
  pe_compress #(.INPUTS(9)) u_level3_im (.split(split), .in_vectors(level2_im), .out_vectors(level3_im));
  pe_compress #(.INPUTS(6)) u_level4_im (.split(split), .in_vectors(level3_im), .out_vectors(reduced_im));

  // stage 1 registers, bits 16:0 in half 0 and bits 33:17 in half 1
  logic [3:0][16:0] reduced_re_low;
  logic [3:0][16:0] reduced_im_low;
  logic [3:0][16:0] reduced_re_high;
  logic [3:0][16:0] reduced_im_high;
  logic [3:0][16:0] partial_re_low;
  logic [3:0][16:0] partial_im_low;
  logic [3:0][16:0] partial_re_high;
  logic [3:0][16:0] partial_im_high;

  for (genvar v = 0; v < 4; v++) begin : g_vector
    assign reduced_re_low[v] = reduced_re[v][16:0];
    assign reduced_im_low[v] = reduced_im[v][16:0];
    assign reduced_re_high[v] = reduced_re[v][33:17];
    assign reduced_im_high[v] = reduced_im[v][33:17];
    assign partial_re[v] = {partial_re_high[v], partial_re_low[v]};
    assign partial_im[v] = {partial_im_high[v], partial_im_low[v]};
  end

  always_ff @(posedge half_clk[0]) begin
    if (rst) begin
      partial_re_low <= '0;
      partial_im_low <= '0;
    end else begin
      partial_re_low <= reduced_re_low;
      partial_im_low <= reduced_im_low;
    end
  end

  always_ff @(posedge half_clk[1]) begin
    if (rst) begin
      partial_re_high <= '0;
      partial_im_high <= '0;
    end else begin
      partial_re_high <= reduced_re_high;
      partial_im_high <= reduced_im_high;
    end
  end

endmodule
