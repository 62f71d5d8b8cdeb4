module pe_cmac (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        split,
  input  logic        running,
  input  logic [4:0]  shift,
  input  logic [7:0]  length,
  input  logic [15:0] coef_re,
  input  logic [15:0] coef_im,
  input  logic        restart,
  input  logic [3:0]  result_routed,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_valid,
  output logic [3:0]  in_ready,
  output logic [31:0] out_data,
  output logic [3:0]  out_valid,
  input  logic [3:0]  out_pop
);

  logic [3:0] buffer_ready;
  logic [1:0] advance;
  logic [1:0] sample_valid;
  logic [1:0] transfer;

  // the buffer's registered ready is the enable of each half's pipeline
  assign advance[0] = buffer_ready[0];
  assign advance[1] = buffer_ready[2];
  assign in_ready = buffer_ready;

  assign sample_valid[0] = split ? &in_valid[1:0] : &in_valid;
  assign sample_valid[1] = split ? &in_valid[3:2] : &in_valid;
  assign transfer = sample_valid & advance;

  logic [1:0] pipeline_clk;
  logic [1:0] accumulate_clk;
  logic [1:0] first_combined;
  logic [1:0] result_valid;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [7:0] count;
    logic first;
    logic last;
    logic emit;

    // block position
    assign first = count == 8'd0;
    assign last = count == length - 8'd1;
    assign emit = running | last;

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        count <= '0;
      end else if (transfer[h]) begin
        count <= last ? 8'd0 : count + 8'd1;
      end
    end

    // sample flags along the pipeline: partial products, complex product
    logic [1:0] valid_stage;
    logic [1:0] first_stage;
    logic [1:0] emit_stage;
    logic result_stage;

    always_ff @(posedge pipeline_clk[h]) begin
      if (rst) begin
        valid_stage <= '0;
        first_stage <= '0;
        emit_stage <= '0;
        result_stage <= 1'b0;
      end else begin
        valid_stage <= {valid_stage[0], sample_valid[h]};
        first_stage <= {first_stage[0], first};
        emit_stage <= {emit_stage[0], emit};
        result_stage <= valid_stage[1] & emit_stage[1];
      end
    end

    assign first_combined[h] = first_stage[1];
    assign result_valid[h] = result_stage;

    // clock gates, reset included so that it reaches gated registers
    clock_gate u_pipeline_gate (
      .clk(clk),
      .enable(advance[h] | rst),
      .test_enable(test_enable),
      .gated_clk(pipeline_clk[h])
    );

    clock_gate u_accumulate_gate (
      .clk(clk),
      .enable((advance[h] & valid_stage[1]) | rst),
      .test_enable(test_enable),
      .gated_clk(accumulate_clk[h])
    );
  end

  // multiply
  logic [3:0][33:0] partial_re;
  logic [3:0][33:0] partial_im;

  pe_products u_products (
    .half_clk(pipeline_clk),
    .rst(rst),
    .split(split),
    .in_data(in_data),
    .coef_re(coef_re),
    .coef_im(coef_im),
    .partial_re(partial_re),
    .partial_im(partial_im)
  );

  // combine and accumulate
  logic [47:0] accumulator_re;
  logic [47:0] accumulator_im;

  pe_accumulate u_accumulate (
    .half_clk(pipeline_clk),
    .accumulate_clk(accumulate_clk),
    .rst(rst),
    .split(split),
    .first(first_combined),
    .partial_re(partial_re),
    .partial_im(partial_im),
    .accumulator_re(accumulator_re),
    .accumulator_im(accumulator_im)
  );

  // round and saturate
  logic [49:0] shifted_re;
  logic [49:0] shifted_im;

  pe_shift u_shift_re (
    .split(split),
    .shift(shift),
    .value(accumulator_re),
    .shifted(shifted_re)
  );

  pe_shift u_shift_im (
    .split(split),
    .shift(shift),
    .value(accumulator_im),
    .shifted(shifted_im)
  );

  logic [15:0] wide_re;
  logic [15:0] wide_im;
  logic [7:0] narrow_re [2];
  logic [7:0] narrow_im [2];

  pe_saturate #(.INPUT_WIDTH(40), .OUTPUT_WIDTH(16)) u_saturate_re (
    .value(shifted_re[40:1]),
    .round(shifted_re[0]),
    .result(wide_re)
  );

  pe_saturate #(.INPUT_WIDTH(40), .OUTPUT_WIDTH(16)) u_saturate_im (
    .value(shifted_im[40:1]),
    .round(shifted_im[0]),
    .result(wide_im)
  );

  for (genvar h = 0; h < 2; h++) begin : g_narrow
    pe_saturate #(.INPUT_WIDTH(24), .OUTPUT_WIDTH(8)) u_saturate_re (
      .value(shifted_re[25*h+1 +: 24]),
      .round(shifted_re[25*h]),
      .result(narrow_re[h])
    );

    pe_saturate #(.INPUT_WIDTH(24), .OUTPUT_WIDTH(8)) u_saturate_im (
      .value(shifted_im[25*h+1 +: 24]),
      .round(shifted_im[25*h]),
      .result(narrow_im[h])
    );
  end

  logic [31:0] result;

  assign result = split ? {narrow_im[1], narrow_re[1], narrow_im[0], narrow_re[0]} : {wide_im, wide_re};

  // The buffer keeps its ready across a commit. The commit empties the PE
  // port's output register, so no sample meets a ready of the old routes.
  chan_fifo #(.DEPTH(2)) u_buffer (
    .clk(clk),
    .rst(rst),
    .rst_next(1'b0),
    .test_enable(test_enable),
    .commit(1'b0),
    .width(split ? puffin_pkg::WIDTH_16 : puffin_pkg::WIDTH_32),
    .routed(result_routed),
    .in_data(result),
    .in_valid({{2{result_valid[1]}}, {2{result_valid[0]}}}),
    .in_ready(buffer_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .pop(out_pop)
  );

endmodule
