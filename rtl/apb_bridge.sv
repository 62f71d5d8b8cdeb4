module apb_bridge (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        answer,
  output logic [31:0] answer_data,
  output logic        answer_error,

  output logic        image_write,
  output logic [2:0]  image_tile,
  output logic [3:0]  image_word,
  output logic [3:0]  image_strobe,
  output logic [31:0] image_data,
  output logic        image_read,
  input  logic        image_grant,
  input  logic        image_done,
  input  logic [31:0] image_read_data,

  input  logic [3:0]  sequencer_state,
  input  logic        pwr_ack,
  input  logic        pwr_good,
  input  logic        pwr_req,
  input  logic        load_busy,
  input  logic        verify_failed,
  input  logic [8:0]  verify_count,
  output logic        reload_request
);

  localparam logic [31:0] ID_VALUE = 32'h5046_4301;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_VERIFY = 10'h003;
  localparam logic [2:0] IMAGE_BASE = 3'b010;
  localparam logic [3:0] IMAGE_WORDS = 4'd12;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    READ,
    READ_WAIT,
    ANSWER,
    HOLD
  } step_t;

  step_t step;

  logic request_sync;

  sync_cell u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  logic start;

  assign start = step == IDLE && request_sync && !answer;

  // the request is held stable by the APB side until the answer, so it is taken here without synchronizers
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_strobe <= '0;
    end else if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
      access_strobe <= request_strobe;
    end
  end

  // decode
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_verify;
  logic is_image;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      is_id <= 1'b0;
      is_ctrl <= 1'b0;
      is_status <= 1'b0;
      is_verify <= 1'b0;
      is_image <= 1'b0;
    end else if (step == DECODE) begin
      is_id <= access_address == ADDRESS_ID;
      is_ctrl <= access_address == ADDRESS_CTRL;
      is_status <= access_address == ADDRESS_STATUS;
      is_verify <= access_address == ADDRESS_VERIFY;
      is_image <= access_address[9:7] == IMAGE_BASE && access_address[3:0] < IMAGE_WORDS;
    end
  end

  assign image_tile = access_address[6:4];
  assign image_word = access_address[3:0];
  assign image_strobe = access_strobe;
  assign image_data = access_data;
  assign image_read = step == READ;

  // a write to the image is refused while the loader reads it
  assign image_write = step == EXECUTE && access_write && is_image && !load_busy;

  logic [31:0] register_data;
  logic        register_error;

  always_comb begin
    register_data = '0;
    register_error = 1'b0;
    if (access_write) begin
      register_error = !is_ctrl && !(is_image && !load_busy);
    end else if (is_id) begin
      register_data = ID_VALUE;
    end else if (is_status) begin
      register_data[3:0] = sequencer_state;
      register_data[4] = pwr_ack;
      register_data[5] = load_busy;
      register_data[6] = verify_failed;
      register_data[7] = pwr_good;
      register_data[8] = pwr_req;
    end else if (is_verify) begin
      register_data[8:0] = verify_count;
    end else if (!is_ctrl) begin
      register_error = 1'b1;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (start) begin
            step <= DECODE;
          end
        end
        DECODE: begin
          step <= EXECUTE;
        end
        EXECUTE: begin
          if (!access_write && is_image) begin
            step <= READ;
          end else begin
            step <= ANSWER;
          end
        end
        READ: begin
          if (image_grant) begin
            step <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (image_done) begin
            step <= ANSWER;
          end
        end
        ANSWER: begin
          step <= HOLD;
        end
        default: begin
          if (!request_sync) begin
            step <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reload_request <= 1'b0;
    end else begin
      reload_request <= step == EXECUTE && access_write && is_ctrl && access_strobe[0] && access_data[0];
    end
  end

  // an answer already given is held through a reset of this domain until the request falls, so a reset never cuts a handshake that the APB side may be completing
  always_ff @(posedge clk) begin
    if (!reset_n && !answer) begin
      answer_data <= '0;
      answer_error <= 1'b0;
    end else if (step == EXECUTE) begin
      answer_data <= register_data;
      answer_error <= register_error;
    end else if (step == READ_WAIT && image_done) begin
      answer_data <= image_read_data;
      answer_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      answer <= 1'b0;
    end else if (step == ANSWER && reset_n) begin
      answer <= 1'b1;
    end
  end

endmodule
