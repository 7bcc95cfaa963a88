module rte_top_output #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic test_mode,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_space,

  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready,

  output logic idle
);

  localparam int DEPTH = 2;

  logic [1:0] count;
  logic [WIDTH-1:0] head_data;
  logic load;
  logic queued;
  logic store;
  logic drain;

  // out_ready drives the load enable directly and never reaches the arbiter
  assign load = out_ready | ~out_valid;
  assign queued = count != 2'd0;
  assign store = in_valid & ~(load & ~queued);
  assign drain = load & queued;
  assign in_space = count != 2'(DEPTH);
  assign idle = ~out_valid & ~queued;

  rte_top_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .write(in_valid),
    .push(store),
    .push_data(in_data),
    .pop(drain),
    .head_data(head_data),
    .count(count)
  );

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= queued | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= queued ? head_data : in_data;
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

  push_space: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) in_valid |-> in_space);
  hold_until_taken: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || !rst_n)
    out_valid && !out_ready |=> out_valid && $stable(out_data));
`endif

endmodule
