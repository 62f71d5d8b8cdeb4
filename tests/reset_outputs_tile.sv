`timescale 1ns/1ps

module reset_outputs_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0][31:0] in_data = '0;
  logic [3:0][3:0] in_valid = '0;
  logic [3:0][3:0] out_ready = '0;
  logic [7:0] cfg_in_data = '0;
  logic cfg_shift = 1'b0;
  logic cfg_commit = 1'b0;
  logic [3:0][3:0] in_ready;
  logic [3:0][31:0] out_data;
  logic [3:0][3:0] out_valid;
  logic [7:0] cfg_out_data;
  logic [3:0] scan_out;

  tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .n_in_data(in_data[0]),
    .n_in_valid(in_valid[0]),
    .n_in_ready(in_ready[0]),
    .n_out_data(out_data[0]),
    .n_out_valid(out_valid[0]),
    .n_out_ready(out_ready[0]),
    .e_in_data(in_data[1]),
    .e_in_valid(in_valid[1]),
    .e_in_ready(in_ready[1]),
    .e_out_data(out_data[1]),
    .e_out_valid(out_valid[1]),
    .e_out_ready(out_ready[1]),
    .s_in_data(in_data[2]),
    .s_in_valid(in_valid[2]),
    .s_in_ready(in_ready[2]),
    .s_out_data(out_data[2]),
    .s_out_valid(out_valid[2]),
    .s_out_ready(out_ready[2]),
    .w_in_data(in_data[3]),
    .w_in_valid(in_valid[3]),
    .w_in_ready(in_ready[3]),
    .w_out_data(out_data[3]),
    .w_out_valid(out_valid[3]),
    .w_out_ready(out_ready[3]),
    .cfg_in_data(cfg_in_data),
    .cfg_shift(cfg_shift),
    .cfg_commit(cfg_commit),
    .cfg_out_data(cfg_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // the control outputs: valid and ready of every lane, the ring and the scan outputs
  wire [59:0] control = {in_ready, out_valid, cfg_out_data, scan_out};

  int seed = 1;
  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ((^control) === 1'bx) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR %0.3f ns: unknown control output", $realtime);
          $display("  in_ready %b out_valid %b cfg_out_data %b scan_out %b", in_ready, out_valid, cfg_out_data, scan_out);
        end
      end
    end
  end

  // Random traffic and ring activity, so that random configurations are
  // committed and their outputs checked too.
  task automatic random_inputs();
    for (int p = 0; p < 4; p++) begin
      in_data[p] = $urandom(seed);
      in_valid[p] = 4'($urandom(seed));
      out_ready[p] = 4'($urandom(seed));
    end
    cfg_in_data = 8'($urandom(seed));
    cfg_shift = ($urandom(seed) % 4) != 0;
    cfg_commit = ($urandom(seed) % 64) == 0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));

    // the minimum reset from an unknown state
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      random_inputs();
    end
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (CYCLES) begin
      @(negedge clk);
      random_inputs();
    end

    // a second reset in mid-traffic
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      random_inputs();
    end
    rst_n = 1'b1;
    repeat (CYCLES) begin
      @(negedge clk);
      random_inputs();
    end

    if (errors == 0) begin
      $display("RESET PASS outputs=%0d cycles=%0d unknown_cycles=0", $bits(control), checked);
    end else begin
      $display("RESET FAIL outputs=%0d cycles=%0d unknown_cycles=%0d", $bits(control), checked, errors);
    end
    $finish;
  end

endmodule
