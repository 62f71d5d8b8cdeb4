module pe_accumulate (
  input  logic [1:0]        half_clk,
  input  logic [1:0]        accumulate_clk,
  input  logic              rst,
  input  logic              split,
  input  logic [1:0]        first,
  input  logic [3:0][33:0]  partial_re,
  input  logic [3:0][33:0]  partial_im,
  output logic [47:0]       accumulator_re,
  output logic [47:0]       accumulator_im
);

  // carry-save reduction of the remaining vectors
  logic [2:0][33:0] merged_re;
  logic [1:0][33:0] pair_re;
  logic [2:0][33:0] merged_im;
  logic [1:0][33:0] pair_im;

  pe_compress #(.INPUTS(4)) u_merge_re (.split(split), .in_vectors(partial_re), .out_vectors(merged_re));
  pe_compress #(.INPUTS(3)) u_pair_re (.split(split), .in_vectors(merged_re), .out_vectors(pair_re));
  pe_compress #(.INPUTS(4)) u_merge_im (.split(split), .in_vectors(partial_im), .out_vectors(merged_im));
  pe_compress #(.INPUTS(3)) u_pair_im (.split(split), .in_vectors(merged_im), .out_vectors(pair_im));

  // Carry-propagate addition. The upper half's sum is chosen by the lower half's carry, which split
  // mode ignores. A sum with carry-in has an extra low bit of 1 in both operands so that it maps to one adder.
  logic [17:0] sum_re_low;
  logic [16:0] sum_re_plain;
  logic [16:0] sum_re_carried;
  logic [16:0] sum_re_high;
  logic [17:0] sum_im_low;
  logic [16:0] sum_im_plain;
  logic [16:0] sum_im_carried;
  logic [16:0] sum_im_high;

  assign sum_re_low = {1'b0, pair_re[0][16:0]} + {1'b0, pair_re[1][16:0]};
  assign sum_re_plain = pair_re[0][33:17] + pair_re[1][33:17];
  assign sum_re_carried = 17'(({pair_re[0][33:17], 1'b1} + {pair_re[1][33:17], 1'b1}) >> 1);
  assign sum_re_high = (~split & sum_re_low[17]) ? sum_re_carried : sum_re_plain;
  assign sum_im_low = {1'b0, pair_im[0][16:0]} + {1'b0, pair_im[1][16:0]};
  assign sum_im_plain = pair_im[0][33:17] + pair_im[1][33:17];
  assign sum_im_carried = 17'(({pair_im[0][33:17], 1'b1} + {pair_im[1][33:17], 1'b1}) >> 1);
  assign sum_im_high = (~split & sum_im_low[17]) ? sum_im_carried : sum_im_plain;

  // stage 2: complex product, one 34-bit value or two 17-bit values in split mode
  logic [16:0] combined_re_low;
  logic [16:0] combined_im_low;
  logic [16:0] combined_re_high;
  logic [16:0] combined_im_high;
  logic [33:0] combined_re;
  logic [33:0] combined_im;

  always_ff @(posedge half_clk[0]) begin
    if (rst) begin
      combined_re_low <= '0;
      combined_im_low <= '0;
    end else begin
      combined_re_low <= sum_re_low[16:0];
      combined_im_low <= sum_im_low[16:0];
    end
  end

  always_ff @(posedge half_clk[1]) begin
    if (rst) begin
      combined_re_high <= '0;
      combined_im_high <= '0;
    end else begin
      combined_re_high <= sum_re_high;
      combined_im_high <= sum_im_high;
    end
  end

  assign combined_re = {combined_re_high, combined_re_low};
  assign combined_im = {combined_im_high, combined_im_low};

  // stage 3: accumulators, 40 bits in 16-bit mode or 24 bits for each half in split mode
  logic [23:0] addend_re_low;
  logic [23:0] addend_re_high;
  logic [23:0] addend_im_low;
  logic [23:0] addend_im_high;

  always_comb begin
    if (split) begin
      addend_re_low = {{7{combined_re[16]}}, combined_re[16:0]};
      addend_re_high = {{7{combined_re[33]}}, combined_re[33:17]};
      addend_im_low = {{7{combined_im[16]}}, combined_im[16:0]};
      addend_im_high = {{7{combined_im[33]}}, combined_im[33:17]};
    end else begin
      addend_re_low = combined_re[23:0];
      addend_re_high = {{14{combined_re[33]}}, combined_re[33:24]};
      addend_im_low = combined_im[23:0];
      addend_im_high = {{14{combined_im[33]}}, combined_im[33:24]};
    end
  end

  // the first sample of a block loads the accumulator
  logic [23:0] base_re_low;
  logic [23:0] base_re_high;
  logic [23:0] base_im_low;
  logic [23:0] base_im_high;

  logic [23:0] accumulator_re_low;
  logic [23:0] accumulator_re_high;
  logic [23:0] accumulator_im_low;
  logic [23:0] accumulator_im_high;

  assign base_re_low = first[0] ? 24'd0 : accumulator_re_low;
  assign base_re_high = first[1] ? 24'd0 : accumulator_re_high;
  assign base_im_low = first[0] ? 24'd0 : accumulator_im_low;
  assign base_im_high = first[1] ? 24'd0 : accumulator_im_high;

  logic [24:0] next_re_low;
  logic [23:0] next_re_plain;
  logic [23:0] next_re_carried;
  logic [23:0] next_re_high;
  logic [24:0] next_im_low;
  logic [23:0] next_im_plain;
  logic [23:0] next_im_carried;
  logic [23:0] next_im_high;

  assign next_re_low = {1'b0, base_re_low} + {1'b0, addend_re_low};
  assign next_re_plain = base_re_high + addend_re_high;
  assign next_re_carried = 24'(({base_re_high, 1'b1} + {addend_re_high, 1'b1}) >> 1);
  assign next_re_high = (~split & next_re_low[24]) ? next_re_carried : next_re_plain;
  assign next_im_low = {1'b0, base_im_low} + {1'b0, addend_im_low};
  assign next_im_plain = base_im_high + addend_im_high;
  assign next_im_carried = 24'(({base_im_high, 1'b1} + {addend_im_high, 1'b1}) >> 1);
  assign next_im_high = (~split & next_im_low[24]) ? next_im_carried : next_im_plain;

  always_ff @(posedge accumulate_clk[0]) begin
    if (rst) begin
      accumulator_re_low <= '0;
      accumulator_im_low <= '0;
    end else begin
      accumulator_re_low <= next_re_low[23:0];
      accumulator_im_low <= next_im_low[23:0];
    end
  end

  always_ff @(posedge accumulate_clk[1]) begin
    if (rst) begin
      accumulator_re_high <= '0;
      accumulator_im_high <= '0;
    end else begin
      accumulator_re_high <= next_re_high;
      accumulator_im_high <= next_im_high;
    end
  end

  assign accumulator_re = {accumulator_re_high, accumulator_re_low};
  assign accumulator_im = {accumulator_im_high, accumulator_im_low};

endmodule
