module apb_slave (
  input  logic        pclk,
  input  logic        reset_n,

  input  logic        psel,
  // an access starts at psel, so the phase and the byte offset are not needed
  // verilator lint_off UNUSEDSIGNAL
  input  logic        penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        answer,
  input  logic [31:0] answer_data,
  input  logic        answer_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } step_t;

  step_t step;

  logic answer_sync;

  sync_cell u_answer_sync (
    .clk(pclk),
    .d(answer),
    .q(answer_sync)
  );

  // a new request only once the previous answer has returned to 0
  logic start;

  assign start = step == IDLE && psel && !answer_sync;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      step <= IDLE;
      request <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (start) begin
            step <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (answer_sync) begin
            step <= DONE;
            request <= 1'b0;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // the request fields stay put for one cycle after a reset lowers the request, while the clk side may still sample them
  always_ff @(posedge pclk) begin
    if (!reset_n && !request) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_strobe <= '0;
    end else if (reset_n && start) begin
      request_write <= pwrite;
      request_address <= paddr[11:2];
      request_data <= pwdata;
      request_strobe <= pstrb;
    end
  end

  // the answer is held by the clk side until the request falls
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
      pready <= 1'b0;
    end else begin
      pready <= step == WAIT && answer_sync;
      if (step == WAIT && answer_sync) begin
        prdata <= answer_data;
        pslverr <= answer_error;
      end
    end
  end

endmodule
