`timescale 1ns/1ps

module engine_tb;
  import rte_pkg::*;

  parameter int LANES = 8;

  logic clk;
  logic rst_n;
  logic flit_valid;
  logic [FLIT_BITS-1:0] flit_data;
  logic flit_credit;
  logic ack_valid;
  logic [ACK_BITS-1:0] ack_data;
  logic ack_credit;
  logic desc_valid;
  logic [DESC_BITS-1:0] desc_data;
  logic desc_credit;
  logic cpl_valid;
  logic [CPL_BITS-1:0] cpl_data;
  logic cpl_credit;
  logic idle;
  logic busy;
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
  logic [4:0] bist_fail;
  logic [19:0] scan_out;

  rte_engine #(
    .DECODE_LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .flit_credit(flit_credit),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_credit(ack_credit),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_credit(cpl_credit),
    .idle(idle),
    .busy(busy),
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
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = !clk;
  end

  // reference model of one transfer
  typedef struct {
    longint address;
    int length;
    longint offset;
    int index;
    bit first;
    bit last;
  } piece_t;

  typedef struct {
    logic [47:0] ack;
    int due;
    int context_id;
  } pending_ack_t;

  typedef struct {
    int tag;
    int cause;
    longint data;
    int other_cause;
  } error_t;

  class transfer;
    int context_id;
    int cookie;
    bit truncated;
    bit mismatch;
    bit remote;
    piece_t pieces[$];
    int next_piece;
    int acks_sent;
    int generation;
    int header_cycle;
    int acks_status;
  endclass

  transfer open_transfers[int];
  error_t expected_errors[$];
  int generation_seen[int];
  int opens_since[int];

  // stimulus and the receiver's state
  logic [FLIT_BITS-1:0] flit_queue[$];
  int flit_pause[$];
  pending_ack_t ack_pool[$];
  int flit_credits;
  int ack_credits;
  int desc_owed;
  int cpl_owed;
  int cycle;
  int failures;
  int descriptors;
  int completions;
  int ack_mode;
  int ack_delay;
  int remote_every;
  int credit_stall;
  int hold_context;
  bit header_pending;
  int header_drive_cycle;
  int max_cts_latency;
  int max_ack_latency;
  int last_ack_cycle[int];
  int pause_left;
  bit running;

  // descriptors by cycle for the rate check
  int desc_cycles[$];
  longint issued[string];

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // port drivers, acting as the top
  always @(posedge clk) begin
    cycle <= cycle + 1;
    flit_valid <= 1'b0;
    ack_valid <= 1'b0;
    desc_credit <= 1'b0;
    cpl_credit <= 1'b0;
    if (running) begin
      if (pause_left > 0) begin
        pause_left <= pause_left - 1;
      end
      else if (flit_queue.size() > 0 && flit_credits > 0) begin
        flit_valid <= 1'b1;
        flit_data <= flit_queue.pop_front();
        if (header_pending && header_drive_cycle < 0) begin
          header_drive_cycle = cycle;
        end
        pause_left <= flit_pause.pop_front();
        flit_credits = flit_credits - 1;
      end
      send_one_ack();
      if (desc_valid) begin
        desc_owed = desc_owed + 1;
      end
      if (cpl_valid) begin
        cpl_owed = cpl_owed + 1;
      end
      if (desc_owed > 0 && $urandom_range(99) >= credit_stall) begin
        desc_credit <= 1'b1;
        desc_owed = desc_owed - 1;
      end
      if (cpl_owed > 0 && $urandom_range(99) >= credit_stall) begin
        cpl_credit <= 1'b1;
        cpl_owed = cpl_owed - 1;
      end
    end
    if (flit_credit) begin
      flit_credits = flit_credits + 1;
    end
    if (ack_credit) begin
      ack_credits = ack_credits + 1;
    end
  end

  task automatic send_one_ack();
    int chosen;
    chosen = -1;
    if (ack_credits == 0) begin
      return;
    end
    for (int i = 0; i < ack_pool.size(); i++) begin
      if (ack_pool[i].due <= cycle && ack_pool[i].context_id != hold_context) begin
        chosen = i;
        if (ack_mode == 0) begin
          break;
        end
        if ($urandom_range(3) == 0) begin
          break;
        end
      end
    end
    if (chosen < 0) begin
      return;
    end
    ack_valid <= 1'b1;
    ack_data <= ack_pool[chosen].ack;
    last_ack_cycle[ack_pool[chosen].context_id] = cycle;
    if (open_transfers.exists(ack_pool[chosen].context_id)) begin
      open_transfers[ack_pool[chosen].context_id].acks_sent++;
    end
    ack_pool.delete(chosen);
    ack_credits = ack_credits - 1;
  endtask

  // descriptor checks against the reference
  always @(posedge clk) begin
    if (running && desc_valid) begin
      check_descriptor(desc_data);
    end
    if (running && cpl_valid) begin
      check_completion(cpl_data);
    end
  end

  task automatic check_descriptor(input logic [DESC_BITS-1:0] d);
    descriptor_t got;
    transfer t;
    piece_t p;
    int context_id;
    string key;
    pending_ack_t a;
    logic [1:0] status;
    got = d;
    descriptors++;
    desc_cycles.push_back(cycle);
    context_id = int'(got.tag[7:2]);
    if (got.tag[1:0] != 2'd0) begin
      fail("descriptor tag bits 1:0 not zero");
    end
    key = $sformatf("%0d.%0d.%0d", got.tag, got.generation, got.offset);
    if (issued.exists(key)) begin
      fail($sformatf("descriptor repeated: %s", key));
    end
    issued[key] = 1;
    if (!open_transfers.exists(context_id)) begin
      fail($sformatf("descriptor for context_id %0d with no transfer", context_id));
      return;
    end
    t = open_transfers[context_id];
    if (t.next_piece >= t.pieces.size()) begin
      fail($sformatf("extra descriptor for context_id %0d", context_id));
      return;
    end
    p = t.pieces[t.next_piece];
    if (t.next_piece == 0) begin
      if (header_pending) begin
        if (cycle - header_drive_cycle - 2 > max_cts_latency) begin
          max_cts_latency = cycle - header_drive_cycle - 2;
        end
        header_pending = 1'b0;
      end
      if (generation_seen.exists(context_id) && int'(got.generation) != ((generation_seen[context_id] + opens_since[context_id]) & 255)) begin
        fail($sformatf("generation %0d of context_id %0d, expected %0d", got.generation, context_id, (generation_seen[context_id] + opens_since[context_id]) & 255));
      end
      generation_seen[context_id] = got.generation;
      opens_since[context_id] = 0;
      t.generation = got.generation;
    end
    else if (int'(got.generation) != t.generation) begin
      fail("generation changed within a transfer");
    end
    t.next_piece++;
    if (got.address != p.address[47:0] || int'(got.length) != p.length || got.offset != p.offset[31:0] || int'(got.index) != p.index || got.first != p.first || got.last != p.last) begin
      fail($sformatf("context_id %0d piece %0d: got address %h length %0d offset %0d index %0d first %0d last %0d, expected %h %0d %0d %0d %0d %0d",
        context_id, t.next_piece - 1, got.address, got.length, got.offset, got.index, got.first, got.last, p.address[47:0], p.length, p.offset, p.index, p.first, p.last));
    end
    status = 2'd0;
    if (remote_every > 0 && $urandom_range(remote_every - 1) == 0) begin
      status = 2'd1;
      t.remote = 1'b1;
    end
    a.ack = {status, got.length, got.index, got.slot, got.generation, got.tag};
    a.context_id = context_id;
    a.due = cycle + ((ack_mode == 0) ? ack_delay : $urandom_range(ack_delay));
    ack_pool.push_back(a);
  endtask

  task automatic check_completion(input logic [CPL_BITS-1:0] c);
    completion_t got;
    transfer t;
    int context_id;
    int found;
    got = c;
    completions++;
    context_id = int'(got.tag[7:2]);
    if (got.reserved != 14'd0 || got.tag[1:0] != 2'd0) begin
      fail("completion reserved bits or tag bits 1:0 set");
    end
    found = -1;
    for (int i = 0; i < expected_errors.size(); i++) begin
      if (got.kind == CPL_ERROR && int'(got.tag) == expected_errors[i].tag && got.data == expected_errors[i].data[31:0]
          && (int'(got.status) == expected_errors[i].cause || int'(got.status) == expected_errors[i].other_cause)) begin
        found = i;
        break;
      end
    end
    if (found >= 0) begin
      expected_errors.delete(found);
      return;
    end
    if (!open_transfers.exists(context_id)) begin
      fail($sformatf("unexpected completion %h", c));
      return;
    end
    t = open_transfers[context_id];
    if (t.next_piece != t.pieces.size() || t.acks_sent != t.pieces.size()) begin
      fail($sformatf("completion of context_id %0d before its acknowledgments (%0d of %0d)", context_id, t.acks_sent, t.pieces.size()));
    end
    if (t.truncated) begin
      if (got.kind != CPL_ERROR || got.status != CAUSE_ZERO_LENGTH_EXTENT || got.data != t.cookie[31:0]) begin
        fail($sformatf("truncated transfer %0d completed with %h", context_id, c));
      end
    end
    else if (got.kind != CPL_TRANSFER || got.status != {6'd0, t.remote, t.mismatch} || got.data != t.cookie[31:0]) begin
      fail($sformatf("transfer %0d completed with %h, expected status %0d", context_id, c, {t.remote, t.mismatch}));
    end
    if (last_ack_cycle.exists(context_id) && t.pieces.size() > 0 && cycle - last_ack_cycle[context_id] - 2 > max_ack_latency) begin
      max_ack_latency = cycle - last_ack_cycle[context_id] - 2;
    end
    open_transfers.delete(context_id);
  endtask

  // builds the flits of one message and its expected outcome
  task automatic send_message(input int tag, input int cookie, input longint base, input int lengths[$], input int gaps[$],
                              input longint total, input int count = -1, input int pause = 0);
    logic [FLIT_BITS-1:0] flit;
    logic [31:0] codes[$];
    int n;
    int flits;
    int context_id;
    int cause;
    transfer t;
    longint finish;
    longint address;
    longint offset;
    longint sum;
    n = (count >= 0) ? count : lengths.size();
    for (int k = 0; k < n; k++) begin
      if (k < lengths.size()) begin
        codes.push_back({gaps[k][15:0], lengths[k][15:0]});
      end
      else begin
        codes.push_back($urandom());
      end
    end
    flits = (n > FIRST_FLIT_CODES) ? 1 + (n - FIRST_FLIT_CODES + 15) / 16 : 1;
    flit = '0;
    flit[31:0] = {4'h1, 4'h0, tag[7:0], 6'd0, n[9:0]};
    flit[63:32] = total[31:0];
    flit[95:64] = cookie;
    flit[127:96] = base[31:0];
    flit[159:128] = {16'd0, base[47:32]};
    for (int k = 0; k < FIRST_FLIT_CODES && k < n; k++) begin
      flit[32 * (HEADER_SLOTS + k) +: 32] = codes[k];
    end
    flit_queue.push_back(flit);
    flit_pause.push_back(pause);
    for (int f = 1; f < flits; f++) begin
      flit = '0;
      for (int s = 0; s < 16; s++) begin
        if (FIRST_FLIT_CODES + 16 * (f - 1) + s < n) begin
          flit[32 * s +: 32] = codes[FIRST_FLIT_CODES + 16 * (f - 1) + s];
        end
      end
      flit_queue.push_back(flit);
      flit_pause.push_back(0);
    end

    // expected outcome
    context_id = (tag >> 2) & 63;
    cause = 0;
    if (n == 0) begin
      cause = CAUSE_NO_EXTENTS;
    end
    else if (n > MAX_EXTENTS) begin
      cause = CAUSE_TOO_MANY_EXTENTS;
    end
    else if (open_transfers.exists(context_id)) begin
      cause = CAUSE_TAG_BUSY;
    end
    if (cause != 0) begin
      expected_errors.push_back('{tag & 'hfc, cause, cookie, cause});
      return;
    end
    t = new();
    t.context_id = context_id;
    t.cookie = cookie;
    finish = base;
    offset = 0;
    sum = 0;
    for (int k = 0; k < n; k++) begin
      int length;
      int gap;
      length = codes[k][15:0];
      gap = $signed(codes[k][31:16]);
      if (length == 0) begin
        t.truncated = 1'b1;
        break;
      end
      address = (finish + longint'(gap) * 4096) & 48'hffff_ffff_ffff;
      finish = (address + length) & 48'hffff_ffff_ffff;
      for (int j = 0; j * MAX_PAYLOAD < length; j++) begin
        piece_t p;
        p.address = (address + j * MAX_PAYLOAD) & 48'hffff_ffff_ffff;
        p.length = (length - j * MAX_PAYLOAD > MAX_PAYLOAD) ? MAX_PAYLOAD : length - j * MAX_PAYLOAD;
        p.offset = offset + j * MAX_PAYLOAD;
        p.index = k;
        p.first = k == 0 && j == 0;
        p.last = k == n - 1 && (j + 1) * MAX_PAYLOAD >= length;
        t.pieces.push_back(p);
      end
      offset = offset + length;
      sum = sum + length;
    end
    t.mismatch = !t.truncated && sum[31:0] != total[31:0];
    open_transfers[context_id] = t;
    if (!opens_since.exists(context_id)) begin
      opens_since[context_id] = 0;
    end
    opens_since[context_id]++;
  endtask

  // random message of n extents, cut at code cut when cut is not negative
  task automatic random_message(input int tag, input int n, input int max_length, input bit aligned, input int cut = -1, input int pause = 0);
    int lengths[$];
    int gaps[$];
    longint total;
    longint base;
    total = 0;
    for (int k = 0; k < n; k++) begin
      int length;
      length = aligned ? MAX_PAYLOAD : 1 + $urandom_range(max_length - 1);
      if (k == cut) begin
        length = 0;
      end
      lengths.push_back(length);
      gaps.push_back(aligned ? 0 : int'($urandom_range(64)) - 32);
      total = total + length;
    end
    base = aligned ? {$urandom(), 12'd0} : {$urandom(), $urandom()};
    send_message(tag, $urandom(), base & 48'hffff_ffff_ffff, lengths, gaps, total, -1, pause);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      @(posedge clk);
      if (flit_queue.size() == 0 && ack_pool.size() == 0 && open_transfers.size() == 0 && expected_errors.size() == 0 && idle && !busy) begin
        return;
      end
    end
    fail($sformatf("not quiet after %0d cycles: %0d flits, %0d acks, %0d transfers, %0d errors pending, idle %0d busy %0d",
      limit, flit_queue.size(), ack_pool.size(), open_transfers.size(), expected_errors.size(), idle, busy));
  endtask

  task automatic reset_engine(input int length);
    rst_n <= 1'b0;
    running <= 1'b0;
    wait_cycles(length);
    rst_n <= 1'b1;
    flit_credits = FLIT_CREDITS;
    ack_credits = ACK_CREDITS;
    desc_owed = 0;
    cpl_owed = 0;
    flit_queue.delete();
    flit_pause.delete();
    ack_pool.delete();
    open_transfers.delete();
    expected_errors.delete();
    wait_cycles(4);
    running <= 1'b1;
    wait_cycles(1);
  endtask

  // bist bus, driven as the controller does
  task automatic bist_op(input bit write, input bit read, input int address, input bit pattern, input int write_invert,
                         input int expect_invert, input int mask, input bit c_only);
    bist_write <= write;
    bist_read <= read;
    bist_addr <= 7'(address);
    bist_pattern <= pattern;
    bist_write_invert <= 2'(write_invert);
    bist_expect_invert <= 2'(expect_invert);
    bist_mask <= 2'(mask);
    bist_c_only <= c_only;
    @(posedge clk);
    bist_write <= 1'b0;
    bist_read <= 1'b0;
  endtask

  task automatic run_bist(input int expected_fail);
    bist_clear <= 1'b1;
    wait_cycles(1);
    bist_clear <= 1'b0;
    bist_select <= 1'b1;
    wait_cycles(3);
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int a = 0; a < 128; a++) begin
        bist_op(1, 0, a, pattern[0], 0, 0, 3, 0);
      end
      for (int a = 0; a < 128; a++) begin
        bist_op(0, 1, a, pattern[0], 0, 0, 3, 0);
        bist_op(1, 0, a, pattern[0], 3, 0, 3, 0);
      end
      for (int a = 127; a >= 0; a--) begin
        bist_op(0, 1, a, pattern[0], 0, 3, 3, 0);
        bist_op(1, 0, a, pattern[0], 0, 0, 3, 0);
      end
      for (int a = 0; a < 128; a++) begin
        bist_op(0, 1, a, pattern[0], 0, 0, 3, 0);
      end
    end
    // write mask of C: each half on its own
    for (int a = 0; a < 128; a++) begin
      bist_op(1, 0, a, 1'b1, 3, 0, 1, 1);
    end
    for (int a = 0; a < 128; a++) begin
      bist_op(0, 1, a, 1'b1, 0, 1, 3, 1);
      bist_op(1, 0, a, 1'b1, 3, 0, 2, 1);
      bist_op(0, 1, a, 1'b1, 0, 3, 3, 1);
    end
    wait_cycles(8);
    if (int'(bist_fail) != expected_fail) begin
      fail($sformatf("bist fail flags %b, expected %b", bist_fail, 5'(expected_fail)));
    end
    wait_cycles(2);
    bist_select <= 1'b0;
    wait_cycles(3);
    bist_clear <= 1'b1;
    wait_cycles(1);
    bist_clear <= 1'b0;
    wait_cycles(2);
    if (bist_fail != 5'd0) begin
      fail("bist flags not cleared");
    end
  endtask

  // acknowledgment built by hand for the error cases
  task automatic push_ack(input int tag, input int generation, input int slot, input int index, input int length, input int status);
    pending_ack_t a;
    a.ack = {2'(status), 13'(length), 9'(index), 8'(slot), 8'(generation), 8'(tag)};
    a.context_id = -1;
    a.due = cycle;
    ack_pool.push_back(a);
    expected_errors.push_back('{tag & 'hfc, 0, longint'(a.ack[47:16]), 0});
  endtask

  task automatic expect_ack_error(input int cause, input int other_cause = -1);
    expected_errors[expected_errors.size() - 1].cause = cause;
    expected_errors[expected_errors.size() - 1].other_cause = (other_cause < 0) ? cause : other_cause;
  endtask

  // test programs
  task automatic test_single();
    int lengths[$] = '{4096, 100, 9000, 1, 65535, 4097, 8192};
    int gaps[$] = '{0, 3, -2, 100, 0, -1000, 7};
    header_pending = 1'b1;
    header_drive_cycle = -1;
    send_message(8, 32'h1234_5678, 48'h0123_4567_8000, lengths, gaps, 4096 + 100 + 9000 + 1 + 65535 + 4097 + 8192);
    wait_quiet(2000);
  endtask

  task automatic test_long();
    ack_mode = 0;
    ack_delay = 40;
    random_message(4, 512, 9000, 1'b0);
    wait_quiet(20000);
    random_message(4, 512, 3000, 1'b0);
    random_message(12, 300, 5000, 1'b0);
    wait_quiet(20000);
  endtask

  task automatic test_out_of_order();
    ack_mode = 1;
    ack_delay = 300;
    for (int i = 0; i < 6; i++) begin
      random_message(4 * i, 5 + $urandom_range(40), 12000, 1'b0);
    end
    wait_quiet(20000);
  endtask

  task automatic test_back_to_back();
    int lengths[$];
    int gaps[$];
    ack_mode = 0;
    ack_delay = 2;
    for (int k = 0; k < 40; k++) begin
      lengths.push_back((k % 3 == 0) ? 8192 : 1 + (k * 37) % 4096);
      gaps.push_back(0);
    end
    send_message(20, 77, 48'h10_0000, lengths, gaps, 0);
    wait_quiet(3000);
  endtask

  task automatic test_alternating();
    int first_cycle;
    int gaps_in_rate;
    ack_mode = 0;
    ack_delay = 30;
    credit_stall = 0;
    desc_cycles.delete();
    random_message(40, 16, 0, 1'b1);
    random_message(44, 16, 0, 1'b1);
    wait_quiet(3000);
    gaps_in_rate = 0;
    for (int i = 1; i < desc_cycles.size(); i++) begin
      if (desc_cycles[i] != desc_cycles[i - 1] + 1) begin
        gaps_in_rate++;
      end
    end
    $display("alternating: %0d descriptors, %0d breaks in the one-a-cycle run", desc_cycles.size(), gaps_in_rate);
    if (desc_cycles.size() != 32 || gaps_in_rate != 0) begin
      fail("alternating transfers did not issue one descriptor a cycle");
    end
  endtask

  // a transfer that starts alone while the acknowledgments of the one before it still arrive, so that its first
  // initialise operations meet acknowledgments in the merge
  task automatic test_ack_start();
    int lost;
    ack_mode = 0;
    ack_delay = 12;
    credit_stall = 0;
    for (int pause = 6; pause < 22; pause++) begin
      desc_cycles.delete();
      random_message(40, 11, 0, 1'b1, -1, pause);
      random_message(44, 16, 0, 1'b1);
      wait_quiet(3000);
      lost = 0;
      for (int i = 12; i < desc_cycles.size(); i++) begin
        lost += desc_cycles[i] - desc_cycles[i - 1] - 1;
      end
      if (desc_cycles.size() != 27 || lost != 0) begin
        fail($sformatf("ack_start: pause %0d, %0d descriptors, %0d cycles lost after the second transfer started", pause,
          desc_cycles.size(), lost));
      end
    end
  endtask

  task automatic test_errors();
    int lengths[$];
    int gaps[$];
    transfer t;
    int generation;
    int slot;
    ack_mode = 0;
    ack_delay = 5;
    // header checks; rejected messages are drained by their count
    send_message(4, 11, 0, lengths, gaps, 0, 0);
    send_message(8, 12, 0, lengths, gaps, 0, 600);
    send_message(8, 13, 0, lengths, gaps, 0, 1023);
    lengths = '{4096, 4096, 4096};
    gaps = '{0, 0, 0};
    hold_context = 3;
    send_message(12, 14, 48'h5000, lengths, gaps, 12288);
    send_message(12, 15, 48'h9000, lengths, gaps, 12288);
    t = open_transfers[3];
    while (t.next_piece < 3 || expected_errors.size() > 0) begin
      wait_cycles(1);
    end
    // acknowledgments that are not applied
    generation = t.generation;
    slot = -1;
    foreach (ack_pool[i]) begin
      if (ack_pool[i].context_id == 3 && ack_pool[i].ack[32:24] == 9'd1) begin
        slot = int'(ack_pool[i].ack[23:16]);
      end
    end
    push_ack(20, 0, 0, 0, 10, 0);
    expect_ack_error(CAUSE_CONTEXT_FREE);
    push_ack(12, generation + 1, slot, 1, 4096, 0);
    expect_ack_error(CAUSE_STALE_GENERATION);
    push_ack(12, generation, slot, 2, 4096, 0);
    expect_ack_error(CAUSE_NOT_IN_TRANSFER);
    push_ack(12, generation, slot ^ 1, 1, 4096, 0);
    expect_ack_error(CAUSE_NOT_IN_TRANSFER);
    push_ack(12, generation, slot, 1, 0, 0);
    expect_ack_error(CAUSE_BAD_ACK_LENGTH);
    push_ack(12, generation, slot, 1, 4097, 0);
    expect_ack_error(CAUSE_COUNT_UNDERFLOW);
    wait_cycles(60);
    hold_context = 1000;
    wait_quiet(2000);
    // a duplicate after retirement, and a stale generation after reuse
    push_ack(12, generation, slot, 1, 4096, 0);
    expect_ack_error(CAUSE_CONTEXT_FREE);
    wait_quiet(500);
    send_message(12, 16, 48'h9000, lengths, gaps, 12288);
    t = open_transfers[3];
    hold_context = 3;
    while (t.next_piece < 3) begin
      wait_cycles(1);
    end
    hold_context = 1000;
    push_ack(12, generation, slot, 1, 4096, 0);
    expect_ack_error(CAUSE_STALE_GENERATION);
    wait_quiet(2000);
    // truncation at the first code, in a later flit after an odd and an even count, and mismatch
    lengths = '{0, 100};
    gaps = '{0, 0};
    send_message(16, 17, 0, lengths, gaps, 100);
    lengths = {};
    gaps = {};
    for (int k = 0; k < 30; k++) begin
      lengths.push_back((k == 11) ? 0 : 2000);
      gaps.push_back(1);
    end
    send_message(20, 18, 48'h100000, lengths, gaps, 0, -1, 60);
    lengths[11] = 2000;
    lengths[12] = 0;
    send_message(24, 19, 48'h200000, lengths, gaps, 0, -1, 60);
    lengths[12] = 5;
    send_message(28, 20, 48'h300000, lengths, gaps, 1);
    remote_every = 7;
    lengths = '{300, 300, 300, 300};
    gaps = '{0, 0, 0, 0};
    send_message(32, 21, 48'h400000, lengths, gaps, 1200);
    wait_quiet(5000);
    remote_every = 0;
  endtask

  task automatic test_random();
    ack_mode = 1;
    ack_delay = 200;
    credit_stall = 30;
    for (int i = 0; i < 60; i++) begin
      int context_id;
      context_id = $urandom_range(15);
      if (!open_transfers.exists(context_id)) begin
        int n;
        n = 1 + $urandom_range(60);
        random_message(4 * context_id, n, ($urandom_range(3) == 0) ? 20000 : 5000, $urandom_range(4) == 0,
          ($urandom_range(3) == 0) ? int'($urandom_range(n - 1)) : -1, ($urandom_range(2) == 0) ? int'($urandom_range(40)) : 0);
      end
      wait_cycles($urandom_range(30));
    end
    wait_quiet(50000);
  endtask

  task automatic test_reset();
    int lengths[$];
    int gaps[$];
    ack_mode = 0;
    ack_delay = 400;
    random_message(8, 40, 6000, 1'b0);
    random_message(12, 40, 6000, 1'b0);
    wait_cycles(150);
    reset_engine(16);
    if (busy || desc_valid || cpl_valid) begin
      fail("engine not clear after reset");
    end
    push_ack(8, 0, 0, 0, 10, 0);
    expect_ack_error(CAUSE_CONTEXT_FREE);
    wait_cycles(20);
    random_message(8, 20, 9000, 1'b0);
    ack_delay = 10;
    wait_quiet(5000);
  endtask

  // A stale acknowledgment meets the reopening of its context. Before the reset the first transfer on context 5
  // leaves its extents live in C. After it, a transfer on context 9 writes the same pairs in the same order, and
  // context 5 reopens in the cycle in which pair 2 is written, whose byte counts are still those of the first
  // transfer. The acknowledgment of extent 6 of the first transfer is offered around that cycle.
  task automatic test_stale_reopen();
    transfer t;
    int slot;
    int generation;
    for (int offset = -3; offset <= 3; offset++) begin
      reset_engine(16);
      ack_mode = 0;
      ack_delay = 5;
      hold_context = 5;
      random_message(20, 16, 0, 1'b1);
      t = open_transfers[5];
      while (t.next_piece < 16) begin
        wait_cycles(1);
      end
      slot = -1;
      generation = t.generation;
      foreach (ack_pool[i]) begin
        if (ack_pool[i].context_id == 5 && ack_pool[i].ack[32:24] == 9'd6) begin
          slot = int'(ack_pool[i].ack[23:16]);
        end
      end
      if (slot < 0) begin
        fail("stale_reopen: no descriptor of extent 6");
        return;
      end
      reset_engine(16);
      hold_context = 1000;
      header_pending = 1'b1;
      header_drive_cycle = -1;
      random_message(36, 11, 0, 1'b1, -1, 5);
      random_message(20, 4, 0, 1'b1);
      while (header_drive_cycle < 0) begin
        wait_cycles(1);
      end
      push_ack(20, generation, slot, 6, 4096, 0);
      expect_ack_error(CAUSE_CONTEXT_FREE, CAUSE_STALE_GENERATION);
      ack_pool[ack_pool.size() - 1].due = header_drive_cycle + 6 + offset;
      wait_quiet(3000);
    end
  endtask

  task automatic test_mbist();
    string macro_names[5] = '{"u_e0", "u_e1", "u_c", "u_a", "u_b"};
    string path;
    int expected;
    int lengths[$] = '{5000, 6000, 7000};
    int gaps[$] = '{0, 0, 0};
    expected = 0;
    if ($value$plusargs("sram_fault=%s", path)) begin
      for (int m = 0; m < 5; m++) begin
        if (path == {"engine_tb.dut.", macro_names[m], ".u_macro"}) begin
          expected = 1 << m;
        end
      end
    end
    run_bist(expected);
    if (expected == 0) begin
      ack_mode = 0;
      ack_delay = 5;
      send_message(8, 5, 48'h7000, lengths, gaps, 18000);
      wait_quiet(2000);
    end
  endtask

  // pairs that a one-extent transfer has taken as its first pair
  bit lone_pairs[EXTENT_PAIRS];

  // waits for the descriptors of a transfer, giving up once none has come for limit cycles
  task automatic wait_issued(input int context_id, input int count, output int issued, input int limit = 2000);
    int start;
    start = cycle;
    issued = 0;
    while (open_transfers.exists(context_id) && open_transfers[context_id].next_piece < count && cycle - start < limit) begin
      if (open_transfers[context_id].next_piece != issued) begin
        issued = open_transfers[context_id].next_piece;
        start = cycle;
      end
      wait_cycles(1);
    end
    if (open_transfers.exists(context_id)) begin
      issued = open_transfers[context_id].next_piece;
    end
  endtask

  task automatic release_acks(input int context_id = -1, input int first_index = 0, input int last_index = MAX_EXTENTS);
    foreach (ack_pool[i]) begin
      if ((context_id < 0 || ack_pool[i].context_id == context_id) && int'(ack_pool[i].ack[32:24]) >= first_index
          && int'(ack_pool[i].ack[32:24]) <= last_index) begin
        ack_pool[i].due = cycle;
      end
    end
  endtask

  task automatic release_all(input int limit);
    ack_delay = 5;
    release_acks();
    wait_quiet(limit);
    foreach (open_transfers[c]) begin
      fail($sformatf("pool_single: transfer on context %0d not completed after its acknowledgments", c));
    end
  endtask

  // one-extent transfers left unacknowledged on a range of contexts
  task automatic hold_lone(input int first_context, input int last_context);
    int issued;
    ack_delay = 1000000;
    for (int c = first_context; c <= last_context; c++) begin
      random_message(4 * c, 1, 4096, 1'b0);
    end
    for (int c = first_context; c <= last_context; c++) begin
      wait_issued(c, 1, issued);
      if (issued != 1) begin
        fail($sformatf("pool_single: one-extent transfer on context %0d not issued", c));
      end
    end
    foreach (ack_pool[i]) begin
      if (ack_pool[i].context_id >= first_context && ack_pool[i].context_id <= last_context) begin
        lone_pairs[ack_pool[i].ack[23:17]] = 1'b1;
      end
    end
  endtask

  task automatic hold_filler(input int count);
    int issued;
    ack_delay = 1000000;
    random_message(0, count, 4096, 1'b0);
    wait_issued(0, count, issued);
    if (issued != count) begin
      fail($sformatf("pool_single: filler issued %0d of %0d extents", issued, count));
    end
  endtask

  // Every pair is taken once as the first pair of a one-extent transfer, whose take also retires the unused odd
  // half, and the pool must then still hold a message of 256 extents. The table writer takes the lowest free pair
  // for a transfer and reserves the highest for its second pair, so held fillers push the one-extent transfers up
  // the map.
  task automatic test_pool_single();
    int issued;
    string missing;
    ack_mode = 0;
    credit_stall = 0;
    foreach (lone_pairs[p]) begin
      lone_pairs[p] = 1'b0;
    end

    // pairs 0 to 63
    hold_lone(0, 63);
    release_all(5000);

    // filler on pairs 0 to 62 and 127, one-extent transfers on 63 to 125
    hold_filler(128);
    hold_lone(1, 63);
    release_all(5000);

    // filler on every pair but 126, then its second pair is retired for the last one
    hold_filler(254);
    hold_lone(1, 1);
    release_acks(0, 2, 3);
    hold_lone(2, 2);
    release_all(5000);

    missing = "";
    foreach (lone_pairs[p]) begin
      if (!lone_pairs[p]) begin
        missing = {missing, $sformatf(" %0d", p)};
      end
    end
    if (missing != "") begin
      fail({"pool_single: pairs never taken by a one-extent transfer:", missing});
    end

    // a message that fills the pool issues all of its extents without acknowledgment
    ack_delay = 1000000;
    random_message(0, 256, 4096, 1'b0);
    wait_issued(0, 256, issued);
    if (issued != 256) begin
      fail($sformatf("pool_single: %0d of 256 extents issued without acknowledgment", issued));
    end
    release_all(5000);

    // a longer one stops at 254
    ack_delay = 1000000;
    random_message(0, 512, 4096, 1'b0);
    wait_issued(0, 512, issued, 500);
    if (issued != 254) begin
      fail($sformatf("pool_single: %0d extents of 512 issued without acknowledgment, expected 254", issued));
    end
    release_all(10000);
  endtask

  task automatic test_quiet();
    wait_cycles(50);
    if ($isunknown({flit_credit, ack_credit, desc_valid, cpl_valid, idle, busy, bist_fail})) begin
      fail("control output unknown after reset");
    end
    if (!idle || busy) begin
      fail("engine not idle after reset");
    end
  endtask

  initial begin
    string test;
    int seed;
    int watchdog;
    if (!$value$plusargs("test=%s", test)) begin
      test = "single";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    failures = 0;
    cycle = 0;
    running = 1'b0;
    hold_context = 1000;
    credit_stall = 10;
    ack_mode = 0;
    ack_delay = 5;
    remote_every = 0;
    pause_left = 0;
    max_cts_latency = 0;
    max_ack_latency = 0;
    rst_n = 1'b0;
    flit_valid = 1'b0;
    ack_valid = 1'b0;
    desc_credit = 1'b0;
    cpl_credit = 1'b0;
    bist_select = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_addr = '0;
    bist_pattern = 1'b0;
    bist_write_invert = '0;
    bist_expect_invert = '0;
    bist_mask = 2'b11;
    bist_c_only = 1'b0;
    bist_clear = 1'b0;
    reset_engine(16);
    case (test)
      "single": test_single();
      "long": test_long();
      "ooo": test_out_of_order();
      "b2b": test_back_to_back();
      "alternate": test_alternating();
      "ack_start": test_ack_start();
      "errors": test_errors();
      "random": test_random();
      "reset": test_reset();
      "stale_reopen": test_stale_reopen();
      "mbist": test_mbist();
      "quiet": test_quiet();
      "pool_single": test_pool_single();
      default: fail({"unknown test ", test});
    endcase
    $display("test %s: %0d descriptors, %0d completions, cts latency %0d, ack latency %0d, %0d cycles",
      test, descriptors, completions, max_cts_latency, max_ack_latency, cycle);
    if (test == "single" && (max_cts_latency > 8 || max_ack_latency > 7)) begin
      fail("latency over the engine's budget");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
