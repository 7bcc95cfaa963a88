module rte_ingress
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic cts_valid,
  output logic cts_ready,
  input  logic [FLIT_BITS-1:0] cts_data,

  input  logic ack_valid,
  output logic ack_ready,
  input  logic [ACK_BITS-1:0] ack_data,

  output logic reset,
  output logic [ENGINES-1:0] engine_rst_n,

  output logic [ENGINES-1:0] flit_valid,
  output logic [FLIT_BITS-1:0] flit_data,
  input  logic [ENGINES-1:0] flit_credit,

  output logic [ENGINES-1:0] engine_ack_valid,
  output logic [ACK_BITS-1:0] engine_ack_data,
  input  logic [ENGINES-1:0] ack_credit,

  output logic request_valid,
  output logic [2*SLOT_BITS-1:0] request_data,
  output logic request_start,
  input  logic request_credit,

  input  logic resume,
  output logic idle,
  output logic [ENGINES-1:0] flit_idle,
  output logic [ENGINES-1:0] flit_returned
);

  localparam int FLIT_ENTRY_BITS = FLIT_BITS + 4;
  localparam int ACK_ENTRY_BITS = ACK_BITS + 2;
  localparam int FLIT_CREDIT_BITS = $clog2(FLIT_CREDITS + 1);
  localparam int ACK_CREDIT_BITS = $clog2(ACK_CREDITS + 1);
  localparam int REQUEST_CREDIT_BITS = $clog2(REQUEST_CREDITS + 1);
  localparam int RELEASE_BITS = $clog2(RESET_RELEASE_CYCLES + 1);

  // reset pipeline
  logic reset_first_n;
  logic reset_second_n;

  always_ff @(posedge clk) begin
    reset_first_n <= rst_n;
    reset_second_n <= reset_first_n;
    engine_rst_n <= {ENGINES{reset_first_n}};
  end

  assign reset = ~reset_second_n;

  // ready release after the engines leave reset
  logic [RELEASE_BITS-1:0] release_count;
  logic released;

  assign released = release_count == RELEASE_BITS'(RESET_RELEASE_CYCLES);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_count <= '0;
    end else if (!released) begin
      release_count <= release_count + 1'b1;
    end
  end

  // returned credits
  logic [ENGINES-1:0] flit_credit_returned;
  logic [ENGINES-1:0] ack_credit_returned;
  logic request_credit_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_credit_returned <= '0;
      ack_credit_returned <= '0;
      request_credit_returned <= 1'b0;
    end else begin
      flit_credit_returned <= flit_credit;
      ack_credit_returned <= ack_credit;
      request_credit_returned <= request_credit;
    end
  end

  assign flit_returned = flit_credit_returned;

  // message tracking
  logic cts_accept;
  logic [3:0] arrival_kind;
  logic [9:0] arrival_extents;
  logic [6:0] arrival_continuations;
  logic [6:0] remaining;
  logic [1:0] message_engine;
  logic arrival_header;
  logic arrival_cts;
  logic arrival_top;
  logic arrival_start;
  logic [1:0] arrival_engine;
  logic [FLIT_BITS-1:0] arrival_data;

  assign cts_accept = cts_valid & cts_ready;
  assign arrival_kind = cts_data[31:28];
  assign arrival_extents = cts_data[9:0];
  assign arrival_header = remaining == '0;
  assign arrival_cts = arrival_header & (arrival_kind == KIND_CTS);
  assign arrival_top = arrival_header & (arrival_kind != KIND_CTS);
  assign arrival_engine = arrival_header ? cts_data[17:16] : message_engine;

  // later flits hold 16 codes each after the 11 of the header, so (n + 4) / 16 of them follow
  always_comb begin
    arrival_continuations = '0;
    if (arrival_extents > 10'(FIRST_FLIT_CODES)) begin
      arrival_continuations = 7'(arrival_extents[9:4]) + 7'(arrival_extents[3:0] >= 4'd12);
    end
  end

  assign arrival_start = arrival_header
                       & (arrival_kind == KIND_CONFIG_WRITE)
                       & (cts_data[7:0] == REG_MBIST_CONTROL)
                       & cts_data[SLOT_BITS];

  // the engine sees tag[1:0] cleared in the header
  always_comb begin
    arrival_data = cts_data;
    if (arrival_cts) begin
      arrival_data[17:16] = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      message_engine <= '0;
    end else if (cts_accept) begin
      if (arrival_header) begin
        remaining <= arrival_cts ? arrival_continuations : '0;
        message_engine <= cts_data[17:16];
      end else begin
        remaining <= remaining - 1'b1;
      end
    end
  end

  // flit skid queue
  logic [FLIT_ENTRY_BITS-1:0] arrival_entry;
  logic [FLIT_ENTRY_BITS-1:0] flit_skid_head;
  logic [1:0] flit_skid_count;
  logic flit_skid_push;
  logic flit_skid_pop;
  logic flit_head_valid;
  logic flit_head_top;
  logic flit_head_start;
  logic [1:0] flit_head_engine;
  logic flit_head_free;

  assign arrival_entry = {arrival_top, arrival_start, arrival_engine, arrival_data};
  assign flit_head_free = ~flit_head_valid | (|flit_valid) | request_valid;
  assign flit_skid_push = cts_accept & ~(flit_head_free & (flit_skid_count == 2'd0));
  assign flit_skid_pop = flit_head_free & (flit_skid_count != 2'd0);

  // the skid entries sample the pins and keep the free-running clock
  rte_top_fifo #(
    .WIDTH(FLIT_ENTRY_BITS),
    .DEPTH(2),
    .GATED(1'b0)
  ) u_flit_skid (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .write(cts_accept),
    .push(flit_skid_push),
    .push_data(arrival_entry),
    .pop(flit_skid_pop),
    .head_data(flit_skid_head),
    .count(flit_skid_count)
  );

  // flit head register, which drives the spine
  logic [FLIT_ENTRY_BITS-1:0] flit_source;
  logic flit_source_valid;
  logic flit_next_valid;
  logic flit_next_top;
  logic flit_next_start;
  logic [1:0] flit_next_engine;
  logic flit_load;
  logic flit_clk;

  assign flit_source = (flit_skid_count != 2'd0) ? flit_skid_head : arrival_entry;
  assign flit_source_valid = (flit_skid_count != 2'd0) | cts_accept;
  assign flit_next_valid = flit_head_free ? flit_source_valid : 1'b1;
  assign flit_next_top = flit_head_free ? flit_source[FLIT_BITS+3] : flit_head_top;
  assign flit_next_start = flit_head_free ? flit_source[FLIT_BITS+2] : flit_head_start;
  assign flit_next_engine = flit_head_free ? flit_source[FLIT_BITS+1 -: 2] : flit_head_engine;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_head_top <= 1'b0;
      flit_head_start <= 1'b0;
      flit_head_engine <= '0;
    end else if (flit_head_free) begin
      flit_head_top <= flit_source[FLIT_BITS+3];
      flit_head_start <= flit_source[FLIT_BITS+2];
      flit_head_engine <= flit_source[FLIT_BITS+1 -: 2];
    end
  end

  // the data loads only with a flit, so the broadcast holds still while no flit is valid
  assign flit_load = flit_head_free & flit_source_valid;

  rte_clock_gate u_flit_gate (
    .clk(clk),
    .enable(flit_load),
    .test_mode(test_mode),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_data <= flit_source[FLIT_BITS-1:0];
  end

  // flit credits
  logic [ENGINES-1:0][FLIT_CREDIT_BITS-1:0] flit_credits;
  logic [ENGINES-1:0][FLIT_CREDIT_BITS-1:0] flit_credits_next;
  logic [ENGINES-1:0] flit_send_next;
  logic [REQUEST_CREDIT_BITS-1:0] request_credits;
  logic [REQUEST_CREDIT_BITS-1:0] request_credits_next;
  logic request_send_next;

  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      flit_credits_next[k] = flit_credits[k]
                           - FLIT_CREDIT_BITS'(flit_valid[k])
                           + FLIT_CREDIT_BITS'(flit_credit_returned[k]);
      flit_send_next[k] = flit_next_valid
                        & ~flit_next_top
                        & (flit_next_engine == 2'(k))
                        & (flit_credits_next[k] != '0);
    end
  end

  assign request_credits_next = request_credits
                              - REQUEST_CREDIT_BITS'(request_valid)
                              + REQUEST_CREDIT_BITS'(request_credit_returned);
  assign request_send_next = flit_next_valid & flit_next_top & (request_credits_next != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_head_valid <= 1'b0;
      flit_valid <= '0;
      request_valid <= 1'b0;
      flit_credits <= {ENGINES{FLIT_CREDIT_BITS'(FLIT_CREDITS)}};
      request_credits <= REQUEST_CREDIT_BITS'(REQUEST_CREDITS);
    end else begin
      flit_head_valid <= flit_next_valid;
      flit_valid <= flit_send_next;
      request_valid <= request_send_next;
      flit_credits <= flit_credits_next;
      request_credits <= request_credits_next;
    end
  end

  assign request_data = flit_data[2*SLOT_BITS-1:0];
  assign request_start = flit_head_start;

  // acknowledgment skid queue
  logic ack_accept;
  logic [ACK_ENTRY_BITS-1:0] ack_arrival_entry;
  logic [ACK_ENTRY_BITS-1:0] ack_skid_head;
  logic [1:0] ack_skid_count;
  logic ack_skid_push;
  logic ack_skid_pop;
  logic ack_head_valid;
  logic [1:0] ack_head_engine;
  logic ack_head_free;

  assign ack_accept = ack_valid & ack_ready;
  assign ack_arrival_entry = {ack_data[1:0], ack_data[ACK_BITS-1:2], 2'b00};
  assign ack_head_free = ~ack_head_valid | (|engine_ack_valid);
  assign ack_skid_push = ack_accept & ~(ack_head_free & (ack_skid_count == 2'd0));
  assign ack_skid_pop = ack_head_free & (ack_skid_count != 2'd0);

  rte_top_fifo #(
    .WIDTH(ACK_ENTRY_BITS),
    .DEPTH(2),
    .GATED(1'b0)
  ) u_ack_skid (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .write(ack_accept),
    .push(ack_skid_push),
    .push_data(ack_arrival_entry),
    .pop(ack_skid_pop),
    .head_data(ack_skid_head),
    .count(ack_skid_count)
  );

  // acknowledgment head register
  logic [ACK_ENTRY_BITS-1:0] ack_source;
  logic ack_source_valid;
  logic ack_next_valid;
  logic [1:0] ack_next_engine;

  assign ack_source = (ack_skid_count != 2'd0) ? ack_skid_head : ack_arrival_entry;
  assign ack_source_valid = (ack_skid_count != 2'd0) | ack_accept;
  assign ack_next_valid = ack_head_free ? ack_source_valid : 1'b1;
  assign ack_next_engine = ack_head_free ? ack_source[ACK_ENTRY_BITS-1 -: 2] : ack_head_engine;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_head_engine <= '0;
    end else if (ack_head_free) begin
      ack_head_engine <= ack_source[ACK_ENTRY_BITS-1 -: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (ack_head_free) begin
      engine_ack_data <= ack_source[ACK_BITS-1:0];
    end
  end

  // acknowledgment credits
  logic [ENGINES-1:0][ACK_CREDIT_BITS-1:0] ack_credits;
  logic [ENGINES-1:0][ACK_CREDIT_BITS-1:0] ack_credits_next;
  logic [ENGINES-1:0] ack_send_next;

  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      ack_credits_next[k] = ack_credits[k]
                          - ACK_CREDIT_BITS'(engine_ack_valid[k])
                          + ACK_CREDIT_BITS'(ack_credit_returned[k]);
      ack_send_next[k] = ack_next_valid
                       & (ack_next_engine == 2'(k))
                       & (ack_credits_next[k] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_head_valid <= 1'b0;
      engine_ack_valid <= '0;
      ack_credits <= {ENGINES{ACK_CREDIT_BITS'(ACK_CREDITS)}};
    end else begin
      ack_head_valid <= ack_next_valid;
      engine_ack_valid <= ack_send_next;
      ack_credits <= ack_credits_next;
    end
  end

  // port stop for the memory BIST
  logic stop;
  logic stop_next;
  logic start_behind;
  logic start_behind_next;
  logic start_passed;
  logic ack_stop_next;

  assign stop_next = (stop | (cts_accept & arrival_start)) & ~resume;

  // a start queued behind other flits leaves ack_ready open until it passes to the configuration unit, because
  // the flits ahead of it can wait for flit credits that only returned acknowledgments free
  assign start_passed = request_send_next & flit_next_start;
  assign start_behind_next = (start_behind | (flit_skid_push & arrival_start)) & ~start_passed;
  assign ack_stop_next = stop_next & ~start_behind_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      stop <= 1'b0;
      start_behind <= 1'b0;
    end else begin
      stop <= stop_next;
      start_behind <= start_behind_next;
    end
  end

  // ready, cleared by the pin reset at the first low sample
  logic [1:0] flit_skid_count_next;
  logic [1:0] ack_skid_count_next;

  assign flit_skid_count_next = flit_skid_count + 2'(flit_skid_push) - 2'(flit_skid_pop);
  assign ack_skid_count_next = ack_skid_count + 2'(ack_skid_push) - 2'(ack_skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      cts_ready <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      cts_ready <= released & ~stop_next & (flit_skid_count_next < 2'd2);
      ack_ready <= released & ~ack_stop_next & (ack_skid_count_next < 2'd2);
    end
  end

  // quiet when every credit is home. Flit credits are reported by engine, because the flits of an engine with
  // an open context may wait for acknowledgments.
  logic credits_home;

  always_comb begin
    credits_home = request_credits == REQUEST_CREDIT_BITS'(REQUEST_CREDITS);
    for (int k = 0; k < ENGINES; k++) begin
      credits_home &= ack_credits[k] == ACK_CREDIT_BITS'(ACK_CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
      flit_idle <= '0;
    end else begin
      idle <= ~flit_head_valid
            & ~ack_head_valid
            & (flit_skid_count == 2'd0)
            & (ack_skid_count == 2'd0)
            & credits_home
            & ~(|ack_credit_returned)
            & ~request_credit_returned;
      for (int k = 0; k < ENGINES; k++) begin
        flit_idle[k] <= (flit_credits[k] == FLIT_CREDIT_BITS'(FLIT_CREDITS)) & ~flit_credit_returned[k];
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

  for (genvar k = 0; k < ENGINES; k++) begin : g_check
    flit_credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      flit_credits[k] <= FLIT_CREDIT_BITS'(FLIT_CREDITS));
    ack_credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      ack_credits[k] <= ACK_CREDIT_BITS'(ACK_CREDITS));
    flit_with_credit: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      flit_valid[k] |-> flit_credits[k] != '0);
    ack_with_credit: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      engine_ack_valid[k] |-> ack_credits[k] != '0);
  end
  request_credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    request_credits <= REQUEST_CREDIT_BITS'(REQUEST_CREDITS));
  request_with_credit: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    request_valid |-> request_credits != '0);
  one_target: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    $onehot0({flit_valid, request_valid}));
  // a queued start holds the flit port shut, and acknowledgments stop once it has passed
  start_behind_stopped: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    start_behind |-> stop && !cts_ready && !resume);
  start_passed_closed: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    request_valid && request_start |-> !ack_ready);
`endif

endmodule
