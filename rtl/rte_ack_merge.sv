module rte_ack_merge
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // acknowledgment port
  input  logic ack_valid,
  input  logic [ACK_BITS-1:0] ack_data,
  output logic ack_credit,

  // operations from decode
  input  logic open_valid,
  input  logic [5:0] open_context,
  input  logic [7:0] open_generation,
  input  logic [9:0] open_count,
  input  logic [31:0] open_cookie,
  output logic open_taken,
  input  logic finish_valid,
  input  logic [5:0] finish_context,
  input  logic [9:0] finish_discard,
  input  logic finish_mismatch,
  input  logic finish_truncated,
  output logic finish_taken,
  input  logic error_valid,
  input  logic [7:0] error_cause,
  input  logic [5:0] error_context,
  input  logic [31:0] error_cookie,
  output logic error_taken,

  // initialise operations from the table writer
  input  logic init_valid,
  input  logic [6:0] init_pair,
  input  logic [5:0] init_context,
  input  logic [8:0] init_index,
  input  logic [15:0] init_even_length,
  input  logic [15:0] init_odd_length,
  input  logic init_odd_used,
  output logic init_ready,
  output logic init_late,

  // contexts and extent pool
  input  logic [CONTEXTS-1:0] context_valid,
  output logic close_valid,
  output logic [5:0] close_context,
  input  logic [EXTENT_PAIRS-1:0] free,
  input  logic [EXTENT_PAIRS-1:0][2:0] link_state,
  output logic retire_valid,
  output logic [6:0] retire_pair,
  output logic applied_valid,
  output logic [5:0] applied_context,
  output logic [7:0] applied_generation,

  // byte counts (C) and acknowledgment contexts (B)
  output logic c_read,
  output logic [6:0] c_read_address,
  input  logic [63:0] c_read_data,
  output logic c_write,
  output logic [6:0] c_write_address,
  output logic [63:0] c_write_data,
  output logic [63:0] c_write_mask,
  output logic b_read,
  output logic [5:0] b_read_address,
  input  logic [63:0] b_read_data,
  output logic b_write,
  output logic [5:0] b_write_address,
  output logic [63:0] b_write_data,

  // completion port
  input  logic cpl_credit,
  output logic cpl_valid,
  output logic [CPL_BITS-1:0] cpl_data,

  output logic idle
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_OPEN = 2'd1;
  localparam logic [1:0] OP_FINISH = 2'd2;
  localparam logic [1:0] OP_ACK = 2'd3;
  localparam int QUEUE_DEPTH = 4;

  // acknowledgment queue
  logic head_valid;
  logic [ACK_BITS-1:0] head;
  logic queue_empty;

  // initialise slot
  logic init_held;
  logic [6:0] init_pair_q;
  logic [63:0] init_word;
  logic init_write;

  // admission
  logic space;
  logic take_open;
  logic take_finish;
  logic take_ack;

  // modify stage
  logic [1:0] d_op;
  logic [1:0] d_mask;
  logic [5:0] d_context;
  logic [49:0] d_data;
  logic d_ack;
  logic [63:0] c_word;
  logic [63:0] b_word;

  logic [7:0] ack_generation;
  logic [6:0] ack_pair;
  logic ack_half;
  logic [8:0] ack_index;
  logic [12:0] ack_length;
  logic [1:0] ack_status;
  logic [31:0] count_half;
  logic partner_live;
  logic context_open;
  logic generation_ok;
  logic pair_held;
  logic in_transfer;
  logic length_ok;
  logic fits;
  logic retired;
  logic applied;
  logic [7:0] cause;
  logic [31:0] new_half;
  logic [63:0] ack_word;
  logic [9:0] outstanding;
  logic [9:0] outstanding_after;
  logic remote_after;
  logic mismatch_after;
  logic truncated_after;
  logic complete;
  logic [63:0] b_new;

  // forwarding registers: the write of the previous cycle
  logic lwc_valid;
  logic [6:0] lwc_pair;
  logic [63:0] lwc_data;
  logic lwb_valid;
  logic [5:0] lwb_context;
  logic [63:0] lwb_data;

  // completion queue and port
  logic [1:0] record_kind;
  logic [7:0] record_status;
  logic [31:0] record_data;
  logic push;
  logic [47:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_used;
  logic [2:0] credits;
  logic send_queue;
  logic send_error;
  logic prefer_error;
  logic [47:0] queue_head;

  rte_ack_queue u_queue (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_credit(ack_credit),
    .head_valid(head_valid),
    .head_data(head),
    .head_pop(take_ack),
    .empty(queue_empty)
  );

  // the initialise slot takes the write port whenever the modify stage holds no acknowledgment
  assign d_ack = d_op == OP_ACK;
  assign init_write = init_held && !d_ack;
  assign init_ready = !init_held || init_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_held <= 1'b0;
    end
    else if (init_valid) begin
      init_held <= 1'b1;
    end
    else if (init_write) begin
      init_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_valid) begin
      init_pair_q <= init_pair;
      init_word <= {init_odd_used, init_index + 9'd1, init_context, init_odd_length, 1'b1, init_index, init_context, init_even_length};
    end
  end

  // admission, where an acknowledgment waits one cycle when the initialise slot lost the port last time
  assign space = queue_used + {2'd0, d_op != OP_NONE} < 3'(QUEUE_DEPTH);
  assign take_open = open_valid;
  assign take_finish = !open_valid && finish_valid && space;
  assign take_ack = !open_valid && !finish_valid && head_valid && space && !(init_held && d_ack);

  // an initialise operation taken now waits a cycle behind this acknowledgment
  assign init_late = take_ack;

  assign open_taken = take_open;
  assign finish_taken = take_finish;

  assign c_read = take_ack;
  assign c_read_address = head[23:17];
  assign b_read = take_ack || take_finish;
  assign b_read_address = take_ack ? head[7:2] : finish_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_op <= OP_NONE;
    end
    else if (take_open) begin
      d_op <= OP_OPEN;
    end
    else if (take_finish) begin
      d_op <= OP_FINISH;
    end
    else if (take_ack) begin
      d_op <= OP_ACK;
    end
    else begin
      d_op <= OP_NONE;
    end
  end

  // write mask by half from a register, as the mask pins are wide loads
  always_ff @(posedge clk) begin
    d_mask <= {!(take_ack && !head[16]), !(take_ack && head[16])};
  end

  always_ff @(posedge clk) begin
    if (take_open) begin
      d_context <= open_context;
      d_data <= {open_generation, open_count, open_cookie};
    end
    else if (take_finish) begin
      d_context <= finish_context;
      d_data <= {38'd0, finish_discard, finish_mismatch, finish_truncated};
    end
    else if (take_ack) begin
      d_context <= head[7:2];
      d_data <= {2'd0, head};
    end
  end

  // modify stage: read data to write data in one cycle
  assign c_word = (lwc_valid && lwc_pair == ack_pair) ? lwc_data : c_read_data;
  assign b_word = (lwb_valid && lwb_context == d_context) ? lwb_data : b_read_data;

  assign ack_generation = d_data[15:8];
  assign ack_pair = d_data[23:17];
  assign ack_half = d_data[16];
  assign ack_index = d_data[32:24];
  assign ack_length = d_data[45:33];
  assign ack_status = d_data[47:46];

  assign count_half = ack_half ? c_word[63:32] : c_word[31:0];
  assign partner_live = ack_half ? c_word[31] : c_word[63];

  // the valid bit is set a cycle before the open reaches B, and B still holds the previous generation until then,
  // so the context counts as free while its open waits in decode's slot
  assign context_open = context_valid[d_context] && !(open_valid && open_context == d_context);
  assign generation_ok = b_word[7:0] == ack_generation;
  assign pair_held = !free[ack_pair] && link_state[ack_pair] != LINK_UNWRITTEN && link_state[ack_pair] != LINK_CANCELLED;
  assign in_transfer = pair_held && count_half[31] && count_half[21:16] == d_context && count_half[30:22] == ack_index;
  assign length_ok = ack_length != 13'd0;
  assign fits = {3'd0, ack_length} <= count_half[15:0];
  assign retired = {3'd0, ack_length} == count_half[15:0];
  assign applied = context_open && generation_ok && in_transfer && length_ok && fits;

  always_comb begin
    if (!context_open) begin
      cause = CAUSE_CONTEXT_FREE;
    end
    else if (!generation_ok) begin
      cause = CAUSE_STALE_GENERATION;
    end
    else if (!in_transfer) begin
      cause = CAUSE_NOT_IN_TRANSFER;
    end
    else if (!length_ok) begin
      cause = CAUSE_BAD_ACK_LENGTH;
    end
    else begin
      cause = CAUSE_COUNT_UNDERFLOW;
    end
  end

  assign new_half = {!retired, count_half[30:16], count_half[15:0] - {3'd0, ack_length}};
  assign ack_word = ack_half ? {new_half, c_word[31:0]} : {c_word[63:32], new_half};

  // acknowledgment context: [7:0] generation, [17:8] extents not retired, [49:18] cookie,
  // [50] length mismatch, [51] remote error, [52] fully decoded, [53] truncated
  assign outstanding = b_word[17:8];

  always_comb begin
    case (d_op)
      OP_FINISH: begin
        outstanding_after = outstanding - d_data[11:2];
      end
      OP_ACK: begin
        outstanding_after = retired ? outstanding - 10'd1 : outstanding;
      end
      default: begin
        outstanding_after = outstanding;
      end
    endcase
  end

  assign remote_after = b_word[51] || (d_ack && ack_status != 2'd0);
  assign mismatch_after = d_op == OP_FINISH ? d_data[1] : b_word[50];
  assign truncated_after = d_op == OP_FINISH ? d_data[0] : b_word[53];

  always_comb begin
    case (d_op)
      OP_OPEN: begin
        b_new = {10'd0, 4'd0, d_data[31:0], d_data[41:32], d_data[49:42]};
        complete = 1'b0;
      end
      OP_FINISH: begin
        b_new = {10'd0, truncated_after, 1'b1, remote_after, mismatch_after, b_word[49:18], outstanding_after, b_word[7:0]};
        complete = outstanding_after == 10'd0;
      end
      OP_ACK: begin
        b_new = {10'd0, b_word[53:52], remote_after, b_word[50:18], outstanding_after, b_word[7:0]};
        complete = applied && retired && outstanding == 10'd1 && b_word[52];
      end
      default: begin
        b_new = b_word;
        complete = 1'b0;
      end
    endcase
  end

  // write ports
  assign c_write = (d_ack && applied) || init_write;
  assign c_write_address = d_ack ? ack_pair : init_pair_q;
  assign c_write_data = d_ack ? ack_word : init_word;
  assign c_write_mask = {{32{d_mask[1]}}, {32{d_mask[0]}}};
  assign b_write = (d_ack && applied) || d_op == OP_OPEN || d_op == OP_FINISH;
  assign b_write_address = d_context;
  assign b_write_data = b_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      lwc_valid <= 1'b0;
      lwb_valid <= 1'b0;
    end
    else begin
      lwc_valid <= c_write;
      lwb_valid <= b_write;
    end
  end

  always_ff @(posedge clk) begin
    lwc_pair <= c_write_address;
    lwc_data <= c_write_data;
    lwb_context <= b_write_address;
    lwb_data <= b_write_data;
  end

  // retire the pair when its partner has retired too, and close the context on its completion
  assign retire_valid = d_ack && applied && retired && !partner_live;
  assign retire_pair = ack_pair;
  assign close_valid = complete;
  assign close_context = d_context;
  assign applied_valid = d_ack && applied;
  assign applied_context = d_context;
  assign applied_generation = ack_generation;

  always_comb begin
    if (d_ack && !applied) begin
      record_kind = CPL_ERROR;
      record_status = cause;
      record_data = d_data[47:16];
    end
    else if (truncated_after) begin
      record_kind = CPL_ERROR;
      record_status = CAUSE_ZERO_LENGTH_EXTENT;
      record_data = b_word[49:18];
    end
    else begin
      record_kind = CPL_TRANSFER;
      record_status = {6'd0, remote_after, mismatch_after};
      record_data = b_word[49:18];
    end
  end

  assign push = (d_ack && !applied) || complete;

  // completion queue
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end
    else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (send_queue) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_used <= queue_used + {2'd0, push} - {2'd0, send_queue};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= {record_kind, record_status, d_context, record_data};
    end
  end

  // completion port, shared with the error completions of decode
  assign send_queue = credits != 3'd0 && queue_used != 3'd0 && !(error_valid && prefer_error);
  assign send_error = credits != 3'd0 && error_valid && !send_queue;
  assign error_taken = send_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(CPL_CREDITS);
      prefer_error <= 1'b0;
      cpl_valid <= 1'b0;
    end
    else begin
      credits <= credits - {2'd0, send_queue || send_error} + {2'd0, cpl_credit};
      if (send_queue || send_error) begin
        prefer_error <= send_queue;
      end
      cpl_valid <= send_queue || send_error;
    end
  end

  always_ff @(posedge clk) begin
    if (send_queue) begin
      cpl_data <= {14'd0, queue_head[47:46], queue_head[45:38], queue_head[37:32], 2'd0, queue_head[31:0]};
    end
    else if (send_error) begin
      cpl_data <= {14'd0, CPL_ERROR, error_cause, error_context, 2'd0, error_cookie};
    end
  end

  assign idle = queue_empty && !init_held && d_op == OP_NONE && queue_used == 3'd0 && !cpl_valid;

`ifndef SYNTHESIS
  // gate-level runs start from random state, so the checks wait for the first reset
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // an initialise operation loses the port at most once in a row
  init_waits_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !($past(init_held && d_ack) && d_ack));
  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(push && queue_used == 3'(QUEUE_DEPTH)));
  credits_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) credits <= 3'(CPL_CREDITS));
  init_not_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(init_valid && init_held && !init_write));
`endif

endmodule
