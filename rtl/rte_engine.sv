module rte_engine
  import rte_pkg::*;
#(
  parameter int DECODE_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic flit_valid,
  input  logic [FLIT_BITS-1:0] flit_data,
  output logic flit_credit,

  input  logic ack_valid,
  input  logic [ACK_BITS-1:0] ack_data,
  output logic ack_credit,

  output logic desc_valid,
  output logic [DESC_BITS-1:0] desc_data,
  input  logic desc_credit,

  output logic cpl_valid,
  output logic [CPL_BITS-1:0] cpl_data,
  input  logic cpl_credit,

  output logic idle,
  output logic busy,

  input  logic bist_select,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [6:0] bist_addr,
  input  logic bist_pattern,
  input  logic [1:0] bist_write_invert,
  input  logic [1:0] bist_expect_invert,
  input  logic [1:0] bist_mask,
  input  logic bist_c_only,
  input  logic bist_clear,
  output logic [4:0] bist_fail,

  // scan inputs are connected when the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  localparam int COUNT_BITS = $clog2(DECODE_LANES + 1);

  logic rst_q_n;
  logic rst;

  // flit buffer to decode
  logic head_valid;
  logic [FLIT_BITS-1:0] head_data;
  logic head_pop;
  logic buffer_empty;

  // contexts
  logic [CONTEXTS-1:0] context_valid;
  logic [5:0] lookup_context;
  logic [7:0] lookup_generation;
  logic context_open;
  logic close_valid;
  logic [5:0] close_context;
  logic applied_valid;
  logic [5:0] applied_context;
  logic [7:0] applied_generation;

  // decode to merge and table writer
  logic open_valid;
  logic [5:0] open_context;
  logic [7:0] open_generation;
  logic [9:0] open_count;
  logic [31:0] open_cookie;
  logic open_taken;
  logic finish_valid;
  logic [5:0] finish_context;
  logic [9:0] finish_discard;
  logic finish_mismatch;
  logic finish_truncated;
  logic finish_taken;
  logic error_valid;
  logic [7:0] error_cause;
  logic [5:0] error_context;
  logic [31:0] error_cookie;
  logic error_taken;
  logic info_push;
  logic [5:0] info_context;
  logic [7:0] info_generation;
  logic [9:0] info_count;
  logic info_space;
  logic row_valid;
  logic [COUNT_BITS-1:0] row_count;
  extent_t [DECODE_LANES-1:0] row_extent;
  logic row_space;
  logic decode_idle;

  // decoded-extent queue
  logic first_valid;
  extent_t first;
  logic second_valid;
  extent_t second;
  logic [1:0] pop;
  logic queue_empty;

  // table writer
  logic take_valid;
  logic [6:0] take_pair;
  logic reserve_valid;
  logic [6:0] reserve_pair;
  logic write_valid;
  logic [6:0] write_pair;
  logic [2:0] write_state;
  logic [6:0] write_link;
  logic cancel_valid;
  logic [6:0] cancel_pair;
  logic table_write;
  logic [6:0] table_address;
  extent_t even_extent;
  extent_t odd_extent;
  logic init_valid;
  logic [6:0] init_pair;
  logic [5:0] init_context;
  logic [8:0] init_index;
  logic [15:0] init_even_length;
  logic [15:0] init_odd_length;
  logic init_odd_used;
  logic init_ready;
  logic ack_waiting;
  logic start_valid;
  logic [5:0] start_context;
  logic [7:0] start_generation;
  logic [6:0] start_pair;
  logic [6:0] start_next_pair;
  logic [2:0] start_link_state;
  extent_t start_extent;
  logic start_next_single;
  logic start_ready;
  logic writer_idle;

  // extent pool
  logic [EXTENT_PAIRS-1:0] free;
  logic [EXTENT_PAIRS-1:0][6:0] link;
  logic [EXTENT_PAIRS-1:0][2:0] link_state;
  logic left_valid;
  logic [6:0] left_pair;
  logic extra_left_valid;
  logic [6:0] extra_left_pair;
  logic retire_valid;
  logic [6:0] retire_pair;
  logic retire_odd;
  logic [EXTENT_PAIRS-1:0][1:0] retired;

  // walker and merge
  logic walker_idle;
  logic merge_idle;

  // macro ports, functional side
  logic e0_read;
  logic [6:0] e0_read_address;
  logic [63:0] e0_read_data;
  logic e1_read;
  logic [6:0] e1_read_address;
  logic [63:0] e1_read_data;
  logic c_read;
  logic [6:0] c_read_address;
  logic [63:0] c_read_data;
  logic c_write;
  logic [6:0] c_write_address;
  logic [63:0] c_write_data;
  logic [63:0] c_write_mask;
  logic a_read;
  logic [5:0] a_read_address;
  logic [63:0] a_read_data;
  logic a_write;
  logic [5:0] a_write_address;
  logic [63:0] a_write_data;
  logic b_read;
  logic [5:0] b_read_address;
  logic [63:0] b_read_data;
  logic b_write;
  logic [5:0] b_write_address;
  logic [63:0] b_write_data;

  // collar side
  logic bist_selected;
  logic [4:0] bist_macro_write;
  logic [4:0] bist_macro_read;
  logic [6:0] bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_write_mask;

  assign scan_out = '0;

  // reset register ahead of the engine's reset tree
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  assign rst = !rst_q_n;

  rte_flit_buffer u_flit_buffer (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .flit_credit(flit_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .empty(buffer_empty)
  );

  rte_context_table u_contexts (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .open_valid(context_open),
    .open_context(lookup_context),
    .close_valid(close_valid),
    .close_context(close_context),
    .lookup_context(lookup_context),
    .lookup_generation(lookup_generation),
    .valid(context_valid),
    .applied_valid(applied_valid),
    .applied_context(applied_context),
    .applied_generation(applied_generation)
  );

  rte_decode #(
    .LANES(DECODE_LANES)
  ) u_decode (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .context_valid(context_valid),
    .lookup_context(lookup_context),
    .lookup_generation(lookup_generation),
    .context_open(context_open),
    .open_valid(open_valid),
    .open_context(open_context),
    .open_generation(open_generation),
    .open_count(open_count),
    .open_cookie(open_cookie),
    .open_taken(open_taken),
    .finish_valid(finish_valid),
    .finish_context(finish_context),
    .finish_discard(finish_discard),
    .finish_mismatch(finish_mismatch),
    .finish_truncated(finish_truncated),
    .finish_taken(finish_taken),
    .error_valid(error_valid),
    .error_cause(error_cause),
    .error_context(error_context),
    .error_cookie(error_cookie),
    .error_taken(error_taken),
    .info_push(info_push),
    .info_context(info_context),
    .info_generation(info_generation),
    .info_count(info_count),
    .info_space(info_space),
    .row_valid(row_valid),
    .row_count(row_count),
    .row_extent(row_extent),
    .row_space(row_space),
    .idle(decode_idle)
  );

  rte_extent_queue #(
    .LANES(DECODE_LANES)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .row_valid(row_valid),
    .row_count(row_count),
    .row_extent(row_extent),
    .row_space(row_space),
    .first_valid(first_valid),
    .first(first),
    .second_valid(second_valid),
    .second(second),
    .pop(pop),
    .empty(queue_empty)
  );

  rte_table_writer u_writer (
    .clk(clk),
    .rst(rst),
    .info_push(info_push),
    .info_context(info_context),
    .info_generation(info_generation),
    .info_count(info_count),
    .info_space(info_space),
    .first_valid(first_valid),
    .first(first),
    .second_valid(second_valid),
    .second(second),
    .pop(pop),
    .free(free),
    .take_valid(take_valid),
    .take_pair(take_pair),
    .reserve_valid(reserve_valid),
    .reserve_pair(reserve_pair),
    .write_valid(write_valid),
    .write_pair(write_pair),
    .write_state(write_state),
    .write_link(write_link),
    .cancel_valid(cancel_valid),
    .cancel_pair(cancel_pair),
    .table_write(table_write),
    .table_address(table_address),
    .even_extent(even_extent),
    .odd_extent(odd_extent),
    .init_valid(init_valid),
    .init_pair(init_pair),
    .init_context(init_context),
    .init_index(init_index),
    .init_even_length(init_even_length),
    .init_odd_length(init_odd_length),
    .init_odd_used(init_odd_used),
    .init_ready(init_ready),
    .start_valid(start_valid),
    .start_context(start_context),
    .start_generation(start_generation),
    .start_pair(start_pair),
    .start_next_pair(start_next_pair),
    .start_link_state(start_link_state),
    .start_extent(start_extent),
    .start_next_single(start_next_single),
    .start_ready(start_ready),
    .idle(writer_idle)
  );

  rte_extent_pool u_pool (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .first_valid(take_valid),
    .first_pair(take_pair),
    .reserve_valid(reserve_valid),
    .reserve_pair(reserve_pair),
    .write_valid(write_valid),
    .write_pair(write_pair),
    .write_state(write_state),
    .write_link(write_link),
    .cancel_valid(cancel_valid),
    .cancel_pair(cancel_pair),
    .left_valid(left_valid),
    .left_pair(left_pair),
    .extra_left_valid(extra_left_valid),
    .extra_left_pair(extra_left_pair),
    .retire_valid(retire_valid),
    .retire_pair(retire_pair),
    .retire_odd(retire_odd),
    .free(free),
    .retired(retired),
    .link(link),
    .link_state(link_state)
  );

  rte_walker u_walker (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .start_valid(start_valid),
    .start_context(start_context),
    .start_generation(start_generation),
    .start_pair(start_pair),
    .start_next_pair(start_next_pair),
    .start_link_state(start_link_state),
    .start_extent(start_extent),
    .start_next_single(start_next_single),
    .start_ready(start_ready),
    .ack_waiting(ack_waiting),
    .pair_write(table_write),
    .pair_write_address(table_address),
    .pair_write_length(even_extent.length),
    .link(link),
    .link_state(link_state),
    .left_valid(left_valid),
    .left_pair(left_pair),
    .extra_left_valid(extra_left_valid),
    .extra_left_pair(extra_left_pair),
    .e0_read(e0_read),
    .e0_read_address(e0_read_address),
    .e0_read_data(e0_read_data),
    .e1_read(e1_read),
    .e1_read_address(e1_read_address),
    .e1_read_data(e1_read_data),
    .a_read(a_read),
    .a_read_address(a_read_address),
    .a_read_data(a_read_data),
    .a_write(a_write),
    .a_write_address(a_write_address),
    .a_write_data(a_write_data),
    .desc_credit(desc_credit),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .idle(walker_idle)
  );

  rte_ack_merge u_merge (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_credit(ack_credit),
    .open_valid(open_valid),
    .open_context(open_context),
    .open_generation(open_generation),
    .open_count(open_count),
    .open_cookie(open_cookie),
    .open_taken(open_taken),
    .finish_valid(finish_valid),
    .finish_context(finish_context),
    .finish_discard(finish_discard),
    .finish_mismatch(finish_mismatch),
    .finish_truncated(finish_truncated),
    .finish_taken(finish_taken),
    .error_valid(error_valid),
    .error_cause(error_cause),
    .error_context(error_context),
    .error_cookie(error_cookie),
    .error_taken(error_taken),
    .init_valid(init_valid),
    .init_pair(init_pair),
    .init_context(init_context),
    .init_index(init_index),
    .init_even_length(init_even_length),
    .init_odd_length(init_odd_length),
    .init_odd_used(init_odd_used),
    .init_ready(init_ready),
    .ack_waiting(ack_waiting),
    .context_valid(context_valid),
    .close_valid(close_valid),
    .close_context(close_context),
    .retired(retired),
    .link_state(link_state),
    .retire_valid(retire_valid),
    .retire_pair(retire_pair),
    .retire_odd(retire_odd),
    .applied_valid(applied_valid),
    .applied_context(applied_context),
    .applied_generation(applied_generation),
    .c_read(c_read),
    .c_read_address(c_read_address),
    .c_read_data(c_read_data),
    .c_write(c_write),
    .c_write_address(c_write_address),
    .c_write_data(c_write_data),
    .c_write_mask(c_write_mask),
    .b_read(b_read),
    .b_read_address(b_read_address),
    .b_read_data(b_read_data),
    .b_write(b_write),
    .b_write_address(b_write_address),
    .b_write_data(b_write_data),
    .cpl_credit(cpl_credit),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .idle(merge_idle)
  );

  // memories, numbered E0, E1, C, A, B for the collar
  rte_bist_collar u_collar (
    .clk(clk),
    .rst(rst),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_write_invert(bist_write_invert),
    .bist_expect_invert(bist_expect_invert),
    .bist_mask(bist_mask),
    .bist_c_only(bist_c_only),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .select(bist_selected),
    .macro_write(bist_macro_write),
    .macro_read(bist_macro_read),
    .address(bist_address),
    .write_data(bist_data),
    .write_mask(bist_write_mask),
    .read_data({b_read_data, a_read_data, c_read_data, e1_read_data, e0_read_data})
  );

  rte_sram_128x64 u_e0 (
    .clk(clk),
    .test_mode(test_mode),
    .bist_select(bist_selected),
    .read_enable(e0_read),
    .read_address(e0_read_address),
    .read_data(e0_read_data),
    .write_enable(table_write),
    .write_address(table_address),
    .write_data(even_extent),
    .write_mask({64{1'b1}}),
    .bist_read(bist_macro_read[0]),
    .bist_write(bist_macro_write[0]),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_write_mask)
  );

  rte_sram_128x64 u_e1 (
    .clk(clk),
    .test_mode(test_mode),
    .bist_select(bist_selected),
    .read_enable(e1_read),
    .read_address(e1_read_address),
    .read_data(e1_read_data),
    .write_enable(table_write),
    .write_address(table_address),
    .write_data(odd_extent),
    .write_mask({64{1'b1}}),
    .bist_read(bist_macro_read[1]),
    .bist_write(bist_macro_write[1]),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_write_mask)
  );

  rte_sram_128x64 u_c (
    .clk(clk),
    .test_mode(test_mode),
    .bist_select(bist_selected),
    .read_enable(c_read),
    .read_address(c_read_address),
    .read_data(c_read_data),
    .write_enable(c_write),
    .write_address(c_write_address),
    .write_data(c_write_data),
    .write_mask(c_write_mask),
    .bist_read(bist_macro_read[2]),
    .bist_write(bist_macro_write[2]),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_write_mask)
  );

  rte_sram_64x64 u_a (
    .clk(clk),
    .test_mode(test_mode),
    .bist_select(bist_selected),
    .read_enable(a_read),
    .read_address(a_read_address),
    .read_data(a_read_data),
    .write_enable(a_write),
    .write_address(a_write_address),
    .write_data(a_write_data),
    .write_mask({64{1'b1}}),
    .bist_read(bist_macro_read[3]),
    .bist_write(bist_macro_write[3]),
    .bist_address(bist_address[5:0]),
    .bist_data(bist_data),
    .bist_mask(bist_write_mask)
  );

  rte_sram_64x64 u_b (
    .clk(clk),
    .test_mode(test_mode),
    .bist_select(bist_selected),
    .read_enable(b_read),
    .read_address(b_read_address),
    .read_data(b_read_data),
    .write_enable(b_write),
    .write_address(b_write_address),
    .write_data(b_write_data),
    .write_mask({64{1'b1}}),
    .bist_read(bist_macro_read[4]),
    .bist_write(bist_macro_write[4]),
    .bist_address(bist_address[5:0]),
    .bist_data(bist_data),
    .bist_mask(bist_write_mask)
  );

  // status towards the top's bist start
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      idle <= buffer_empty && decode_idle && queue_empty && writer_idle && walker_idle && merge_idle;
      busy <= |context_valid;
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

  // decode's open slot holds one operation, so no header is taken while an open waits in it
  open_slot_single: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(context_open && open_valid));

  // with no context open and nothing in flight every pair has returned to the free map
  pool_drained: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(idle && !busy && !(&free)));
`endif

endmodule
