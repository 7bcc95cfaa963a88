module rte_top_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  typedef logic [REQUESTERS-1:0][REQUESTERS-1:0] order_t;

  // ahead[k][j] is set when requester j goes before k; the order restarts after the last grant
  function automatic order_t order_after(input int last);
    order_t order;
    for (int k = 0; k < REQUESTERS; k++) begin
      for (int j = 0; j < REQUESTERS; j++) begin
        int place_k;
        int place_j;
        place_k = (k - last - 1 + 2 * REQUESTERS) % REQUESTERS;
        place_j = (j - last - 1 + 2 * REQUESTERS) % REQUESTERS;
        order[k][j] = place_j < place_k;
      end
    end
    return order;
  endfunction

  // the order is a register, so a request passes two gates to its grant
  order_t ahead;
  order_t ahead_next;

  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      grant[k] = enable & request[k] & ((request & ahead[k]) == '0);
    end
  end

  always_comb begin
    ahead_next = '0;
    for (int last = 0; last < REQUESTERS; last++) begin
      ahead_next |= grant[last] ? order_after(last) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead <= order_after(REQUESTERS - 1);
    end else if (grant != '0) begin
      ahead <= ahead_next;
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

  one_grant: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $onehot0(grant));
  served: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) enable && request != '0 |-> grant != '0);
`endif

endmodule
