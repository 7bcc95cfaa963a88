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
  output logic ack_waiting,

  // contexts and extent pool
  input  logic [CONTEXTS-1:0] context_valid,
  output logic close_valid,
  output logic [5:0] close_context,
  input  logic [EXTENT_PAIRS-1:0][1:0] retired,
  input  logic [EXTENT_PAIRS-1:0][2:0] link_state,
  output logic retire_valid,
  output logic [6:0] retire_pair,
  output logic retire_odd,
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

  localparam int QUEUE_DEPTH = 4;

  // Transfers served in turn return the acknowledgments of their odd extents back to back, each reserving B's write
  // port, so an open waits out such a run before it holds admission. A shorter wait costs admission cycles, the
  // acknowledgments back up and the runs grow.
  localparam int OPEN_WAIT = 16;

  // acknowledgment queue
  logic head_valid;
  logic [ACK_BITS-1:0] head;
  logic queue_empty;

  // initialise slot
  logic init_held;
  logic [6:0] init_pair_q;
  logic init_odd_used_q;
  logic [7:0] init_index_q;
  logic [5:0] init_context_q;
  logic [15:0] init_even_q;
  logic [15:0] init_odd_q;
  logic [63:0] init_word;
  logic init_write;
  logic init_lost;
  logic init_hold;
  logic init_clk;

  // admission
  logic space;
  logic finish_plain;
  logic finish_waits;
  logic open_hold;
  logic [4:0] open_waited;
  logic take_finish;
  logic take_ack;
  logic [6:0] head_pair;
  logic head_half;
  logic [2:0] head_state;
  logic [1:0] head_retired;
  logic open_write;

  // modify stage
  logic d_ack;
  logic d_finish;
  logic d_reserved;
  logic [1:0] d_retired;
  logic d_written;
  logic d_single;
  logic [5:0] d_context;
  logic [47:0] d_data;
  logic [63:0] c_word;
  logic take_load;
  logic take_clk;
  // the acknowledgment context leaves bits 52 and 63:54 zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] b_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0] ack_generation;
  logic [6:0] ack_pair;
  logic ack_half;
  logic [8:0] ack_index;
  logic [12:0] ack_length;
  logic [1:0] ack_status;
  logic [31:0] count_half;
  logic context_open;
  logic generation_ok;
  logic pair_held;
  logic in_transfer;
  logic length_ok;
  logic fits;
  logic retires;
  logic pair_retires;
  logic applied;
  logic [7:0] cause;
  logic [31:0] new_half;
  logic [63:0] ack_word;
  logic c_to_ack;
  logic [9:0] outstanding;
  logic [9:0] outstanding_after;
  logic remote_after;
  logic mismatch_after;
  logic truncated_after;
  logic complete;
  logic [63:0] b_new;

  // forwarding registers: the write of the previous cycle, whatever its source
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
  logic [QUEUE_DEPTH-1:0][47:0] queue;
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

  // initialise slot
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

  rte_clock_gate u_init_gate (
    .clk(clk),
    .enable(init_valid),
    .test_mode(test_mode),
    .gated_clk(init_clk)
  );

  always_ff @(posedge init_clk) begin
    init_pair_q <= init_pair;
    init_odd_used_q <= init_odd_used;
    init_index_q <= init_index[8:1];
    init_context_q <= init_context;
    init_even_q <= init_even_length;
    init_odd_q <= init_odd_length;
  end

  // a pair's first index is even, so the odd half's index only sets bit 0
  assign init_word = {init_odd_used_q, init_index_q, 1'b1, init_context_q, init_odd_q, 1'b1, init_index_q, 1'b0, init_context_q, init_even_q};

  // C's write port goes to an acknowledgment that leaves bytes, else to the initialise slot
  assign init_write = init_held && !c_to_ack;
  assign init_lost = init_held && c_to_ack;
  assign init_ready = !init_held || init_write;

  // a lost port holds admission for one cycle, which frees the port in the cycle after, so an initialise operation
  // waits at most two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      init_hold <= 1'b0;
    end
    else begin
      init_hold <= init_lost && !init_hold;
    end
  end

  // an open that has waited OPEN_WAIT cycles for B's write port holds admission while it still cannot be written
  always_ff @(posedge clk) begin
    if (rst) begin
      open_waited <= '0;
    end
    else if (!open_valid || open_write) begin
      open_waited <= '0;
    end
    else if (open_waited != 5'(OPEN_WAIT)) begin
      open_waited <= open_waited + 5'd1;
    end
  end

  assign open_hold = open_valid && open_waited == 5'(OPEN_WAIT) && !open_write;

  // admission, from registers only
  // a finish without mismatch or truncation changes nothing that is read, so it is dropped at once
  assign finish_plain = !finish_mismatch && !finish_truncated;
  assign finish_waits = finish_valid && !finish_plain;
  assign space = queue_used + {2'd0, d_ack || d_finish} < 3'(QUEUE_DEPTH);
  assign take_finish = finish_waits && !open_valid && space;
  assign take_ack = head_valid && space && !finish_waits && !init_hold && !open_hold
                  && !(open_valid && open_context == head[7:2]);

  assign finish_taken = (finish_valid && finish_plain) || take_finish;
  assign ack_waiting = head_valid;

  assign c_read = take_ack;
  assign c_read_address = head[23:17];
  assign b_read = take_ack || take_finish;
  assign b_read_address = take_finish ? finish_context : head[7:2];

  // flags and link state of the head's pair, with the retirement of the modify stage at this edge
  assign head_pair = head[23:17];
  assign head_half = head[16];
  assign head_state = link_state[head_pair];
  assign head_retired = retired[head_pair] | ((retire_valid && retire_pair == head_pair) ? (retire_odd ? 2'b10 : 2'b01) : 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      d_ack <= 1'b0;
      d_finish <= 1'b0;
      d_reserved <= 1'b0;
    end
    else begin
      d_ack <= take_ack;
      d_finish <= take_finish;
      d_reserved <= take_ack && (head_retired[!head_half] || head[47:46] != 2'd0);
    end
  end

  assign take_load = take_finish || take_ack;

  rte_clock_gate u_take_gate (
    .clk(clk),
    .enable(take_load),
    .test_mode(test_mode),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (take_finish) begin
      d_context <= finish_context;
      d_data <= {36'd0, finish_discard, finish_mismatch, finish_truncated};
    end
    else begin
      d_context <= head[7:2];
      d_data <= head;
      d_retired <= head_retired;
      d_written <= head_state != LINK_UNWRITTEN && head_state != LINK_CANCELLED;
      d_single <= head_state == LINK_LAST_EVEN || head_state == LINK_TRUNCATED_EVEN;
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

  // the valid bit is set a cycle before the open can reach B, and B holds the previous generation until then, so
  // the context counts as free while its open waits in decode's slot
  assign context_open = context_valid[d_context] && !(open_valid && open_context == d_context);
  assign generation_ok = b_word[7:0] == ack_generation;
  // a pair whose initialise operation still waits holds the counts of its last use
  assign pair_held = d_written && !(init_held && init_pair_q == ack_pair);
  assign in_transfer = pair_held && count_half[31] && !d_retired[ack_half] && count_half[21:16] == d_context
                     && count_half[30:22] == ack_index;
  assign length_ok = ack_length != 13'd0;
  assign fits = {3'd0, ack_length} <= count_half[15:0];
  assign retires = {3'd0, ack_length} == count_half[15:0];
  assign pair_retires = retires && d_retired[!ack_half];
  assign applied = d_ack && context_open && generation_ok && in_transfer && length_ok && fits;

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

  // the whole pair word is written, the other half from the forwarded read, so the mask is all ones
  assign new_half = {count_half[31:16], count_half[15:0] - {3'd0, ack_length}};
  assign ack_word = ack_half ? {new_half, c_word[31:0]} : {c_word[63:32], new_half};
  assign c_to_ack = d_ack && !retires;

  // acknowledgment context: [7:0] generation, [17:8] extents not retired, [49:18] cookie,
  // [50] length mismatch, [51] remote error, [53] truncated
  assign outstanding = b_word[17:8];

  always_comb begin
    if (d_finish) begin
      outstanding_after = outstanding - d_data[11:2];
    end
    else if (pair_retires) begin
      outstanding_after = outstanding - (d_single ? 10'd1 : 10'd2);
    end
    else begin
      outstanding_after = outstanding;
    end
  end

  assign remote_after = b_word[51] || (d_ack && ack_status != 2'd0);
  assign mismatch_after = d_finish ? d_data[1] : b_word[50];
  assign truncated_after = d_finish ? d_data[0] : b_word[53];
  assign b_new = {10'd0, truncated_after, 1'b0, remote_after, mismatch_after, b_word[49:18], outstanding_after, b_word[7:0]};
  assign complete = ((applied && pair_retires) || d_finish) && outstanding_after == 10'd0;

  // B takes the open in any cycle in which the modify stage does not hold the port
  assign open_write = open_valid && !d_finish && !(d_ack && d_reserved);
  assign open_taken = open_write;

  // write ports
  // C's select follows the compare of count and length alone, no deeper than the underflow compare, and only the
  // enable waits for the checks
  assign c_write = c_to_ack ? applied : init_held;
  assign c_write_address = c_to_ack ? ack_pair : init_pair_q;
  assign c_write_data = c_to_ack ? ack_word : init_word;
  assign c_write_mask = {64{1'b1}};
  assign b_write = open_write || d_finish || (d_reserved && applied);
  assign b_write_address = open_write ? open_context : d_context;
  assign b_write_data = open_write ? {10'd0, 4'd0, open_cookie, open_count, open_generation} : b_new;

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

  // the pool frees a pair once both extents have retired and the walker has left it
  assign retire_valid = applied && retires;
  assign retire_pair = ack_pair;
  assign retire_odd = ack_half;
  assign close_valid = complete;
  assign close_context = d_context;
  assign applied_valid = applied;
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

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [47:0] entry;

    rte_clock_gate u_gate (
      .clk(clk),
      .enable(push && queue_write == 2'(i)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {record_kind, record_status, d_context, record_data};
    end

    assign queue[i] = entry;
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

  assign idle = queue_empty && !init_held && !d_ack && !d_finish && queue_used == 3'd0 && !cpl_valid;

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
    if (rst === 1'b1) begin
      reset_length <= reset_length + 1;
      if (reset_length >= 3) begin
        reset_seen <= 1'b1;
      end
    end
    else begin
      reset_length <= 0;
    end
  end

  // an initialise operation loses the port at most twice in a row, and an open waits at most OPEN_WAIT + 1 cycles
  int unsigned open_stalled;

  always @(posedge clk) begin
    if (rst !== 1'b0 || !(open_valid && !open_write)) begin
      open_stalled <= 0;
    end
    else begin
      open_stalled <= open_stalled + 1;
    end
  end

  init_waits_twice: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(init_lost && $past(init_lost) && $past(init_lost, 2)));
  open_wait_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(open_valid && !open_write && open_stalled > OPEN_WAIT));
  init_index_even: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(init_valid && init_index[0]));

  // only a reserved acknowledgment changes B, and no count wraps
  b_change_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(applied && (pair_retires || ack_status != 2'd0) && !d_reserved));
  count_no_wrap: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !((applied && pair_retires && outstanding < (d_single ? 10'd1 : 10'd2)) || (d_finish && outstanding < d_data[11:2])));
  single_even_only: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(applied && d_single && ack_half));
  close_open_only: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(complete && !context_valid[d_context]));

  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(push && queue_used == 3'(QUEUE_DEPTH)));
  credits_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) credits <= 3'(CPL_CREDITS));
  init_not_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(init_valid && init_held && !init_write));
`endif

endmodule
