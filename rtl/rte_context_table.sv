module rte_context_table
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic open_valid,
  input  logic [5:0] open_context,
  input  logic close_valid,
  input  logic [5:0] close_context,

  input  logic [5:0] lookup_context,
  output logic [7:0] lookup_generation,
  output logic [CONTEXTS-1:0] valid,

  // acknowledgments applied by the merge, used by the assertion only
  input  logic applied_valid,
  input  logic [5:0] applied_context,
  input  logic [7:0] applied_generation
);

  // generations keep their value through reset and bist, so they have no reset
  logic [7:0] generation [CONTEXTS];
  logic generation_clk;

  rte_clock_gate u_generation_gate (
    .clk(clk),
    .enable(open_valid),
    .test_mode(test_mode),
    .gated_clk(generation_clk)
  );

  always_ff @(posedge generation_clk) begin
    generation[open_context] <= generation[open_context] + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (open_valid && open_context == 6'(c)) begin
          valid[c] <= 1'b1;
        end
        else if (close_valid && close_context == 6'(c)) begin
          valid[c] <= 1'b0;
        end
      end
    end
  end

  assign lookup_generation = generation[lookup_context];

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

  open_only_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(open_valid && valid[open_context]));
  close_only_open: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(close_valid && !valid[close_context]));
  applied_to_current: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    applied_valid |-> valid[applied_context] && applied_generation == generation[applied_context]);
`endif

endmodule
