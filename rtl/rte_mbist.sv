module rte_mbist
  import rte_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic start,
  output logic done,
  output logic refused,
  output logic [BIST_FLAGS-1:0] flags,

  input  logic ingress_idle,
  input  logic [ENGINES-1:0] ingress_flit_idle,
  input  logic [ENGINES-1:0] ingress_flit_returned,
  input  logic egress_idle,
  input  logic config_idle,
  input  logic [ENGINES-1:0] engine_idle,
  input  logic [ENGINES-1:0] engine_busy,
  input  logic [ENGINES-1:0][BIST_MACROS-1:0] engine_fail,

  output logic bist_select,
  output logic bist_write,
  output logic bist_read,
  output logic [6:0] bist_addr,
  output logic bist_pattern,
  output logic [1:0] bist_write_invert,
  output logic [1:0] bist_expect_invert,
  output logic [1:0] bist_mask,
  output logic bist_c_only,
  output logic bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SELECT_ON,
    MARCH,
    SELECT_OFF,
    COLLECT
  } state_t;

  localparam int SETTLE_BITS = $clog2(MBIST_SETTLE_CYCLES + 1);
  localparam logic [3:0] LAST_ELEMENT = 4'd13;

  state_t state;
  logic [SETTLE_BITS-1:0] settle_count;
  logic [3:0] wait_count;

  // status from the rest of the block
  logic [ENGINES-1:0] engine_idle_seen;
  logic [ENGINES-1:0] engine_busy_seen;
  logic [ENGINES-1:0] engine_settled;
  logic busy_fell;
  logic quiet;
  logic settled;

  // An engine with an open context may hold flits and extents that wait for the acknowledgments the stopped
  // port holds back, so it counts as settled while busy and taking no flit. One that is neither idle nor busy is
  // still waited for, and a context that closes restarts the count, so the completion it queues is seen.
  assign engine_settled = (engine_idle_seen & ingress_flit_idle) | (engine_busy_seen & ~ingress_flit_returned);
  assign busy_fell = |(engine_busy_seen & ~engine_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_idle_seen <= '0;
      engine_busy_seen <= '0;
      quiet <= 1'b0;
    end else begin
      engine_idle_seen <= engine_idle;
      engine_busy_seen <= engine_busy;
      quiet <= (&engine_settled) & ~busy_fell & ingress_idle & egress_idle & config_idle;
    end
  end

  assign settled = settle_count == SETTLE_BITS'(MBIST_SETTLE_CYCLES);

  // march position
  logic [3:0] element;
  logic [6:0] address;
  logic phase;

  // element table: March C- on the solid and the checkerboard background, then two mask elements on C
  logic descending;
  logic two_operations;
  logic operation_write;
  logic [1:0] operation_invert;
  logic [1:0] operation_mask;
  logic operation_c_only;
  logic element_pattern;

  always_comb begin
    logic [2:0] step;
    step = (element >= 4'd6) ? 3'(element - 4'd6) : element[2:0];
    element_pattern = element >= 4'd6;
    descending = 1'b0;
    two_operations = 1'b1;
    operation_write = 1'b0;
    operation_invert = 2'b00;
    operation_mask = 2'b11;
    operation_c_only = 1'b0;
    if (element == 4'd12) begin
      operation_c_only = 1'b1;
      operation_write = ~phase;
      operation_invert = phase ? 2'b01 : 2'b11;
      operation_mask = 2'b01;
    end else if (element == 4'd13) begin
      operation_c_only = 1'b1;
      operation_write = ~phase;
      operation_invert = phase ? 2'b11 : 2'b10;
      operation_mask = 2'b10;
    end else begin
      case (step)
        3'd0: begin
          two_operations = 1'b0;
          operation_write = 1'b1;
        end
        3'd1: begin
          operation_write = phase;
          operation_invert = phase ? 2'b11 : 2'b00;
        end
        3'd2: begin
          operation_write = phase;
          operation_invert = phase ? 2'b00 : 2'b11;
        end
        3'd3: begin
          descending = 1'b1;
          operation_write = phase;
          operation_invert = phase ? 2'b11 : 2'b00;
        end
        3'd4: begin
          descending = 1'b1;
          operation_write = phase;
          operation_invert = phase ? 2'b00 : 2'b11;
        end
        default: begin
          two_operations = 1'b0;
        end
      endcase
    end
  end

  logic element_done;
  logic march_done;
  logic next_descending;

  assign element_done = (~two_operations | phase) & (address == (descending ? 7'd0 : 7'd127));
  assign march_done = element_done & (element == LAST_ELEMENT);
  assign next_descending = (element == 4'd2) | (element == 4'd3) | (element == 4'd8) | (element == 4'd9);

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      settle_count <= '0;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          settle_count <= '0;
          if (start) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (!quiet) begin
            settle_count <= '0;
          end else if (!settled) begin
            settle_count <= settle_count + 1'b1;
          end else if (|engine_busy_seen) begin
            done <= 1'b1;
            refused <= 1'b1;
            state <= IDLE;
          end else begin
            refused <= 1'b0;
            wait_count <= '0;
            state <= SELECT_ON;
          end
        end
        SELECT_ON: begin
          wait_count <= wait_count + 1'b1;
          element <= '0;
          address <= '0;
          phase <= 1'b0;
          if (wait_count == 4'd1) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (two_operations && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (element_done) begin
              element <= element + 1'b1;
              address <= next_descending ? 7'd127 : 7'd0;
            end else begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end
          end
          if (march_done) begin
            wait_count <= '0;
            state <= SELECT_OFF;
          end
        end
        SELECT_OFF: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd1) begin
            wait_count <= '0;
            state <= COLLECT;
          end
        end
        COLLECT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'(MBIST_FLAG_DELAY - 1)) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // fail flags, engine k macro m to bit 5k+m
  logic [BIST_FLAGS-1:0] fail_seen;

  always_ff @(posedge clk) begin
    fail_seen <= engine_fail;
  end

  assign flags = fail_seen;

  // bus registers
  logic march;

  assign march = state == MARCH;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_select <= (state == SELECT_ON) | march | (state == SELECT_OFF);
      bist_write <= march & operation_write;
      bist_read <= march & ~operation_write;
      bist_clear <= (state == SELECT_ON) & (wait_count == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_pattern <= element_pattern;
    bist_write_invert <= operation_invert;
    bist_expect_invert <= operation_invert;
    bist_mask <= operation_mask;
    bist_c_only <= operation_c_only;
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

  // every macro enable rests for two cycles on each side of a select change
  logic enable;

  assign enable = bist_write | bist_read;

  select_guard_before: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    bist_select != $past(bist_select) |-> !enable && !$past(enable) && !$past(enable, 2));
  select_guard_after: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    bist_select != $past(bist_select) |=> !enable);
  enable_selected: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    enable |-> bist_select);
  // the verdict follows a full window of settled status, a start only on idle and free engines
  for (genvar back = 1; back <= MBIST_SETTLE_CYCLES; back++) begin : g_settle_window
    settle_window: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      state == SETTLE && settled && quiet |-> $past(quiet, back));
  end
  start_free: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    state == SETTLE && settled && quiet && !(|engine_busy_seen) |-> (&engine_idle_seen) && (&ingress_flit_idle));
  refused_busy: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    done && refused |-> $past(|engine_busy_seen));
  // flags reach the result at least MBIST_FLAG_DELAY cycles after the last read
  for (genvar back = 1; back <= MBIST_FLAG_DELAY; back++) begin : g_flags_late
    flags_late: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      done && !refused |-> !$past(bist_read, back));
  end
`endif

endmodule
