module rte_walker
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // first pair of a new transfer from the table writer
  input  logic start_valid,
  input  logic [5:0] start_context,
  input  logic [7:0] start_generation,
  input  logic [6:0] start_pair,
  input  logic [6:0] start_next_pair,
  input  logic [2:0] start_link_state,
  input  extent_t start_extent,
  input  logic start_next_single,
  output logic start_ready,

  // an acknowledgment waits at the head of the merge's queue
  input  logic ack_waiting,

  // pair written by the table writer in this cycle
  input  logic pair_write,
  input  logic [6:0] pair_write_address,
  input  logic [15:0] pair_write_length,

  // extent pool
  input  logic [EXTENT_PAIRS-1:0][6:0] link,
  input  logic [EXTENT_PAIRS-1:0][2:0] link_state,
  output logic left_valid,
  output logic [6:0] left_pair,
  output logic extra_left_valid,
  output logic [6:0] extra_left_pair,

  // extent table, read ports
  output logic e0_read,
  output logic [6:0] e0_read_address,
  input  logic [63:0] e0_read_data,
  output logic e1_read,
  output logic [6:0] e1_read_address,
  input  logic [63:0] e1_read_data,

  // walk contexts (A)
  output logic a_read,
  output logic [5:0] a_read_address,
  // the walk context uses the low 58 bits of the word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] a_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic a_write,
  output logic [5:0] a_write_address,
  output logic [63:0] a_write_data,

  // descriptor port
  input  logic desc_credit,
  output logic desc_valid,
  output logic [DESC_BITS-1:0] desc_data,

  output logic idle
);

  // walk context word in A
  typedef struct packed {
    logic piece_known;
    logic single;
    logic [7:0] generation;
    logic [24:0] offset;
    logic [8:0] index;
    logic [6:0] next_pair;
    logic [6:0] pair;
  } walk_t;

  // transfer being issued
  logic x_valid;
  logic [5:0] x_context;
  logic [7:0] x_generation;
  logic [6:0] x_pair;
  logic [6:0] x_next_pair;
  logic [8:0] x_index;
  logic [24:0] x_offset;
  logic x_from_registers;
  logic [47:0] x_piece_address;
  logic [15:0] x_piece_remaining;
  logic x_last_piece;
  logic x_load;
  logic x_end_even;
  logic x_end_odd;
  logic x_end_normal;
  logic x_next_ready;
  logic x_next_cancelled;
  logic next_write;
  logic next_written;
  logic follow_known;
  logic follow_single;

  // new transfer waiting for a switch
  logic n_valid;
  logic [5:0] n_context;
  logic [7:0] n_generation;
  logic [6:0] n_pair;
  logic [6:0] n_next_pair;
  logic [2:0] n_link_state;
  extent_t n_extent;
  logic n_next_single;

  // candidate, whose walk context arrives from A in this cycle
  logic candidate_valid;
  logic [5:0] candidate_context;
  logic [5:0] pointer;
  logic [CONTEXTS-1:0] ready;
  logic last_write_valid;
  logic [5:0] last_write_context;
  walk_t last_write;
  walk_t candidate;

  // the one transfer that waits for the table writer
  logic wait_valid;
  logic [5:0] wait_context;
  logic [6:0] wait_pair;
  logic [2:0] wait_state;
  logic wait_written;
  logic wait_cancelled;
  logic wake;
  logic wake_cancelled;
  logic cancel_end;

  // credits
  logic [2:0] credits;

  // this cycle
  logic odd;
  logic issue;
  logic end_here;
  logic extent_done;
  logic finish;
  logic can_continue;
  logic must_wait;
  logic target_new;
  logic target_candidate;
  logic target;
  logic direct;
  logic x_free;
  logic switch_in;
  logic advance;
  logic next_piece;
  logic leave_ready;
  logic leave_wait;
  extent_t current;
  logic [15:0] following_length;
  logic following_single;
  logic [12:0] piece_length;
  logic [24:0] offset_after;
  walk_t leaving;
  logic [2:0] next_pair_state;
  logic [6:0] next_pair_link;
  logic [2:0] candidate_state;
  logic [6:0] candidate_link;
  logic [2:0] candidate_next_state;
  logic [CONTEXTS-1:0] ready_after;
  logic [CONTEXTS-1:0] later;
  logic [6:0] later_choice;
  logic [6:0] any_choice;
  logic choice_valid;
  logic [5:0] choice;
  logic [5:0] choice_start;
  logic keep_candidate;
  logic start_load;
  logic x_start;
  logic piece_load;
  logic new_clk;
  logic piece_clk;

  function automatic logic fits_one(input logic [15:0] length);
    fits_one = length <= 16'(MAX_PAYLOAD);
  endfunction

  // lowest set bit and its index, as a tree of six levels
  function automatic logic [6:0] lowest_set(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] found;
    logic [CONTEXTS-1:0][5:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (CONTEXTS >> (level + 1)); i++) begin
        index[i] = found[2 * i] ? index[2 * i] : index[2 * i + 1] | 6'(1 << level);
        found[i] = found[2 * i] || found[2 * i + 1];
      end
    end
    lowest_set = {found[0], index[0]};
  endfunction

  function automatic logic written(input logic [2:0] state);
    written = state != LINK_UNWRITTEN && state != LINK_CANCELLED;
  endfunction

  // a candidate read in the cycle its context was written comes from the bypass
  assign candidate = (last_write_valid && last_write_context == candidate_context) ? last_write : walk_t'(a_read_data[$bits(walk_t)-1:0]);

  // pool lookups
  assign next_pair_state = link_state[x_next_pair];
  assign next_pair_link = link[x_next_pair];
  assign candidate_state = link_state[candidate.pair];
  assign candidate_link = link[candidate.pair];
  assign candidate_next_state = link_state[candidate.next_pair];
  assign wait_state = link_state[wait_pair];

  // the pair being written now counts as written, so a walker right behind the table writer keeps its rate
  assign next_write = pair_write && pair_write_address == x_next_pair;
  assign next_written = written(next_pair_state) || next_write;

  // decisions for this cycle, all from registers
  assign odd = x_index[0];
  assign issue = x_valid && !x_load && credits != 3'd0;
  assign end_here = odd ? x_end_odd : x_end_even;
  assign extent_done = issue && x_last_piece;
  assign finish = end_here || (odd && x_next_cancelled);
  assign can_continue = !end_here && (!odd || x_next_ready);
  assign must_wait = !finish && !can_continue;
  assign target_new = n_valid;
  assign target_candidate = !n_valid && candidate_valid;
  assign target = target_new || target_candidate;
  assign x_free = !x_valid || (extent_done && (finish || !can_continue || target));
  assign switch_in = x_free && target;
  assign advance = extent_done && !finish && can_continue && !target;
  assign next_piece = issue && !x_last_piece;
  assign leave_ready = extent_done && !finish && can_continue && target;
  assign leave_wait = extent_done && must_wait;
  // a first pair with a successor goes through the new transfer register while an acknowledgment waits at the merge,
  // since it may take C's write port from the pair's initialise operation and so delay the successor's write
  assign direct = !x_valid && !n_valid && !candidate_valid && start_valid && !(ack_waiting && start_link_state == LINK_NEXT);
  assign start_ready = !n_valid;

  // extent in hand: later pieces and the first extent of a transfer come from registers
  assign current = x_from_registers ? {x_piece_remaining, x_piece_address} : (odd ? extent_t'(e1_read_data) : extent_t'(e0_read_data));
  assign following_length = odd ? e0_read_data[63:48] : e1_read_data[63:48];
  assign following_single = follow_known ? follow_single : fits_one(following_length);
  assign piece_length = fits_one(current.length) ? current.length[12:0] : 13'(MAX_PAYLOAD);
  assign offset_after = x_offset + {12'd0, piece_length};

  // walk context after this extent
  always_comb begin
    leaving.pair = odd ? x_next_pair : x_pair;
    leaving.next_pair = odd ? next_pair_link : x_next_pair;
    leaving.index = x_index + 9'd1;
    leaving.offset = offset_after;
    leaving.generation = x_generation;
    leaving.single = following_single;
    leaving.piece_known = can_continue;
  end

  assign a_write = leave_ready || leave_wait;
  assign a_write_address = x_context;
  assign a_write_data = {{(64 - $bits(walk_t)){1'b0}}, leaving};

  // reads for the state of the next cycle: its current extent and the one after
  always_comb begin
    e0_read = 1'b1;
    e1_read = 1'b1;
    if (switch_in && target_candidate) begin
      e0_read_address = candidate.index[0] ? candidate.next_pair : candidate.pair;
      e1_read_address = candidate.pair;
    end
    else if (switch_in) begin
      e0_read_address = n_pair;
      e1_read_address = n_pair;
    end
    else begin
      e0_read_address = (!odd && !advance) ? x_pair : x_next_pair;
      e1_read_address = (odd && advance) ? x_next_pair : x_pair;
      e0_read = x_valid && !x_free;
      e1_read = x_valid && !x_free;
    end
  end

  // round robin over the ready list, with the next candidate chosen two cycles ahead of its switch, and a
  // context taken off the list when it becomes the candidate
  always_comb begin
    ready_after = ready;
    if (leave_ready) begin
      ready_after[x_context] = 1'b1;
    end
    if (wake) begin
      ready_after[wait_context] = 1'b1;
    end
    if (!keep_candidate && choice_valid) begin
      ready_after[choice] = 1'b0;
    end
  end

  // the pick reads registers only, so the transfer leaving now, or the one woken now, is taken only when no
  // other transfer is ready
  assign keep_candidate = candidate_valid && !(switch_in && target_candidate);
  assign choice_start = candidate_valid ? candidate_context : pointer;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      later[c] = 6'(c) > choice_start;
    end
  end

  assign later_choice = lowest_set(ready & later);
  assign any_choice = lowest_set(ready);
  assign choice_valid = any_choice[6] || leave_ready || wake;

  always_comb begin
    if (later_choice[6]) begin
      choice = later_choice[5:0];
    end
    else if (any_choice[6]) begin
      choice = any_choice[5:0];
    end
    else if (leave_ready) begin
      choice = x_context;
    end
    else begin
      choice = wait_context;
    end
  end

  assign a_read = keep_candidate || choice_valid;
  assign a_read_address = keep_candidate ? candidate_context : choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      pointer <= '0;
      ready <= '0;
    end
    else begin
      candidate_valid <= a_read;
      ready <= ready_after;
      if (!keep_candidate && choice_valid) begin
        pointer <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_context <= a_read_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write_valid <= 1'b0;
    end
    else begin
      last_write_valid <= a_write;
    end
  end

  always_ff @(posedge clk) begin
    last_write_context <= a_write_address;
    last_write <= leaving;
  end

  // the waiting transfer wakes a cycle after its pair is written or cancelled, because a registered look-up
  // keeps the pool's 128-way select off the path to A's read address
  assign cancel_end = extent_done && odd && x_next_cancelled && !end_here;
  assign wake = wait_valid && wait_written;
  assign wake_cancelled = wait_valid && wait_cancelled && !cancel_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_written <= 1'b0;
      wait_cancelled <= 1'b0;
    end
    else begin
      wait_written <= wait_valid && !wake && written(wait_state);
      wait_cancelled <= wait_valid && !wake_cancelled && wait_state == LINK_CANCELLED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end
    else if (leave_wait) begin
      wait_valid <= 1'b1;
    end
    else if (wake || wake_cancelled) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leave_wait) begin
      wait_context <= x_context;
      wait_pair <= x_next_pair;
    end
  end

  // pairs left behind: one port for the pair in hand, one for a cancelled successor
  assign left_valid = extent_done && (finish || odd);
  assign left_pair = x_pair;
  assign extra_left_valid = cancel_end || wake_cancelled;
  assign extra_left_pair = cancel_end ? x_next_pair : wait_pair;

  // new transfer register
  assign start_load = start_valid && start_ready && !direct;

  rte_clock_gate u_new_gate (
    .clk(clk),
    .enable(start_load),
    .test_mode(test_mode),
    .gated_clk(new_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      n_valid <= 1'b0;
    end
    else if (start_load) begin
      n_valid <= 1'b1;
    end
    else if (switch_in && target_new) begin
      n_valid <= 1'b0;
    end
  end

  always_ff @(posedge new_clk) begin
    n_context <= start_context;
    n_generation <= start_generation;
    n_pair <= start_pair;
    n_next_pair <= start_next_pair;
    n_link_state <= start_link_state;
    n_extent <= start_extent;
    n_next_single <= start_next_single;
  end

  // walk state, with the piece registers on a clock of their own
  assign x_start = direct || (switch_in && target_new);
  assign piece_load = x_start || (!switch_in && next_piece);

  rte_clock_gate u_piece_gate (
    .clk(clk),
    .enable(piece_load),
    .test_mode(test_mode),
    .gated_clk(piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    if (x_start) begin
      x_piece_address <= direct ? start_extent.address : n_extent.address;
      x_piece_remaining <= direct ? start_extent.length : n_extent.length;
    end
    else begin
      x_piece_address <= {current.address[47:12] + 36'd1, current.address[11:0]};
      x_piece_remaining <= current.length - 16'(MAX_PAYLOAD);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end
    else if (direct || switch_in) begin
      x_valid <= 1'b1;
    end
    else if (x_free) begin
      x_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (x_start) begin
      x_context <= direct ? start_context : n_context;
      x_generation <= direct ? start_generation : n_generation;
      x_pair <= direct ? start_pair : n_pair;
      x_next_pair <= direct ? start_next_pair : n_next_pair;
      x_index <= '0;
      x_offset <= '0;
      x_from_registers <= 1'b1;
      x_last_piece <= fits_one(direct ? start_extent.length : n_extent.length);
      x_load <= 1'b0;
      x_end_even <= (direct ? start_link_state : n_link_state) == LINK_LAST_EVEN || (direct ? start_link_state : n_link_state) == LINK_TRUNCATED_EVEN;
      x_end_odd <= (direct ? start_link_state : n_link_state) == LINK_LAST_ODD;
      x_end_normal <= (direct ? start_link_state : n_link_state) != LINK_TRUNCATED_EVEN;
      x_next_ready <= 1'b1;
      x_next_cancelled <= 1'b0;
    end
    else if (switch_in) begin
      x_context <= candidate_context;
      x_generation <= candidate.generation;
      x_pair <= candidate.pair;
      x_next_pair <= candidate.index[0] ? candidate.next_pair : candidate_link;
      x_index <= candidate.index;
      x_offset <= candidate.offset;
      x_from_registers <= 1'b0;
      x_last_piece <= candidate.single;
      x_load <= !candidate.piece_known;
      x_end_even <= candidate_state == LINK_LAST_EVEN || candidate_state == LINK_TRUNCATED_EVEN;
      x_end_odd <= candidate_state == LINK_LAST_ODD;
      x_end_normal <= candidate_state != LINK_TRUNCATED_EVEN;
      x_next_ready <= !candidate.index[0] || written(candidate_next_state);
      x_next_cancelled <= candidate.index[0] && candidate_next_state == LINK_CANCELLED;
    end
    else if (advance) begin
      x_index <= x_index + 9'd1;
      x_offset <= offset_after;
      x_from_registers <= 1'b0;
      x_last_piece <= following_single;
      if (odd) begin
        x_pair <= x_next_pair;
        x_next_pair <= next_pair_link;
        x_end_even <= next_pair_state == LINK_LAST_EVEN || next_pair_state == LINK_TRUNCATED_EVEN;
        x_end_odd <= next_pair_state == LINK_LAST_ODD;
        x_end_normal <= next_pair_state != LINK_TRUNCATED_EVEN;
        x_next_ready <= 1'b1;
        x_next_cancelled <= 1'b0;
      end
      else begin
        x_next_ready <= next_written;
        x_next_cancelled <= next_pair_state == LINK_CANCELLED;
      end
    end
    else if (next_piece) begin
      x_offset <= offset_after;
      x_from_registers <= 1'b1;
      x_last_piece <= current.length <= 16'(2 * MAX_PAYLOAD);
      x_next_ready <= !odd || next_written;
      x_next_cancelled <= odd && next_pair_state == LINK_CANCELLED;
    end
    else begin
      if (x_load) begin
        x_last_piece <= fits_one(current.length);
        x_load <= 1'b0;
      end
      x_next_ready <= !odd || next_written;
      x_next_cancelled <= odd && next_pair_state == LINK_CANCELLED;
    end
  end

  // the flag of the following extent comes from registers in the first cycle of a transfer, and when the pair of that
  // extent was written at the edge of its E0 read, which then returns no valid word
  always_ff @(posedge clk) begin
    if (direct || (switch_in && target_new)) begin
      follow_known <= 1'b1;
      follow_single <= direct ? start_next_single : n_next_single;
    end
    else begin
      follow_known <= next_write && !x_free && odd != advance;
      follow_single <= fits_one(pair_write_length);
    end
  end

  // the descriptor register is the output register, and the credit pulse counts straight into the counter so that
  // the loop through the top is four edges long and four credits keep one descriptor a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      credits <= 3'(DESC_CREDITS);
    end
    else begin
      desc_valid <= issue;
      credits <= credits - {2'd0, issue} + {2'd0, desc_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      desc_data <= {x_last_piece && end_here && x_end_normal, x_offset == 25'd0, x_index, x_pair, odd, x_generation, x_context, 2'd0, 7'd0, x_offset, piece_length, current.address};
    end
  end

  assign idle = !x_valid && !n_valid && !candidate_valid && ready == '0 && !wait_valid && !desc_valid;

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

  // no descriptor repeats one of the two before it
  no_repeat_last: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(issue && desc_valid && desc_data[100:95] == x_context && desc_data[85:61] == x_offset));
  no_repeat_earlier: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(issue && $past(desc_valid) && $past(desc_data[100:95]) == x_context && $past(desc_data[85:61]) == x_offset));
  one_waiting: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(leave_wait && wait_valid && !wake));
  credits_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) credits <= 3'(DESC_CREDITS));
  issue_known_piece: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(issue && x_load));
  issue_from_written_word: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(issue && !x_from_registers && (odd ? $past(pair_write && e1_read && pair_write_address == e1_read_address)
                                         : $past(pair_write && e0_read && pair_write_address == e0_read_address))));
`endif

endmodule
