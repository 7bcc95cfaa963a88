module rte_extent_pool
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // table writer
  input  logic first_valid,
  input  logic [6:0] first_pair,
  input  logic reserve_valid,
  input  logic [6:0] reserve_pair,
  input  logic write_valid,
  input  logic [6:0] write_pair,
  input  logic [2:0] write_state,
  input  logic [6:0] write_link,
  input  logic cancel_valid,
  input  logic [6:0] cancel_pair,

  // walker
  input  logic left_valid,
  input  logic [6:0] left_pair,
  input  logic extra_left_valid,
  input  logic [6:0] extra_left_pair,

  // acknowledgment merge
  input  logic retire_valid,
  input  logic [6:0] retire_pair,
  input  logic retire_odd,

  output logic [EXTENT_PAIRS-1:0] free,
  output logic [EXTENT_PAIRS-1:0][1:0] retired,
  output logic [EXTENT_PAIRS-1:0][6:0] link,
  output logic [EXTENT_PAIRS-1:0][2:0] link_state
);

  // flags of a pair: walker left, odd extent retired, even extent retired
  localparam int LEFT = 2;
  localparam int ODD = 1;
  localparam int EVEN = 0;

  logic [EXTENT_PAIRS-1:0][2:0] flags;
  logic [EXTENT_PAIRS-1:0] take;
  logic [EXTENT_PAIRS-1:0] leave;
  logic [EXTENT_PAIRS-1:0] retire_even;
  logic [EXTENT_PAIRS-1:0] retire_odd_half;
  logic [EXTENT_PAIRS-1:0] written;
  logic [EXTENT_PAIRS-1:0] cancel;
  logic odd_unused;
  logic flag_load;
  logic link_load;
  logic state_load;
  logic flag_clk;
  logic link_clk;
  logic state_clk;

  assign odd_unused = write_state == LINK_LAST_EVEN || write_state == LINK_TRUNCATED_EVEN;

  always_comb begin
    for (int p = 0; p < EXTENT_PAIRS; p++) begin
      take[p] = (first_valid && first_pair == 7'(p)) || (reserve_valid && reserve_pair == 7'(p));
      leave[p] = (left_valid && left_pair == 7'(p)) || (extra_left_valid && extra_left_pair == 7'(p));
      cancel[p] = cancel_valid && cancel_pair == 7'(p);
      retire_even[p] = retire_valid && retire_pair == 7'(p) && !retire_odd;
      retire_odd_half[p] = retire_valid && retire_pair == 7'(p) && retire_odd;
      written[p] = write_valid && write_pair == 7'(p);
    end
  end

  always_comb begin
    for (int p = 0; p < EXTENT_PAIRS; p++) begin
      free[p] = &flags[p];
      retired[p] = flags[p][ODD:EVEN];
    end
  end

  // each table clocks only in the cycles that can change it
  assign flag_load = rst || first_valid || reserve_valid || left_valid || extra_left_valid || retire_valid || cancel_valid || (write_valid && odd_unused);
  assign link_load = rst || write_valid;
  assign state_load = rst || write_valid || cancel_valid || first_valid || reserve_valid;

  rte_clock_gate u_flag_gate (
    .clk(clk),
    .enable(flag_load),
    .test_mode(test_mode),
    .gated_clk(flag_clk)
  );

  rte_clock_gate u_link_gate (
    .clk(clk),
    .enable(link_load),
    .test_mode(test_mode),
    .gated_clk(link_clk)
  );

  rte_clock_gate u_state_gate (
    .clk(clk),
    .enable(state_load),
    .test_mode(test_mode),
    .gated_clk(state_clk)
  );

  // the first pair of a transfer is taken and written at one edge, so a take loads the flag of an unused odd half
  always_ff @(posedge flag_clk) begin
    if (rst) begin
      flags <= '1;
    end
    else begin
      for (int p = 0; p < EXTENT_PAIRS; p++) begin
        if (take[p]) begin
          flags[p] <= {1'b0, written[p] && odd_unused, 1'b0};
        end
        else begin
          flags[p][LEFT] <= flags[p][LEFT] || leave[p];
          flags[p][ODD] <= flags[p][ODD] || retire_odd_half[p] || cancel[p] || (written[p] && odd_unused);
          flags[p][EVEN] <= flags[p][EVEN] || retire_even[p] || cancel[p];
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (rst) begin
      link <= '0;
    end
    else begin
      for (int p = 0; p < EXTENT_PAIRS; p++) begin
        if (written[p]) begin
          link[p] <= write_link;
        end
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (rst) begin
      link_state <= '0;
    end
    else begin
      for (int p = 0; p < EXTENT_PAIRS; p++) begin
        if (written[p]) begin
          link_state[p] <= write_state;
        end
        else if (cancel[p]) begin
          link_state[p] <= LINK_CANCELLED;
        end
        else if (take[p]) begin
          link_state[p] <= LINK_UNWRITTEN;
        end
      end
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

  // every flag is set once between two takes
  genvar i;
  for (i = 0; i < EXTENT_PAIRS; i++) begin : g_check
    take_only_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(take[i] && !free[i]));
    leave_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(leave[i] && flags[i][LEFT]));
    retire_even_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !((retire_even[i] || cancel[i]) && flags[i][EVEN]));
    retire_odd_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      !((retire_odd_half[i] || cancel[i] || (written[i] && odd_unused && !take[i])) && flags[i][ODD]));
    unused_half_retired: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) written[i] && odd_unused |=> flags[i][ODD]);
    retire_written_only: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      !((retire_even[i] || retire_odd_half[i]) && (link_state[i] == LINK_UNWRITTEN || link_state[i] == LINK_CANCELLED)));
  end

  two_takes_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(first_valid && reserve_valid && first_pair == reserve_pair));
  two_leaves_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(left_valid && extra_left_valid && left_pair == extra_left_pair));
`endif

endmodule
