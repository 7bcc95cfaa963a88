module rte_table_writer
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // transfers from decode, in message order
  input  logic info_push,
  input  logic [5:0] info_context,
  input  logic [7:0] info_generation,
  input  logic [9:0] info_count,
  output logic info_space,

  // decoded extents
  input  logic first_valid,
  input  extent_t first,
  input  logic second_valid,
  input  extent_t second,
  output logic [1:0] pop,

  // extent pool
  input  logic [EXTENT_PAIRS-1:0] free,
  output logic take_valid,
  output logic [6:0] take_pair,
  output logic reserve_valid,
  output logic [6:0] reserve_pair,
  output logic write_valid,
  output logic [6:0] write_pair,
  output logic [2:0] write_state,
  output logic [6:0] write_link,
  output logic cancel_valid,
  output logic [6:0] cancel_pair,

  // extent table, both halves of a pair in one cycle
  output logic table_write,
  output logic [6:0] table_address,
  output extent_t even_extent,
  output extent_t odd_extent,

  // initialise operation for the byte counts
  output logic init_valid,
  output logic [6:0] init_pair,
  output logic [5:0] init_context,
  output logic [8:0] init_index,
  output logic [15:0] init_even_length,
  output logic [15:0] init_odd_length,
  output logic init_odd_used,
  input  logic init_ready,

  // first pair of a transfer, straight to the walker
  output logic start_valid,
  output logic [5:0] start_context,
  output logic [7:0] start_generation,
  output logic [6:0] start_pair,
  output logic [6:0] start_next_pair,
  output logic [2:0] start_link_state,
  output extent_t start_extent,
  output logic start_next_single,
  input  logic start_ready,

  output logic idle
);

  localparam int INFO_DEPTH = 4;

  // transfer queue
  logic [5:0] info_context_q [INFO_DEPTH];
  logic [7:0] info_generation_q [INFO_DEPTH];
  logic [9:0] info_count_q [INFO_DEPTH];
  logic [1:0] info_write;
  logic [1:0] info_read;
  logic [2:0] info_used;

  logic current_valid;
  logic [5:0] current_context;
  logic [7:0] current_generation;
  logic [9:0] current_count;
  logic [8:0] index;
  logic [6:0] reservation;

  logic [6:0] lowest;
  logic [6:0] highest;
  logic any_free;
  logic two_free;

  logic first_of_transfer;
  logic even_last;
  logic odd_last;
  logic first_terminator;
  logic second_terminator;
  logic cut;
  logic lone;
  logic both;
  logic need_reserve;
  logic pairs_ok;
  logic write_fire;
  logic done;
  logic [6:0] target;
  logic [6:0] next_reservation;
  logic [2:0] state;

  assign info_space = info_used != 3'(INFO_DEPTH);
  assign current_valid = info_used != 3'd0;
  assign current_context = info_context_q[info_read];
  assign current_generation = info_generation_q[info_read];
  assign current_count = info_count_q[info_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      info_write <= '0;
      info_read <= '0;
      info_used <= '0;
    end
    else begin
      if (info_push) begin
        info_write <= info_write + 2'd1;
      end
      if (done) begin
        info_read <= info_read + 2'd1;
      end
      info_used <= info_used + {2'd0, info_push} - {2'd0, done};
    end
  end

  always_ff @(posedge clk) begin
    if (info_push) begin
      info_context_q[info_write] <= info_context;
      info_generation_q[info_write] <= info_generation;
      info_count_q[info_write] <= info_count;
    end
  end

  // two free pairs from both ends of the free map
  always_comb begin
    lowest = '0;
    highest = '0;
    for (int p = EXTENT_PAIRS - 1; p >= 0; p--) begin
      if (free[p]) begin
        lowest = 7'(p);
      end
    end
    for (int p = 0; p < EXTENT_PAIRS; p++) begin
      if (free[p]) begin
        highest = 7'(p);
      end
    end
  end

  assign any_free = |free;
  assign two_free = any_free && lowest != highest;

  // pair of the next two tokens
  assign first_of_transfer = index == 9'd0;
  assign even_last = {1'b0, index} + 10'd1 == current_count;
  assign odd_last = {1'b0, index} + 10'd2 == current_count;
  assign first_terminator = first.length == 16'd0;
  assign second_terminator = second.length == 16'd0;
  assign cut = current_valid && first_valid && first_terminator;
  assign lone = current_valid && first_valid && !first_terminator && (even_last || (second_valid && second_terminator));
  assign both = current_valid && first_valid && !first_terminator && !even_last && second_valid && !second_terminator;
  assign need_reserve = both && !odd_last;

  // a pair written before its successor is decoded reserves the successor, so the walker always has the link
  always_comb begin
    if (first_of_transfer) begin
      pairs_ok = need_reserve ? two_free : any_free;
    end
    else begin
      pairs_ok = !need_reserve || any_free;
    end
  end

  assign write_fire = (lone || both) && pairs_ok && init_ready && (!first_of_transfer || start_ready);
  assign done = cut || (write_fire && (lone || odd_last));
  assign target = first_of_transfer ? lowest : reservation;
  assign next_reservation = first_of_transfer ? highest : lowest;

  always_comb begin
    if (lone) begin
      state = even_last ? LINK_LAST_EVEN : LINK_TRUNCATED_EVEN;
    end
    else begin
      state = odd_last ? LINK_LAST_ODD : LINK_NEXT;
    end
  end

  always_comb begin
    if (cut || (write_fire && lone && even_last)) begin
      pop = 2'd1;
    end
    else if (write_fire) begin
      pop = 2'd2;
    end
    else begin
      pop = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
    end
    else if (done) begin
      index <= '0;
    end
    else if (write_fire) begin
      index <= index + 9'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire && need_reserve) begin
      reservation <= next_reservation;
    end
  end

  // pool
  assign take_valid = write_fire && first_of_transfer;
  assign take_pair = lowest;
  assign reserve_valid = write_fire && need_reserve;
  assign reserve_pair = next_reservation;
  assign write_valid = write_fire;
  assign write_pair = target;
  assign write_state = state;
  assign write_link = next_reservation;
  assign cancel_valid = cut && !first_of_transfer;
  assign cancel_pair = reservation;

  // an unused odd half takes whatever follows in the queue, since its byte count is not live and the walker
  // never issues it
  assign table_write = write_fire;
  assign table_address = target;
  assign even_extent = first;
  assign odd_extent = second;

  assign init_valid = write_fire;
  assign init_pair = target;
  assign init_context = current_context;
  assign init_index = index;
  assign init_even_length = first.length;
  assign init_odd_length = both ? second.length : 16'd0;
  assign init_odd_used = both;

  assign start_valid = write_fire && first_of_transfer;
  assign start_context = current_context;
  assign start_generation = current_generation;
  assign start_pair = target;
  assign start_next_pair = next_reservation;
  assign start_link_state = state;
  assign start_extent = first;
  assign start_next_single = both && second.length <= 16'(MAX_PAYLOAD);

  assign idle = !current_valid;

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

  info_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(info_push && !info_space));
`endif

endmodule
