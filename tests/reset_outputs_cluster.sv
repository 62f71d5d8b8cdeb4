`timescale 1ns/1ps

module reset_outputs_tb;

  localparam int CLK_RESET_CYCLES = 4;
  localparam int PCLK_RESET_CYCLES = 4;
  localparam int CYCLES = 300;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pwr_req = 1'b0;
  logic pwr_good = 1'b0;
  logic pwr_ack;
  logic [127:0] ch_n_in_data = '0;
  logic [15:0] ch_n_in_valid = '0;
  logic [15:0] ch_n_in_ready;
  logic [127:0] ch_n_out_data;
  logic [15:0] ch_n_out_valid;
  logic [15:0] ch_n_out_ready = '0;
  logic [127:0] ch_s_in_data = '0;
  logic [15:0] ch_s_in_valid = '0;
  logic [15:0] ch_s_in_ready;
  logic [127:0] ch_s_out_data;
  logic [15:0] ch_s_out_valid;
  logic [15:0] ch_s_out_ready = '0;
  logic [63:0] ch_e_in_data = '0;
  logic [7:0] ch_e_in_valid = '0;
  logic [7:0] ch_e_in_ready;
  logic [63:0] ch_e_out_data;
  logic [7:0] ch_e_out_valid;
  logic [7:0] ch_e_out_ready = '0;
  logic [63:0] ch_w_in_data = '0;
  logic [7:0] ch_w_in_valid = '0;
  logic [7:0] ch_w_in_ready;
  logic [63:0] ch_w_out_data;
  logic [7:0] ch_w_out_valid;
  logic [7:0] ch_w_out_ready = '0;
  logic [39:0] scan_out;

  cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(3'b000),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_req(pwr_req),
    .pwr_good(pwr_good),
    .pwr_ack(pwr_ack),
    .ch_n_in_data(ch_n_in_data),
    .ch_n_in_valid(ch_n_in_valid),
    .ch_n_in_ready(ch_n_in_ready),
    .ch_n_out_data(ch_n_out_data),
    .ch_n_out_valid(ch_n_out_valid),
    .ch_n_out_ready(ch_n_out_ready),
    .ch_s_in_data(ch_s_in_data),
    .ch_s_in_valid(ch_s_in_valid),
    .ch_s_in_ready(ch_s_in_ready),
    .ch_s_out_data(ch_s_out_data),
    .ch_s_out_valid(ch_s_out_valid),
    .ch_s_out_ready(ch_s_out_ready),
    .ch_e_in_data(ch_e_in_data),
    .ch_e_in_valid(ch_e_in_valid),
    .ch_e_in_ready(ch_e_in_ready),
    .ch_e_out_data(ch_e_out_data),
    .ch_e_out_valid(ch_e_out_valid),
    .ch_e_out_ready(ch_e_out_ready),
    .ch_w_in_data(ch_w_in_data),
    .ch_w_in_valid(ch_w_in_valid),
    .ch_w_in_ready(ch_w_in_ready),
    .ch_w_out_data(ch_w_out_data),
    .ch_w_out_valid(ch_w_out_valid),
    .ch_w_out_ready(ch_w_out_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // the control outputs: valid and ready of every boundary lane, pwr_ack, the APB answer and the scan outputs
  wire [138:0] control = {ch_n_in_ready, ch_n_out_valid, ch_s_in_ready, ch_s_out_valid, ch_e_in_ready, ch_e_out_valid,
                          ch_w_in_ready, ch_w_out_valid, pwr_ack, apb_pready, apb_pslverr, scan_out};

  int seed = 1;
  int clk_reset_cycles = CLK_RESET_CYCLES;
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
          $display("  ch_n %b %b ch_s %b %b", ch_n_in_ready, ch_n_out_valid, ch_s_in_ready, ch_s_out_valid);
          $display("  ch_e %b %b ch_w %b %b", ch_e_in_ready, ch_e_out_valid, ch_w_in_ready, ch_w_out_valid);
          $display("  pwr_ack %b apb_pready %b apb_pslverr %b scan_out %b", pwr_ack, apb_pready, apb_pslverr, scan_out);
        end
      end
    end
  end

  // random boundary traffic, which no stage takes while the array is off
  always @(negedge clk) begin
    ch_n_in_data <= {$urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed)};
    ch_s_in_data <= {$urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed)};
    ch_e_in_data <= {$urandom(seed), $urandom(seed)};
    ch_w_in_data <= {$urandom(seed), $urandom(seed)};
    ch_n_in_valid <= 16'($urandom(seed));
    ch_s_in_valid <= 16'($urandom(seed));
    ch_e_in_valid <= 8'($urandom(seed));
    ch_w_in_valid <= 8'($urandom(seed));
    ch_n_out_ready <= 16'($urandom(seed));
    ch_s_out_ready <= 16'($urandom(seed));
    ch_e_out_ready <= 8'($urandom(seed));
    ch_w_out_ready <= 8'($urandom(seed));
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_reset_cycles=%d", clk_reset_cycles));

    // Power-on from an unknown state, the array off: both resets at least at
    // their minimum length, and rst_n held until presetn has been low for its
    // minimum, as the interface requires at power-on.
    fork
      begin
        repeat (clk_reset_cycles) @(negedge clk);
        wait (presetn);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PCLK_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    checking = 1'b1;

    // accesses on the APB while the boundary sees traffic
    apb_access(1'b0, ADDR_ID, '0);
    apb_access(1'b0, ADDR_STATUS, '0);
    apb_access(1'b1, 12'h400, $urandom(seed));
    apb_access(1'b0, 12'h400, '0);
    apb_access(1'b0, 12'h0F0, '0);
    repeat (CYCLES) @(negedge clk);

    if (errors == 0) begin
      $display("RESET PASS outputs=%0d cycles=%0d unknown_cycles=0", $bits(control), checked);
    end else begin
      $display("RESET FAIL outputs=%0d cycles=%0d unknown_cycles=%0d", $bits(control), checked, errors);
    end
    $finish;
  end

endmodule
