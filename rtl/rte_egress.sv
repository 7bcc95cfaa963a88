module rte_egress
  import rte_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [ENGINES-1:0] engine_desc_valid,
  input  logic [ENGINES-1:0][DESC_BITS-1:0] engine_desc_data,
  output logic [ENGINES-1:0] desc_credit,

  input  logic [ENGINES-1:0] engine_cpl_valid,
  input  logic [ENGINES-1:0][CPL_BITS-1:0] engine_cpl_data,
  output logic [ENGINES-1:0] cpl_credit,

  input  logic response_valid,
  input  logic [CPL_BITS-1:0] response_data,
  output logic response_credit,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [DESC_BITS-1:0] desc_data,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [CPL_BITS-1:0] cpl_data,

  output logic cts_error,
  output logic ack_error,
  output logic idle
);

  localparam int SOURCES = ENGINES + 1;

  // descriptor receive queues
  logic [ENGINES-1:0] desc_head_valid;
  logic [ENGINES-1:0][DESC_BITS-1:0] desc_head_data;
  logic [ENGINES-1:0] desc_grant;
  logic [ENGINES-1:0] desc_queue_empty;

  for (genvar k = 0; k < ENGINES; k++) begin : g_desc_queue
    rte_top_queue #(
      .WIDTH(DESC_BITS),
      .DEPTH(DESC_CREDITS)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .test_mode(test_mode),
      .in_valid(engine_desc_valid[k]),
      .in_data(engine_desc_data[k]),
      .out_valid(desc_head_valid[k]),
      .out_data(desc_head_data[k]),
      .out_take(desc_grant[k]),
      .credit(desc_credit[k]),
      .empty(desc_queue_empty[k])
    );
  end

  // descriptor arbiter
  logic desc_space;
  logic desc_push;
  logic [DESC_BITS-1:0] desc_push_data;
  logic desc_output_idle;

  rte_top_arbiter #(
    .REQUESTERS(ENGINES)
  ) u_desc_arbiter (
    .clk(clk),
    .reset(reset),
    .enable(desc_space),
    .request(desc_head_valid),
    .grant(desc_grant)
  );

  // the engine number goes into tag[1:0]
  always_comb begin
    desc_push_data = '0;
    for (int k = 0; k < ENGINES; k++) begin
      logic [DESC_BITS-1:0] numbered;
      numbered = desc_head_data[k];
      numbered[94:93] = 2'(k);
      desc_push_data |= desc_grant[k] ? numbered : '0;
    end
  end

  assign desc_push = desc_space & (|desc_head_valid);

  rte_top_output #(
    .WIDTH(DESC_BITS)
  ) u_desc_output (
    .clk(clk),
    .reset(reset),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(desc_push),
    .in_data(desc_push_data),
    .in_space(desc_space),
    .out_valid(desc_valid),
    .out_data(desc_data),
    .out_ready(desc_ready),
    .idle(desc_output_idle)
  );

  // completion receive queues, the top's own last
  logic [SOURCES-1:0] cpl_source_valid;
  logic [SOURCES-1:0][CPL_BITS-1:0] cpl_source_data;
  logic [SOURCES-1:0] cpl_head_valid;
  logic [SOURCES-1:0][CPL_BITS-1:0] cpl_head_data;
  logic [SOURCES-1:0] cpl_grant;
  logic [SOURCES-1:0] cpl_queue_empty;
  logic [SOURCES-1:0] cpl_source_credit;

  assign cpl_source_valid = {response_valid, engine_cpl_valid};
  assign cpl_source_data = {response_data, engine_cpl_data};
  assign cpl_credit = cpl_source_credit[ENGINES-1:0];
  assign response_credit = cpl_source_credit[ENGINES];

  for (genvar k = 0; k < SOURCES; k++) begin : g_cpl_queue
    rte_top_queue #(
      .WIDTH(CPL_BITS),
      .DEPTH(k < ENGINES ? CPL_CREDITS : RESPONSE_CREDITS)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .test_mode(test_mode),
      .in_valid(cpl_source_valid[k]),
      .in_data(cpl_source_data[k]),
      .out_valid(cpl_head_valid[k]),
      .out_data(cpl_head_data[k]),
      .out_take(cpl_grant[k]),
      .credit(cpl_source_credit[k]),
      .empty(cpl_queue_empty[k])
    );
  end

  // completion arbiter
  logic cpl_space;
  logic cpl_push;
  logic [CPL_BITS-1:0] cpl_push_data;
  logic cpl_output_idle;

  rte_top_arbiter #(
    .REQUESTERS(SOURCES)
  ) u_cpl_arbiter (
    .clk(clk),
    .reset(reset),
    .enable(cpl_space),
    .request(cpl_head_valid),
    .grant(cpl_grant)
  );

  always_comb begin
    cpl_push_data = '0;
    for (int k = 0; k < SOURCES; k++) begin
      logic [CPL_BITS-1:0] numbered;
      numbered = cpl_head_data[k];
      if (k < ENGINES) begin
        numbered[33:32] = 2'(k);
      end
      cpl_push_data |= cpl_grant[k] ? numbered : '0;
    end
  end

  assign cpl_push = cpl_space & (|cpl_head_valid);

  rte_top_output #(
    .WIDTH(CPL_BITS)
  ) u_cpl_output (
    .clk(clk),
    .reset(reset),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(cpl_push),
    .in_data(cpl_push_data),
    .in_space(cpl_space),
    .out_valid(cpl_valid),
    .out_data(cpl_data),
    .out_ready(cpl_ready),
    .idle(cpl_output_idle)
  );

  // error completions as they leave
  logic [7:0] leaving_cause;
  logic leaving_error;

  assign leaving_cause = cpl_data[47:40];
  assign leaving_error = cpl_valid & (cpl_data[49:48] == CPL_ERROR);

  always_ff @(posedge clk) begin
    if (reset) begin
      cts_error <= 1'b0;
      ack_error <= 1'b0;
    end else begin
      cts_error <= cpl_ready
                 & leaving_error
                 & (leaving_cause >= CAUSE_NO_EXTENTS)
                 & (leaving_cause <= CAUSE_BAD_KIND);
      ack_error <= cpl_ready
                 & leaving_error
                 & (leaving_cause >= CAUSE_STALE_GENERATION)
                 & (leaving_cause <= CAUSE_BAD_ACK_LENGTH);
    end
  end

  // quiet when nothing is held
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= (&desc_queue_empty)
            & (&cpl_queue_empty)
            & desc_output_idle
            & cpl_output_idle;
    end
  end

endmodule
