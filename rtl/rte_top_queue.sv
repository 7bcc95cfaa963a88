module rte_top_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_take,

  output logic credit,
  output logic empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0] head_data;
  logic stored;
  logic store;
  logic drain;

  // bypass when empty
  assign stored = count != '0;
  assign out_valid = stored | in_valid;
  assign out_data = stored ? head_data : in_data;
  assign store = in_valid & ~(out_take & ~stored);
  assign drain = out_take & stored;
  assign empty = ~stored & ~in_valid;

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

  // one credit per entry taken
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= out_take;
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

  // the sender holds a credit for every entry in flight, so a full queue never receives
  no_overrun: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) in_valid |-> count != COUNT_BITS'(DEPTH));
  take_valid: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) out_take |-> out_valid);
`endif

endmodule
