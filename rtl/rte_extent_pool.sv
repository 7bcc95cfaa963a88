module rte_extent_pool
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,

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

  output logic [EXTENT_PAIRS-1:0] free,
  output logic [EXTENT_PAIRS-1:0][6:0] link,
  output logic [EXTENT_PAIRS-1:0][2:0] link_state
);

  // a pair goes back to the free map once its extents have retired and the walker has left it
  localparam logic [1:0] LIFE_FREE = 2'd0;
  localparam logic [1:0] LIFE_USED = 2'd1;
  localparam logic [1:0] LIFE_LEFT = 2'd2;
  localparam logic [1:0] LIFE_RETIRED = 2'd3;

  logic [EXTENT_PAIRS-1:0][1:0] life;
  logic [EXTENT_PAIRS-1:0] take;
  logic [EXTENT_PAIRS-1:0] leave;
  logic [EXTENT_PAIRS-1:0] retire;
  logic [EXTENT_PAIRS-1:0] written;
  logic [EXTENT_PAIRS-1:0] cancel;

  always_comb begin
    for (int p = 0; p < EXTENT_PAIRS; p++) begin
      take[p] = (first_valid && first_pair == 7'(p)) || (reserve_valid && reserve_pair == 7'(p));
      leave[p] = (left_valid && left_pair == 7'(p)) || (extra_left_valid && extra_left_pair == 7'(p));
      cancel[p] = cancel_valid && cancel_pair == 7'(p);
      retire[p] = (retire_valid && retire_pair == 7'(p)) || cancel[p];
      written[p] = write_valid && write_pair == 7'(p);
    end
  end

  always_comb begin
    for (int p = 0; p < EXTENT_PAIRS; p++) begin
      free[p] = life[p] == LIFE_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      life <= '0;
    end
    else begin
      for (int p = 0; p < EXTENT_PAIRS; p++) begin
        case (life[p])
          LIFE_FREE: begin
            if (take[p]) begin
              life[p] <= LIFE_USED;
            end
          end
          LIFE_USED: begin
            if (leave[p] && retire[p]) begin
              life[p] <= LIFE_FREE;
            end
            else if (leave[p]) begin
              life[p] <= LIFE_LEFT;
            end
            else if (retire[p]) begin
              life[p] <= LIFE_RETIRED;
            end
          end
          LIFE_LEFT: begin
            if (retire[p]) begin
              life[p] <= LIFE_FREE;
            end
          end
          default: begin
            if (leave[p]) begin
              life[p] <= LIFE_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link <= '0;
      link_state <= '0;
    end
    else begin
      for (int p = 0; p < EXTENT_PAIRS; p++) begin
        if (written[p]) begin
          link[p] <= write_link;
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

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  genvar i;
  for (i = 0; i < EXTENT_PAIRS; i++) begin : g_check
    take_only_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(take[i] && life[i] != LIFE_FREE));
    leave_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(leave[i] && (life[i] == LIFE_FREE || life[i] == LIFE_LEFT)));
    no_double_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(retire[i] && (life[i] == LIFE_FREE || life[i] == LIFE_RETIRED)));
  end

  two_takes_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(first_valid && reserve_valid && first_pair == reserve_pair));
  two_leaves_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(left_valid && extra_left_valid && left_pair == extra_left_pair));
`endif

endmodule
