module rte_decode
  import rte_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // head of the flit buffer
  input  logic head_valid,
  input  logic [FLIT_BITS-1:0] head_data,
  output logic head_pop,

  // contexts
  input  logic [CONTEXTS-1:0] context_valid,
  output logic [5:0] lookup_context,
  input  logic [7:0] lookup_generation,
  output logic context_open,

  // operations on the acknowledgment context
  output logic open_valid,
  output logic [5:0] open_context,
  output logic [7:0] open_generation,
  output logic [9:0] open_count,
  output logic [31:0] open_cookie,
  input  logic open_taken,
  output logic finish_valid,
  output logic [5:0] finish_context,
  output logic [9:0] finish_discard,
  output logic finish_mismatch,
  output logic finish_truncated,
  input  logic finish_taken,

  // error completions
  output logic error_valid,
  output logic [7:0] error_cause,
  output logic [5:0] error_context,
  output logic [31:0] error_cookie,
  input  logic error_taken,

  // transfers and decoded extents for the table writer
  output logic info_push,
  output logic [5:0] info_context,
  output logic [7:0] info_generation,
  output logic [9:0] info_count,
  input  logic info_space,
  output logic row_valid,
  output logic [$clog2(LANES+1)-1:0] row_count,
  output extent_t [LANES-1:0] row_extent,
  input  logic row_space,

  output logic idle
);

  localparam int PASSES = (SLOTS + LANES - 1) / LANES;
  localparam int HEADER_PASSES = (FIRST_FLIT_CODES + LANES - 1) / LANES;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // message state
  logic in_message;
  logic header_flit;
  logic [PASS_BITS-1:0] pass;
  logic [9:0] codes_left;
  logic [6:0] flits_left;
  logic [5:0] message_context;
  logic draining;
  logic [6:0] drain_flits;

  // header fields
  logic [9:0] header_count;
  logic [5:0] header_context;
  logic [31:0] header_total;
  logic [31:0] header_cookie;
  logic [47:0] header_base;
  logic [6:0] header_flits;
  logic [7:0] reject_cause;

  // current pass
  logic starting;
  logic current_header_flit;
  logic [PASS_BITS-1:0] current_pass;
  logic [9:0] current_codes;
  logic [6:0] current_flits;
  logic [5:0] current_context;
  logic [4:0] position;
  logic [4:0] available;
  logic [COUNT_BITS-1:0] take;
  logic [LANES-1:0][31:0] code;
  logic [LANES-1:0] in_pass;
  logic [LANES-1:0] zero;
  logic [LANES-1:0] token;
  logic [LANES-1:0] extent;
  logic [LANES-1:0] last_extent;
  logic [COUNT_BITS-1:0] token_count;
  logic [COUNT_BITS-1:0] extent_count;
  logic truncate;
  logic message_end;
  logic flit_end;
  logic [9:0] codes_after;

  // first stage of the prefix
  logic [LANES-1:0][16:0] gap_one;
  logic [LANES-1:0][17:0] gap_two;
  logic [LANES-1:0][16:0] length_one;
  logic [LANES-1:0][17:0] length_two;

  // control
  logic stall;
  logic header_room;
  logic pass_fire;
  logic reject_fire;
  logic drain_fire;
  logic finish_fire;

  // clocks of the registers that load on an enable
  logic message_load;
  logic d1_load;
  logic d2_load;
  logic message_clk;
  logic header_clk;
  logic d1_clk;
  logic d2_clk;
  logic loop_clk;
  logic finish_clk;
  logic error_clk;

  // stage registers
  logic d1_valid;
  logic d1_header_pass;
  logic d1_message_end;
  logic d1_truncated;
  logic [9:0] d1_discard;
  logic [5:0] d1_context;
  logic [COUNT_BITS-1:0] d1_token_count;
  logic [LANES-1:0] d1_last_extent;
  logic [LANES-1:0][17:0] d1_gap;
  logic [LANES-1:0][17:0] d1_length_sum;
  logic [LANES-1:0][15:0] d1_length;

  logic [LANES-1:0][18:0] gap_total;
  logic [LANES-1:0][18:0] length_total;
  logic [LANES-1:0][31:0] offset;
  logic [18:0] last_gap;
  logic [18:0] last_length;

  logic d2_valid;
  logic d2_header_pass;
  logic d2_message_end;
  logic d2_truncated;
  logic [9:0] d2_discard;
  logic [5:0] d2_context;
  logic [COUNT_BITS-1:0] d2_token_count;
  logic [LANES-1:0][31:0] d2_offset;
  logic [LANES-1:0][15:0] d2_length;
  logic [31:0] d2_advance;
  logic [18:0] d2_length_sum;

  // third stage and its loop registers
  logic [47:0] pending_base;
  logic [31:0] pending_total;
  logic [47:0] running_end;
  logic [31:0] length_left;
  logic [47:0] start;
  logic [31:0] left_before;
  logic [31:0] left_after;

  // header
  assign header_count = head_data[9:0];
  assign header_context = head_data[23:18];
  assign header_total = head_data[63:32];
  assign header_cookie = head_data[95:64];
  assign header_base = {head_data[143:128], head_data[127:96]};
  assign header_flits = (header_count > 10'(FIRST_FLIT_CODES)) ? 7'd1 + 7'(({1'b0, header_count} + 11'd4) >> 4) : 7'd1;
  assign lookup_context = header_context;

  always_comb begin
    if (header_count == 10'd0) begin
      reject_cause = CAUSE_NO_EXTENTS;
    end
    else if (header_count > 10'(MAX_EXTENTS)) begin
      reject_cause = CAUSE_TOO_MANY_EXTENTS;
    end
    else if (context_valid[header_context]) begin
      reject_cause = CAUSE_TAG_BUSY;
    end
    else begin
      reject_cause = 8'd0;
    end
  end

  // pass of the head flit
  assign starting = !in_message;
  assign current_header_flit = starting || header_flit;
  assign current_pass = starting ? '0 : pass;
  assign current_codes = starting ? header_count : codes_left;
  assign current_flits = starting ? header_flits : flits_left;
  assign current_context = starting ? header_context : message_context;
  assign position = 5'(current_pass) * 5'(LANES);
  assign available = (current_header_flit ? 5'(FIRST_FLIT_CODES) : 5'(SLOTS)) - position;

  always_comb begin
    take = COUNT_BITS'(LANES);
    if ({1'b0, available} < 6'(LANES)) begin
      take = COUNT_BITS'(available);
    end
    if (current_codes < 10'(take)) begin
      take = COUNT_BITS'(current_codes);
    end
  end

  // lane inputs: header flits hold codes from slot 5 on
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      code[i] = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (p * LANES + i < SLOTS && !current_header_flit && current_pass == PASS_BITS'(p)) begin
          code[i] = code[i] | head_data[32 * (p * LANES + i) +: 32];
        end
      end
      for (int p = 0; p < HEADER_PASSES; p++) begin
        if (HEADER_SLOTS + p * LANES + i < SLOTS && current_header_flit && current_pass == PASS_BITS'(p)) begin
          code[i] = code[i] | head_data[32 * (HEADER_SLOTS + p * LANES + i) +: 32];
        end
      end
    end
  end

  // a zero length ends the transfer and travels on as a terminator
  always_comb begin
    token_count = '0;
    extent_count = '0;
    for (int i = 0; i < LANES; i++) begin
      in_pass[i] = COUNT_BITS'(i) < take;
      zero[i] = in_pass[i] && code[i][15:0] == 16'd0;
      token[i] = in_pass[i];
      for (int j = 0; j < i; j++) begin
        if (zero[j]) begin
          token[i] = 1'b0;
        end
      end
      extent[i] = token[i] && !zero[i];
      if (token[i]) begin
        token_count = COUNT_BITS'(i + 1);
      end
      if (extent[i]) begin
        extent_count = COUNT_BITS'(i + 1);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      last_extent[i] = extent[i] && (i == LANES - 1 || !extent[(i + 1) % LANES]);
    end
  end

  assign truncate = |zero;
  assign message_end = truncate || current_codes == 10'(take);
  assign flit_end = message_end || 5'(take) == available;
  assign codes_after = current_codes - 10'(take);

  // prefix of gaps (inclusive) and lengths, first two levels
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      gap_one[i] = {code[i][31], code[i][31:16]};
      length_one[i] = {1'b0, code[i][15:0]};
      if (i >= 1) begin
        gap_one[i] = gap_one[i] + {code[i - 1][31], code[i - 1][31:16]};
        length_one[i] = length_one[i] + {1'b0, code[i - 1][15:0]};
      end
    end
    for (int i = 0; i < LANES; i++) begin
      gap_two[i] = {gap_one[i][16], gap_one[i]};
      length_two[i] = {1'b0, length_one[i]};
      if (i >= 2) begin
        gap_two[i] = gap_two[i] + {gap_one[i - 2][16], gap_one[i - 2]};
        length_two[i] = length_two[i] + {1'b0, length_one[i - 2]};
      end
    end
  end

  // control
  assign stall = d2_valid && (!row_space || (d2_message_end && finish_valid));
  assign header_room = !open_valid && info_space && !(d1_valid && d1_header_pass);
  assign pass_fire = !stall && head_valid && !draining && (in_message || (reject_cause == 8'd0 && header_room));
  assign reject_fire = head_valid && !draining && starting && reject_cause != 8'd0 && !error_valid;
  assign drain_fire = head_valid && draining;
  assign head_pop = drain_fire || reject_fire || (pass_fire && flit_end);
  assign finish_fire = d2_valid && !stall && d2_message_end;
  assign context_open = pass_fire && starting;

  assign message_load = pass_fire || reject_fire || drain_fire;
  assign d1_load = !stall && pass_fire;
  assign d2_load = !stall && d1_valid;

  rte_clock_gate u_message_gate (
    .clk(clk),
    .enable(message_load),
    .test_mode(test_mode),
    .gated_clk(message_clk)
  );

  rte_clock_gate u_header_gate (
    .clk(clk),
    .enable(context_open),
    .test_mode(test_mode),
    .gated_clk(header_clk)
  );

  rte_clock_gate u_d1_gate (
    .clk(clk),
    .enable(d1_load),
    .test_mode(test_mode),
    .gated_clk(d1_clk)
  );

  rte_clock_gate u_d2_gate (
    .clk(clk),
    .enable(d2_load),
    .test_mode(test_mode),
    .gated_clk(d2_clk)
  );

  rte_clock_gate u_loop_gate (
    .clk(clk),
    .enable(row_valid),
    .test_mode(test_mode),
    .gated_clk(loop_clk)
  );

  rte_clock_gate u_finish_gate (
    .clk(clk),
    .enable(finish_fire),
    .test_mode(test_mode),
    .gated_clk(finish_clk)
  );

  rte_clock_gate u_error_gate (
    .clk(clk),
    .enable(reject_fire),
    .test_mode(test_mode),
    .gated_clk(error_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_message <= 1'b0;
      header_flit <= 1'b0;
      pass <= '0;
      draining <= 1'b0;
    end
    else begin
      if (pass_fire) begin
        in_message <= !message_end;
        header_flit <= current_header_flit && !flit_end;
        pass <= flit_end ? '0 : current_pass + 1'b1;
        draining <= message_end && current_flits != 7'd1;
      end
      else if (reject_fire) begin
        draining <= header_flits != 7'd1;
      end
      else if (drain_fire) begin
        draining <= drain_flits != 7'd1;
      end
    end
  end

  always_ff @(posedge message_clk) begin
    if (pass_fire) begin
      codes_left <= codes_after;
      flits_left <= flit_end ? current_flits - 7'd1 : current_flits;
      message_context <= current_context;
      drain_flits <= current_flits - 7'd1;
    end
    else if (reject_fire) begin
      drain_flits <= header_flits - 7'd1;
    end
    else if (drain_fire) begin
      drain_flits <= drain_flits - 7'd1;
    end
  end

  // first stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end
    else if (!stall) begin
      d1_valid <= pass_fire;
    end
  end

  always_ff @(posedge d1_clk) begin
    d1_header_pass <= starting;
    d1_message_end <= message_end;
    d1_truncated <= truncate;
    d1_discard <= current_codes - 10'(extent_count);
    d1_context <= current_context;
    d1_token_count <= token_count;
    d1_last_extent <= last_extent;
    d1_gap <= gap_two;
    d1_length_sum <= length_two;
    for (int i = 0; i < LANES; i++) begin
      d1_length[i] <= code[i][15:0];
    end
  end

  always_ff @(posedge header_clk) begin
    pending_base <= header_base;
    pending_total <= header_total;
  end

  // second stage: last prefix level, lane offsets from the running end, and the pass advance
  always_comb begin
    last_gap = '0;
    last_length = '0;
    for (int i = 0; i < LANES; i++) begin
      gap_total[i] = {d1_gap[i][17], d1_gap[i]};
      length_total[i] = {1'b0, d1_length_sum[i]};
      if (i >= 4) begin
        gap_total[i] = gap_total[i] + {d1_gap[i - 4][17], d1_gap[i - 4]};
        length_total[i] = length_total[i] + {1'b0, d1_length_sum[i - 4]};
      end
      if (d1_last_extent[i]) begin
        last_gap = last_gap | gap_total[i];
        last_length = last_length | length_total[i];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      offset[i] = {gap_total[i][18], gap_total[i], 12'd0};
      if (i >= 1) begin
        offset[i] = offset[i] + {13'd0, length_total[i - 1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end
    else if (!stall) begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge d2_clk) begin
    d2_header_pass <= d1_header_pass;
    d2_message_end <= d1_message_end;
    d2_truncated <= d1_truncated;
    d2_discard <= d1_discard;
    d2_context <= d1_context;
    d2_token_count <= d1_token_count;
    d2_offset <= offset;
    d2_length <= d1_length;
    d2_advance <= {last_gap[18], last_gap, 12'd0} + {13'd0, last_length};
    d2_length_sum <= last_length;
  end

  // third stage: one 48-bit add in the loop, the lane adds hang off it
  assign start = d2_header_pass ? pending_base : running_end;
  assign left_before = d2_header_pass ? pending_total : length_left;
  assign left_after = left_before - {13'd0, d2_length_sum};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      row_extent[i].length = d2_length[i];
      row_extent[i].address = start + {{16{d2_offset[i][31]}}, d2_offset[i]};
    end
  end

  assign row_valid = d2_valid && !stall;
  assign row_count = d2_token_count;

  always_ff @(posedge loop_clk) begin
    running_end <= start + {{16{d2_advance[31]}}, d2_advance};
    length_left <= left_after;
  end

  // slots towards the merge and the table writer
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      finish_valid <= 1'b0;
      error_valid <= 1'b0;
    end
    else begin
      if (context_open) begin
        open_valid <= 1'b1;
      end
      else if (open_taken) begin
        open_valid <= 1'b0;
      end
      if (finish_fire) begin
        finish_valid <= 1'b1;
      end
      else if (finish_taken) begin
        finish_valid <= 1'b0;
      end
      if (reject_fire) begin
        error_valid <= 1'b1;
      end
      else if (error_taken) begin
        error_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge header_clk) begin
    open_context <= header_context;
    open_generation <= lookup_generation + 8'd1;
    open_count <= header_count;
    open_cookie <= header_cookie;
  end

  always_ff @(posedge finish_clk) begin
    finish_context <= d2_context;
    finish_discard <= d2_discard;
    finish_mismatch <= !d2_truncated && left_after != 32'd0;
    finish_truncated <= d2_truncated;
  end

  always_ff @(posedge error_clk) begin
    error_cause <= reject_cause;
    error_context <= header_context;
    error_cookie <= header_cookie;
  end

  assign info_push = context_open;
  assign info_context = header_context;
  assign info_generation = lookup_generation + 8'd1;
  assign info_count = header_count;

  assign idle = !in_message && !draining && !d1_valid && !d2_valid && !open_valid && !finish_valid && !error_valid;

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

  normal_end_last_flit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(pass_fire && message_end && !truncate && current_flits != 7'd1));
  slot_taken_when_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(open_taken && !open_valid) && !(finish_taken && !finish_valid) && !(error_taken && !error_valid));
`endif

endmodule
