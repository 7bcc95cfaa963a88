module rte_config
  import rte_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,

  input  logic request_valid,
  input  logic [2*SLOT_BITS-1:0] request_data,
  input  logic request_start,
  output logic request_credit,

  output logic response_valid,
  output logic [CPL_BITS-1:0] response_data,
  input  logic response_credit,

  input  logic cts_error,
  input  logic ack_error,

  output logic mbist_start,
  input  logic mbist_done,
  input  logic mbist_refused,
  input  logic [BIST_FLAGS-1:0] mbist_flags,
  output logic resume,

  output logic idle
);

  localparam int RESPONSE_CREDIT_BITS = $clog2(RESPONSE_CREDITS + 1);

  // packet queue
  logic head_valid;
  logic [2*SLOT_BITS:0] head_data;
  logic head_take;
  logic queue_empty;

  rte_top_queue #(
    .WIDTH(2*SLOT_BITS + 1),
    .DEPTH(REQUEST_CREDITS)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .in_valid(request_valid),
    .in_data({request_start, request_data}),
    .out_valid(head_valid),
    .out_data(head_data),
    .out_take(head_take),
    .credit(request_credit),
    .empty(queue_empty)
  );

  // packet fields
  logic [SLOT_BITS-1:0] slot0;
  logic [SLOT_BITS-1:0] write_data;
  logic [3:0] kind;
  logic [7:0] tag;
  logic [7:0] address;
  logic start;
  logic is_write;
  logic is_read;

  assign start = head_data[2*SLOT_BITS];
  assign write_data = head_data[2*SLOT_BITS-1:SLOT_BITS];
  assign slot0 = head_data[SLOT_BITS-1:0];
  assign kind = slot0[31:28];
  assign tag = slot0[23:16];
  assign address = slot0[7:0];
  assign is_write = kind == KIND_CONFIG_WRITE;
  assign is_read = kind == KIND_CONFIG_READ;

  // response credits, counting the response already in the register
  logic [RESPONSE_CREDIT_BITS-1:0] response_credits;
  logic [RESPONSE_CREDIT_BITS-1:0] response_credits_next;
  logic response_credit_returned;
  logic can_respond;

  assign response_credits_next = response_credits
                               - RESPONSE_CREDIT_BITS'(response_valid)
                               + RESPONSE_CREDIT_BITS'(response_credit_returned);
  assign can_respond = response_credits_next != '0;

  // execution, one packet at a time in packet order
  logic mbist_pending;
  logic mbist_finished;
  logic mbist_refused_held;
  logic [BIST_FLAGS-1:0] mbist_flags_held;
  logic execute;
  logic finish;

  assign execute = head_valid & ~mbist_pending & can_respond;
  assign finish = mbist_finished & can_respond;
  assign head_take = execute;

  // registers
  logic [SLOT_BITS-1:0] scratch;
  logic [15:0] cts_errors;
  logic [15:0] ack_errors;
  logic [BIST_FLAGS-1:0] mbist_result;
  logic mbist_result_done;
  logic write_scratch;
  logic clear_cts_errors;
  logic clear_ack_errors;

  assign write_scratch = execute & is_write & (address == REG_SCRATCH);
  assign clear_cts_errors = execute & is_write & (address == REG_CTS_ERRORS);
  assign clear_ack_errors = execute & is_write & (address == REG_ACK_ERRORS);

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (write_scratch) begin
      scratch <= write_data;
    end
  end

  // a clear wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      cts_errors <= '0;
      ack_errors <= '0;
    end else begin
      if (clear_cts_errors) begin
        cts_errors <= '0;
      end else if (cts_error && cts_errors != 16'hFFFF) begin
        cts_errors <= cts_errors + 1'b1;
      end
      if (clear_ack_errors) begin
        ack_errors <= '0;
      end else if (ack_error && ack_errors != 16'hFFFF) begin
        ack_errors <= ack_errors + 1'b1;
      end
    end
  end

  // revision cells
  logic [7:0] revision;

  rte_revision u_revision (
    .revision(revision)
  );

  // decode
  logic [7:0] status;
  logic [SLOT_BITS-1:0] read_data;
  logic [1:0] response_kind;

  always_comb begin
    response_kind = CPL_CONFIG;
    status = CONFIG_OK;
    read_data = '0;
    if (is_read) begin
      case (address)
        REG_ID: read_data = {ID_BASE, revision};
        REG_SCRATCH: read_data = scratch;
        REG_CTS_ERRORS: read_data = {16'h0000, cts_errors};
        REG_ACK_ERRORS: read_data = {16'h0000, ack_errors};
        REG_MBIST_CONTROL: read_data = '0;
        REG_MBIST_RESULT: read_data = {{(SLOT_BITS - BIST_FLAGS - 1){1'b0}}, mbist_result_done, mbist_result};
        default: status = CONFIG_BAD_ADDRESS;
      endcase
    end else if (is_write) begin
      case (address)
        REG_SCRATCH: status = CONFIG_OK;
        REG_CTS_ERRORS: status = CONFIG_OK;
        REG_ACK_ERRORS: status = CONFIG_OK;
        REG_MBIST_CONTROL: status = write_data[0] ? CONFIG_OK : CONFIG_BAD_ADDRESS;
        default: status = CONFIG_BAD_ADDRESS;
      endcase
    end else begin
      response_kind = CPL_ERROR;
      status = CAUSE_BAD_KIND;
      read_data = slot0;
    end
  end

  // memory BIST hand-off
  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_pending <= 1'b0;
      mbist_finished <= 1'b0;
      mbist_start <= 1'b0;
      resume <= 1'b0;
    end else begin
      mbist_start <= execute & start;
      resume <= finish;
      if (execute && start) begin
        mbist_pending <= 1'b1;
      end else if (finish) begin
        mbist_pending <= 1'b0;
      end
      if (mbist_done) begin
        mbist_finished <= 1'b1;
      end else if (finish) begin
        mbist_finished <= 1'b0;
      end
    end
  end

  logic [7:0] start_tag;

  always_ff @(posedge clk) begin
    if (execute && start) begin
      start_tag <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_refused_held <= 1'b0;
      mbist_flags_held <= '0;
    end else if (mbist_done) begin
      mbist_refused_held <= mbist_refused;
      mbist_flags_held <= mbist_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_result <= '0;
    end else if (finish && !mbist_refused_held) begin
      mbist_result <= mbist_flags_held;
    end
  end

  // done flag, set in the cycle in which the result register takes a run's flags, so that a refused start leaves
  // it unchanged as it leaves the flags
  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_result_done <= 1'b0;
    end else if (finish && !mbist_refused_held) begin
      mbist_result_done <= 1'b1;
    end
  end

  // response register
  completion_t response;
  logic [7:0] finish_status;

  always_comb begin
    finish_status = CONFIG_OK;
    if (mbist_refused_held) begin
      finish_status = MBIST_REFUSED;
    end else if (mbist_flags_held != '0) begin
      finish_status = MBIST_FAILED;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= (execute & ~start) | finish;
    end
  end

  always_ff @(posedge clk) begin
    response.reserved <= '0;
    if (finish) begin
      response.kind <= CPL_CONFIG;
      response.status <= finish_status;
      response.tag <= start_tag;
      response.data <= mbist_refused_held ? '0 : {{(SLOT_BITS - BIST_FLAGS){1'b0}}, mbist_flags_held};
    end else begin
      response.kind <= response_kind;
      response.status <= status;
      response.tag <= tag;
      response.data <= read_data;
    end
  end

  assign response_data = response;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_credit_returned <= 1'b0;
      response_credits <= RESPONSE_CREDIT_BITS'(RESPONSE_CREDITS);
    end else begin
      response_credit_returned <= response_credit;
      response_credits <= response_credits_next;
    end
  end

  // quiet when every response has been taken
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= queue_empty
            & ~response_valid
            & ~response_credit_returned
            & (response_credits == RESPONSE_CREDIT_BITS'(RESPONSE_CREDITS));
    end
  end

`ifndef SYNTHESIS
  // gate-level runs start from random state, so the checks wait for the first reset
  bit reset_seen;
  int unsigned reset_length;

  initial begin
    reset_seen = 1'b0;
    reset_length = 0;
  end

  // a reset counts once it has lasted four cycles, longer than the random values that the reset pipeline
  // holds at power-up
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_length <= reset_length + 1;
      if (reset_length >= 3) begin
        reset_seen <= 1'b1;
      end
    end
    else begin
      reset_length <= 0;
    end
  end

  // one response for every packet, the start's when the test ends
  response_source: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (execute && !start) || finish |=> response_valid);
  response_cause: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    response_valid |-> $past((execute && !start) || finish));
  start_answered: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    execute && start |-> !mbist_pending);
  done_expected: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    mbist_done |-> mbist_pending && !mbist_finished);
  response_credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    response_credits <= RESPONSE_CREDIT_BITS'(RESPONSE_CREDITS));
  response_with_credit: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    response_valid |-> response_credits != '0);
`endif

endmodule
