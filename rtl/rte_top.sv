module rte_top
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cts_valid,
  output logic cts_ready,
  input  logic [FLIT_BITS-1:0] cts_data,

  input  logic ack_valid,
  output logic ack_ready,
  input  logic [ACK_BITS-1:0] ack_data,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [DESC_BITS-1:0] desc_data,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [CPL_BITS-1:0] cpl_data,

  input  logic scan_en,
  input  logic test_mode,
  // scan_in[99:80] feed the top's own chains, which the layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [99:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [99:0] scan_out
);

  logic reset;
  logic [ENGINES-1:0] engine_rst_n;

  // the partitions' chains pass the top with no register, so they are gated by scan_en: in operation their
  // ports hold 0 and carry no path between the partitions and the pins
  logic [79:0] engine_scan_in;
  logic [79:0] engine_scan_out;

  assign engine_scan_in = scan_in[79:0] & {80{scan_en}};
  assign scan_out[79:0] = engine_scan_out & {80{scan_en}};

  // engine interfaces
  logic [ENGINES-1:0] flit_valid;
  logic [FLIT_BITS-1:0] flit_data;
  logic [ENGINES-1:0] flit_credit;
  logic [ENGINES-1:0] engine_ack_valid;
  logic [ACK_BITS-1:0] engine_ack_data;
  logic [ENGINES-1:0] ack_credit;
  logic [ENGINES-1:0] engine_desc_valid;
  logic [ENGINES-1:0][DESC_BITS-1:0] engine_desc_data;
  logic [ENGINES-1:0] desc_credit;
  logic [ENGINES-1:0] engine_cpl_valid;
  logic [ENGINES-1:0][CPL_BITS-1:0] engine_cpl_data;
  logic [ENGINES-1:0] cpl_credit;
  logic [ENGINES-1:0] engine_idle;
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0][BIST_MACROS-1:0] engine_fail;

  // configuration path
  logic request_valid;
  logic [2*SLOT_BITS-1:0] request_data;
  logic request_start;
  logic request_credit;
  logic response_valid;
  logic [CPL_BITS-1:0] response_data;
  logic response_credit;
  logic cts_error;
  logic ack_error;
  logic resume;

  // memory BIST
  logic mbist_start;
  logic mbist_done;
  logic mbist_refused;
  logic [BIST_FLAGS-1:0] mbist_flags;
  logic ingress_idle;
  logic [ENGINES-1:0] ingress_flit_idle;
  logic [ENGINES-1:0] ingress_flit_returned;
  logic egress_idle;
  logic config_idle;
  logic bist_select;
  logic bist_write;
  logic bist_read;
  logic [6:0] bist_addr;
  logic bist_pattern;
  logic [1:0] bist_write_invert;
  logic [1:0] bist_expect_invert;
  logic [1:0] bist_mask;
  logic bist_c_only;
  logic bist_clear;

  rte_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cts_valid(cts_valid),
    .cts_ready(cts_ready),
    .cts_data(cts_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .reset(reset),
    .engine_rst_n(engine_rst_n),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .flit_credit(flit_credit),
    .engine_ack_valid(engine_ack_valid),
    .engine_ack_data(engine_ack_data),
    .ack_credit(ack_credit),
    .request_valid(request_valid),
    .request_data(request_data),
    .request_start(request_start),
    .request_credit(request_credit),
    .resume(resume),
    .idle(ingress_idle),
    .flit_idle(ingress_flit_idle),
    .flit_returned(ingress_flit_returned)
  );

  rte_egress u_egress (
    .clk(clk),
    .reset(reset),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .engine_desc_valid(engine_desc_valid),
    .engine_desc_data(engine_desc_data),
    .desc_credit(desc_credit),
    .engine_cpl_valid(engine_cpl_valid),
    .engine_cpl_data(engine_cpl_data),
    .cpl_credit(cpl_credit),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_credit(response_credit),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cts_error(cts_error),
    .ack_error(ack_error),
    .idle(egress_idle)
  );

  rte_config u_config (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .request_valid(request_valid),
    .request_data(request_data),
    .request_start(request_start),
    .request_credit(request_credit),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_credit(response_credit),
    .cts_error(cts_error),
    .ack_error(ack_error),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_refused(mbist_refused),
    .mbist_flags(mbist_flags),
    .resume(resume),
    .idle(config_idle)
  );

  rte_mbist u_mbist (
    .clk(clk),
    .reset(reset),
    .start(mbist_start),
    .done(mbist_done),
    .refused(mbist_refused),
    .flags(mbist_flags),
    .ingress_idle(ingress_idle),
    .ingress_flit_idle(ingress_flit_idle),
    .ingress_flit_returned(ingress_flit_returned),
    .egress_idle(egress_idle),
    .config_idle(config_idle),
    .engine_idle(engine_idle),
    .engine_busy(engine_busy),
    .engine_fail(engine_fail),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_write_invert(bist_write_invert),
    .bist_expect_invert(bist_expect_invert),
    .bist_mask(bist_mask),
    .bist_c_only(bist_c_only),
    .bist_clear(bist_clear)
  );

  rte_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .flit_valid(flit_valid[0]),
    .flit_data(flit_data),
    .flit_credit(flit_credit[0]),
    .ack_valid(engine_ack_valid[0]),
    .ack_data(engine_ack_data),
    .ack_credit(ack_credit[0]),
    .desc_valid(engine_desc_valid[0]),
    .desc_data(engine_desc_data[0]),
    .desc_credit(desc_credit[0]),
    .cpl_valid(engine_cpl_valid[0]),
    .cpl_data(engine_cpl_data[0]),
    .cpl_credit(cpl_credit[0]),
    .idle(engine_idle[0]),
    .busy(engine_busy[0]),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_write_invert(bist_write_invert),
    .bist_expect_invert(bist_expect_invert),
    .bist_mask(bist_mask),
    .bist_c_only(bist_c_only),
    .bist_clear(bist_clear),
    .bist_fail(engine_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(engine_scan_in[19:0]),
    .scan_out(engine_scan_out[19:0])
  );

  rte_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .flit_valid(flit_valid[1]),
    .flit_data(flit_data),
    .flit_credit(flit_credit[1]),
    .ack_valid(engine_ack_valid[1]),
    .ack_data(engine_ack_data),
    .ack_credit(ack_credit[1]),
    .desc_valid(engine_desc_valid[1]),
    .desc_data(engine_desc_data[1]),
    .desc_credit(desc_credit[1]),
    .cpl_valid(engine_cpl_valid[1]),
    .cpl_data(engine_cpl_data[1]),
    .cpl_credit(cpl_credit[1]),
    .idle(engine_idle[1]),
    .busy(engine_busy[1]),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_write_invert(bist_write_invert),
    .bist_expect_invert(bist_expect_invert),
    .bist_mask(bist_mask),
    .bist_c_only(bist_c_only),
    .bist_clear(bist_clear),
    .bist_fail(engine_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(engine_scan_in[39:20]),
    .scan_out(engine_scan_out[39:20])
  );

  rte_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .flit_valid(flit_valid[2]),
    .flit_data(flit_data),
    .flit_credit(flit_credit[2]),
    .ack_valid(engine_ack_valid[2]),
    .ack_data(engine_ack_data),
    .ack_credit(ack_credit[2]),
    .desc_valid(engine_desc_valid[2]),
    .desc_data(engine_desc_data[2]),
    .desc_credit(desc_credit[2]),
    .cpl_valid(engine_cpl_valid[2]),
    .cpl_data(engine_cpl_data[2]),
    .cpl_credit(cpl_credit[2]),
    .idle(engine_idle[2]),
    .busy(engine_busy[2]),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_write_invert(bist_write_invert),
    .bist_expect_invert(bist_expect_invert),
    .bist_mask(bist_mask),
    .bist_c_only(bist_c_only),
    .bist_clear(bist_clear),
    .bist_fail(engine_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(engine_scan_in[59:40]),
    .scan_out(engine_scan_out[59:40])
  );

  rte_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .flit_valid(flit_valid[3]),
    .flit_data(flit_data),
    .flit_credit(flit_credit[3]),
    .ack_valid(engine_ack_valid[3]),
    .ack_data(engine_ack_data),
    .ack_credit(ack_credit[3]),
    .desc_valid(engine_desc_valid[3]),
    .desc_data(engine_desc_data[3]),
    .desc_credit(desc_credit[3]),
    .cpl_valid(engine_cpl_valid[3]),
    .cpl_data(engine_cpl_data[3]),
    .cpl_credit(cpl_credit[3]),
    .idle(engine_idle[3]),
    .busy(engine_busy[3]),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_write_invert(bist_write_invert),
    .bist_expect_invert(bist_expect_invert),
    .bist_mask(bist_mask),
    .bist_c_only(bist_c_only),
    .bist_clear(bist_clear),
    .bist_fail(engine_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(engine_scan_in[79:60]),
    .scan_out(engine_scan_out[79:60])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[99:80] = '0;

endmodule
