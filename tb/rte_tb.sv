module rte_tb;

  import rte_pkg::*;
  import rte_model_pkg::*;
  import rte_message_pkg::*;

  logic clk;
  logic rst_n;
  logic cts_valid;
  logic cts_ready;
  logic [FLIT_BITS-1:0] cts_data;
  logic ack_valid;
  logic ack_ready;
  logic [ACK_BITS-1:0] ack_data;
  logic desc_valid;
  logic desc_ready;
  logic [DESC_BITS-1:0] desc_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [CPL_BITS-1:0] cpl_data;
  logic scan_en;
  logic test_mode;
  logic [99:0] scan_in;
  logic [99:0] scan_out;

  rte_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cts_valid(cts_valid),
    .cts_ready(cts_ready),
    .cts_data(cts_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  bit test_more;
  int seed;
  bit trace;
  real period_ns;
  longint watchdog;
  rte_model model;

  // cycle count and reset tracking
  longint cycle;
  bit in_reset;
  longint reset_edge;
  longint release_edge;
  bit awaiting_ready;
  bit cts_ready_seen;
  bit ack_ready_seen;
  bit outputs_checked;
  bit xcheck;

  // clear-to-send sender
  logic [FLIT_BITS-1:0] cts_flits[$];
  bit cts_first[$];
  int cts_tag[$];
  bit cts_offer_first;
  int cts_offer_tag;
  int cts_gap_percent;
  int tag_queued[256];
  bit tag_reserved[256];
  int backlog[ENGINES];
  logic [31:0] cookie_next;
  logic [7:0] response_tag_next;

  // transmit side
  logic [ACK_BITS-1:0] ack_pool[$];
  longint ack_due[$];
  logic [ACK_BITS-1:0] held_acks[$];
  logic [ACK_BITS-1:0] sent_acks[$];
  bit hold_all_acks;
  bit hold_extent[int];
  int ack_delay_min;
  int ack_delay_max;
  int ack_gap_percent;
  int ack_fail_percent;
  int ack_split_percent;
  bit ack_in_order;

  // receivers of descriptors and completions
  int desc_ready_mode;
  int desc_ready_percent;
  int cpl_ready_mode;
  int cpl_ready_percent;
  bit desc_hold;
  logic [DESC_BITS-1:0] desc_held;
  bit cpl_hold;
  logic [CPL_BITS-1:0] cpl_held;

  // measurements
  longint header_cycle[256];
  longint first_desc_cycle[256];
  longint last_ack_cycle;
  longint tag_ack_cycle[256];
  longint transfer_cpl_cycle[256];
  longint desc_count;
  longint desc_window_start;
  longint desc_window_end;
  longint desc_window_count;
  longint last_desc_cycle;
  longint mbist_edge;
  longint mbist_ready_last;
  bit mbist_watch;
  bit mbist_runs;
  longint mbist_cycles_longest;
  longint ack_stall;
  longint ack_stall_longest;
  longint alternate_start;
  int alternate_count;
  int alternate_firsts;
  int alternate_engine;
  int mbist_starts;
  logic [7:0] mbist_status;
  logic [31:0] mbist_data;
  longint mbist_response_cycle;
  int config_responses;
  logic [31:0] config_data;
  longint last_flit_cycle;
  int engine_extents;
  bit engine_extent_seen[int];
  int backlog_lowest;
  int offer_idle_cycles;
  bit pool_pairs[EXTENT_PAIRS];
  int rate_taken[$];

  // error counters, 0 for CTS_ERRORS and 1 for ACK_ERRORS
  longint counted_errors[2];
  longint counted_leave_cycle[2];
  longint clear_accept_cycle[2];
  completion_t last_error;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_AFTER_VALID = 2;
  localparam int READY_HELD_LOW = 3;

  localparam int EXTENTS_WITHOUT_ACK = 254;
  localparam int GENERATION_OPENS = 260;
  localparam int KCYCLE_WINDOW = 1000;
  localparam int RATE_LOWEST = 980;
  localparam int STEADY_FIRST = 3000;
  localparam int STEADY_END = 15000;
  localparam int STEADY_QUEUED_FLITS = 40;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function void fail(string text);
    model.now = cycle;
    model.fail(text);
  endfunction

  // a large odd step keeps every cookie unique and changes its upper bits from the first transfers on
  function logic [31:0] next_cookie();
    cookie_next = cookie_next + 32'h9E37_79B9;
    return cookie_next;
  endfunction

  function logic [7:0] next_response_tag();
    response_tag_next = response_tag_next + 8'd1;
    return response_tag_next;
  endfunction

  function int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // handshakes and next inputs
  always @(posedge clk) begin
    bit cts_taken;
    bit ack_taken;
    bit desc_taken;
    bit cpl_taken;
    bit cts_cut;
    cycle = cycle + 1;
    cts_taken = 0;
    cts_cut = 0;
    ack_taken = 0;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog));
      finish_now();
    end

    if (xcheck && outputs_checked && $isunknown({cts_ready, ack_ready, desc_valid, cpl_valid}))
      fail($sformatf("control output unknown: cts_ready %b ack_ready %b desc_valid %b cpl_valid %b", cts_ready, ack_ready,
                     desc_valid, cpl_valid));

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edge = cycle;
        model.reset(cycle);
        cts_cut = sender_reset();
        if (trace)
          $display("%0d reset", cycle);
      end else if (cts_ready !== 1'b0 || ack_ready !== 1'b0 || desc_valid !== 1'b0 || cpl_valid !== 1'b0) begin
        fail($sformatf("in reset since cycle %0d: cts_ready %b ack_ready %b desc_valid %b cpl_valid %b", reset_edge, cts_ready,
                       ack_ready, desc_valid, cpl_valid));
      end
      desc_hold = 0;
      cpl_hold = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_edge = cycle;
        awaiting_ready = 1;
        cts_ready_seen = 0;
        ack_ready_seen = 0;
        outputs_checked = 1;
      end
      if (outputs_checked)
        check_outputs();
      desc_taken = desc_valid === 1'b1 && desc_ready === 1'b1;
      cpl_taken = cpl_valid === 1'b1 && cpl_ready === 1'b1;
      if (desc_taken)
        take_descriptor(desc_data);
      if (cpl_taken)
        take_completion(cpl_data);
      desc_hold = desc_valid === 1'b1 && !desc_taken;
      desc_held = desc_data;
      cpl_hold = cpl_valid === 1'b1 && !cpl_taken;
      cpl_held = cpl_data;
      cts_taken = cts_valid === 1'b1 && cts_ready === 1'b1;
      ack_taken = ack_valid === 1'b1 && ack_ready === 1'b1;
      if (cts_taken)
        take_flit();
      if (ack_taken) begin
        if (trace)
          $display("%0d ack %012h tag %02h generation %02h slot %0d index %0d length %0d status %0d", cycle, ack_data, ack_data[7:0],
                   ack_data[15:8], ack_data[23:16], ack_data[32:24], ack_data[45:33], ack_data[47:46]);
        model.ack(ack_data, cycle);
        sent_acks.push_back(ack_data);
        last_ack_cycle = cycle;
        tag_ack_cycle[ack_data[7:0]] = cycle;
      end
      if (ack_valid === 1'b1 && ack_ready !== 1'b1)
        ack_stall++;
      else
        ack_stall = 0;
      if (ack_stall > ack_stall_longest)
        ack_stall_longest = ack_stall;
    end

    if (model.errors > 20) begin
      $display("BENCH FAIL: more than 20 errors, run stopped");
      finish_now();
    end

    drive_cts(cts_taken || cts_cut);
    drive_ack(ack_taken);
    drive_ready();
  end

  // output checks
  function void check_outputs();
    if (awaiting_ready) begin
      if (cts_ready === 1'b1)
        cts_ready_seen = 1;
      if (ack_ready === 1'b1)
        ack_ready_seen = 1;
      if (!(cts_ready_seen && ack_ready_seen) && (desc_valid !== 1'b0 || cpl_valid !== 1'b0))
        fail($sformatf("desc_valid %b or cpl_valid %b before the ports reopened after reset", desc_valid, cpl_valid));
      if (cts_ready_seen && ack_ready_seen)
        awaiting_ready = 0;
      else if (cycle - release_edge >= 9) begin
        fail($sformatf("cts_ready %b ack_ready %b: not both risen 8 cycles after the release at cycle %0d", cts_ready, ack_ready,
                       release_edge));
        awaiting_ready = 0;
      end
    end
    if (desc_hold && (desc_valid !== 1'b1 || desc_data !== desc_held))
      fail($sformatf("descriptor %032h withdrawn or changed before it was taken (valid %b data %032h)", desc_held, desc_valid,
                     desc_data));
    if (cpl_hold && (cpl_valid !== 1'b1 || cpl_data !== cpl_held))
      fail($sformatf("completion %016h withdrawn or changed before it was taken (valid %b data %016h)", cpl_held, cpl_valid,
                     cpl_data));
    if (mbist_watch) begin
      if (cycle >= mbist_edge + 1 && (cts_ready !== 1'b0 || ack_ready !== 1'b0))
        mbist_ready_last = cycle;
      if (mbist_runs && desc_valid !== 1'b0)
        fail("desc_valid during the memory test");
    end
  endfunction

  function void take_descriptor(logic [DESC_BITS-1:0] data);
    descriptor_t seen;
    seen = data;
    if (trace)
      $display("%0d descriptor tag %02h generation %02h slot %0d index %0d offset %0d length %0d first %0b last %0b", cycle, seen.tag,
               seen.generation, seen.slot, seen.index, seen.offset, seen.length, seen.first, seen.last);
    model.descriptor(data, cycle);
    desc_count++;
    if (cycle >= desc_window_start && cycle < desc_window_end)
      desc_window_count++;
    last_desc_cycle = cycle;
    if (seen.tag % ENGINES == 0 && !engine_extent_seen.exists(int'({seen.generation, seen.tag, seen.index}))) begin
      engine_extent_seen[int'({seen.generation, seen.tag, seen.index})] = 1;
      engine_extents++;
    end
    if (backlog[seen.tag % ENGINES] > 0)
      backlog[seen.tag % ENGINES]--;
    if (seen.first)
      first_desc_cycle[seen.tag] = cycle;
    if (alternate_engine == seen.tag % ENGINES && seen.first)
      alternate_firsts++;
    if (alternate_start == 0 && alternate_firsts == 2)
      alternate_start = cycle;
    if (alternate_start != 0)
      alternate_count++;
    transmit(seen);
  endfunction

  // the counter that an error cause advances, or -1
  function int error_counter(logic [7:0] cause);
    if (cause inside {[CAUSE_NO_EXTENTS:CAUSE_BAD_KIND]})
      return 0;
    if (cause inside {[CAUSE_STALE_GENERATION:CAUSE_BAD_ACK_LENGTH]})
      return 1;
    return -1;
  endfunction

  function void take_completion(logic [CPL_BITS-1:0] data);
    completion_t seen;
    seen = data;
    if (trace)
      $display("%0d completion kind %0d tag %02h status %02h data %08h", cycle, seen.kind, seen.tag, seen.status, seen.data);
    model.completion(data, cycle);
    if (seen.kind == CPL_CONFIG) begin
      config_responses++;
      config_data = seen.data;
    end
    if (seen.kind == CPL_TRANSFER || seen.kind == CPL_ERROR && seen.status == CAUSE_ZERO_LENGTH_EXTENT)
      transfer_cpl_cycle[seen.tag] = cycle;
    if (seen.kind == CPL_ERROR) begin
      last_error = seen;
      if (error_counter(seen.status) >= 0) begin
        counted_errors[error_counter(seen.status)]++;
        counted_leave_cycle[error_counter(seen.status)] = cycle;
      end
    end
    if (mbist_watch && !model.mbist_waiting) begin
      $display("MBIST response cycles %0d status %02h data %08h cpl_data %016h", cycle - mbist_edge, seen.status, seen.data, data);
      if (mbist_ready_last >= mbist_edge + 1 && mbist_ready_last < cycle - 4)
        fail($sformatf("cts_ready or ack_ready was 1 at cycle %0d, while the memory test started at cycle %0d waited", mbist_ready_last,
                       mbist_edge));
      mbist_status = seen.status;
      mbist_data = seen.data;
      mbist_response_cycle = cycle;
      if (mbist_runs && model.mbist_cycles > mbist_cycles_longest)
        mbist_cycles_longest = model.mbist_cycles;
      if (mbist_runs && model.mbist_cycles >= 20000)
        fail($sformatf("the memory test took %0d cycles, bound 20000", model.mbist_cycles));
      mbist_watch = 0;
    end
  endfunction

  function void take_flit();
    if (trace)
      $display("%0d flit %s %08h %08h %08h", cycle, cts_offer_first ? "header" : "codes", cts_data[31:0], cts_data[63:32],
               cts_data[95:64]);
    model.flit(cts_data, cycle);
    last_flit_cycle = cycle;
    if (cts_offer_first && cts_offer_tag >= 0) begin
      tag_queued[cts_offer_tag]--;
      header_cycle[cts_offer_tag] = cycle;
    end
    if (cts_offer_first && cts_data[31:28] == KIND_CONFIG_WRITE && cts_data[7:0] inside {REG_CTS_ERRORS, REG_ACK_ERRORS})
      clear_accept_cycle[cts_data[7:0] == REG_CTS_ERRORS ? 0 : 1] = cycle;
    if (model.mbist_waiting && !mbist_watch) begin
      mbist_watch = 1;
      mbist_runs = model.mbist_runs;
      mbist_starts++;
      mbist_edge = cycle;
      mbist_ready_last = 0;
    end
  endfunction

  // the offered flit and the rest of its message are dropped at a reset
  function bit sender_reset();
    bit cut;
    cut = cts_valid === 1'b1;
    if (cut && cts_offer_first && cts_offer_tag >= 0)
      tag_queued[cts_offer_tag]--;
    while (cut && cts_flits.size() > 0 && !cts_first[0]) begin
      void'(cts_flits.pop_front());
      void'(cts_first.pop_front());
      void'(cts_tag.pop_front());
    end
    cts_valid <= 1'b0;
    cts_offer_first = 0;
    foreach (backlog[engine])
      backlog[engine] = 0;
    mbist_watch = 0;
    return cut;
  endfunction

  function void drive_cts(bit free);
    if (cts_valid === 1'b1 && !free)
      return;
    cts_valid <= 1'b0;
    if (cts_flits.size() == 0)
      return;
    if (rst_n !== 1'b1 && !cts_first[0])
      return;
    if (chance(cts_gap_percent))
      return;
    cts_valid <= 1'b1;
    cts_data <= cts_flits.pop_front();
    cts_offer_first = cts_first.pop_front();
    cts_offer_tag = cts_tag.pop_front();
  endfunction

  function void drive_ack(bit taken);
    int choice;
    int count;
    if (ack_valid === 1'b1 && !taken)
      return;
    ack_valid <= 1'b0;
    if (chance(ack_gap_percent))
      return;
    choice = -1;
    count = 0;
    foreach (ack_pool[i])
      if (ack_due[i] <= cycle) begin
        count++;
        if (choice < 0 || !ack_in_order && $urandom % count == 0)
          choice = i;
        if (ack_in_order)
          break;
      end
    if (choice < 0)
      return;
    ack_valid <= 1'b1;
    ack_data <= ack_pool[choice];
    ack_pool.delete(choice);
    ack_due.delete(choice);
  endfunction

  function bit ready_value(int mode, int percent, logic valid);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return chance(percent);
      READY_AFTER_VALID: return valid === 1'b1 && chance(percent);
      default: return 1'b0;
    endcase
  endfunction

  function void drive_ready();
    desc_ready <= ready_value(desc_ready_mode, desc_ready_percent, desc_valid);
    cpl_ready <= ready_value(cpl_ready_mode, cpl_ready_percent, cpl_valid);
  endfunction

  // transmit side
  function void transmit(descriptor_t seen);
    ack_t answer;
    ack_t part;
    answer.tag = seen.tag;
    answer.generation = seen.generation;
    answer.slot = seen.slot;
    answer.index = seen.index;
    answer.length = seen.length;
    answer.status = 2'b00;
    if (chance(ack_fail_percent))
      answer.status = 2'(random_range(1, 3));
    if (hold_all_acks || hold_extent.exists(int'(seen.tag) * 1024 + int'(seen.index))) begin
      held_acks.push_back(answer);
      return;
    end
    if (answer.length > 1 && chance(ack_split_percent)) begin
      part = answer;
      part.length = 13'(random_range(1, int'(answer.length) - 1));
      answer.length = answer.length - part.length;
      schedule_ack(part, random_range(ack_delay_min, ack_delay_max));
    end
    schedule_ack(answer, random_range(ack_delay_min, ack_delay_max));
  endfunction

  function void schedule_ack(logic [ACK_BITS-1:0] data, int delay);
    ack_pool.push_back(data);
    ack_due.push_back(cycle + delay);
  endfunction

  // release held acknowledgments
  function int release_acks(int tag, int index, int slot_pair);
    ack_t held;
    int count;
    count = 0;
    for (int i = 0; i < held_acks.size(); i++) begin
      held = held_acks[i];
      if ((tag < 0 || held.tag == 8'(tag)) && (index < 0 || held.index == 9'(index)) && (slot_pair < 0 || held.slot[7:1] == 7'(slot_pair))) begin
        schedule_ack(held, 1 + count);
        held_acks.delete(i);
        i--;
        count++;
      end
    end
    return count;
  endfunction

  // stimulus
  function void push_flit(rte_message message, int number);
    cts_flits.push_back(message.flit(number));
    cts_first.push_back(number == 0);
    cts_tag.push_back(number == 0 && message.kind == KIND_CTS ? int'(message.tag) : -1);
  endfunction

  function void note_message(rte_message message);
    if (message.kind == KIND_CTS) begin
      tag_queued[message.tag]++;
      for (int k = 0; k < message.codes.size() && k < message.extents(); k++) begin
        if (message.codes[k][15:0] == 0)
          break;
        backlog[message.tag % ENGINES] += (int'(message.codes[k][15:0]) + MAX_PAYLOAD - 1) / MAX_PAYLOAD;
      end
    end
  endfunction

  task automatic send(rte_message message);
    for (int f = 0; f < message.flits(); f++)
      push_flit(message, f);
    note_message(message);
  endtask

  // each flit is offered only after the one before it was taken and a pause of idle cycles
  task automatic send_paced(rte_message message, int pause);
    note_message(message);
    for (int f = 0; f < message.flits(); f++) begin
      push_flit(message, f);
      while (cts_flits.size() != 0 || cts_valid === 1'b1)
        @(negedge clk);
      wait_cycles(pause);
    end
  endtask

  function bit tag_usable(int tag);
    return tag_queued[tag] == 0 && !tag_reserved[tag] && model.tag_free(tag);
  endfunction

  function int pick_tag(int engine);
    int start;
    int tag;
    start = $urandom % CONTEXTS;
    for (int i = 0; i < CONTEXTS; i++) begin
      tag = ((start + i) % CONTEXTS) * ENGINES + engine;
      if (tag_usable(tag))
        return tag;
    end
    return -1;
  endfunction

  // random transfer, profile 0 mixed, 1 small, 2 large, 3 single piece, 4 near the largest
  function rte_message random_transfer(int tag, int extents, int profile);
    rte_message message;
    int length;
    int pages;
    message = new();
    message.tag = 8'(tag);
    message.cookie = next_cookie();
    message.base = {$urandom, $urandom};
    for (int k = 0; k < extents; k++) begin
      case (profile)
        1: length = random_range(1, 2048);
        2: length = random_range(4097, 20000);
        3: length = random_range(1, 4096);
        4: length = chance(50) ? 65535 : random_range(60000, 65535);
        default: begin
          case ($urandom % 10)
            0, 1, 2: length = random_range(1, 4096);
            3, 4, 5, 6: length = random_range(4097, 12288);
            7, 8: length = random_range(12289, 24576);
            default: length = 4096 * random_range(1, 4);
          endcase
        end
      endcase
      case ($urandom % 8)
        0: pages = -random_range(1, 32768);
        1: pages = random_range(1, 32767);
        2, 3: pages = random_range(-3, 3);
        default: pages = 0;
      endcase
      message.add(length, pages);
    end
    message.total = message.sum();
    return message;
  endfunction

  function rte_message config_packet(logic [3:0] kind, logic [7:0] address, logic [31:0] value);
    rte_message message;
    message = new();
    message.kind = kind;
    message.tag = next_response_tag();
    message.address = address;
    message.value = value;
    return message;
  endfunction

  task automatic send_config(logic [3:0] kind, logic [7:0] address, logic [31:0] value);
    send(config_packet(kind, address, value));
  endtask

  // new transfer on a free tag
  task automatic send_random_transfer(int engine, int extents, int profile, output int tag);
    tag = pick_tag(engine);
    if (tag >= 0)
      send(random_transfer(tag, extents, profile));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function bit quiet();
    return model.outstanding() == 0 && ack_pool.size() == 0 && cts_flits.size() == 0 && cts_valid !== 1'b1 && ack_valid !== 1'b1;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("not quiet after %0d cycles: %0d outputs owed, %0d acknowledgments and %0d flits to send", limit,
                     model.outstanding(), ack_pool.size(), cts_flits.size()));
    wait_cycles(8);
  endtask

  task automatic wait_descriptors(longint count, int limit);
    int waited;
    waited = 0;
    while (desc_count < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (desc_count < count)
      fail($sformatf("only %0d of %0d descriptors after %0d cycles", desc_count, count, limit));
  endtask

  task automatic apply_reset(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while ((cts_ready !== 1'b1 || ack_ready !== 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic set_receivers(int desc_mode, int desc_percent, int cpl_mode, int cpl_percent);
    desc_ready_mode = desc_mode;
    desc_ready_percent = desc_percent;
    cpl_ready_mode = cpl_mode;
    cpl_ready_percent = cpl_percent;
  endtask

  task automatic set_transmit(int delay_min, int delay_max, int gap_percent, int fail_percent, int split_percent);
    ack_delay_min = delay_min;
    ack_delay_max = delay_max;
    ack_gap_percent = gap_percent;
    ack_fail_percent = fail_percent;
    ack_split_percent = split_percent;
  endtask

  // a stale or made-up acknowledgment
  task automatic send_ack(logic [7:0] tag, logic [7:0] generation, logic [7:0] slot, int index, int length, int status, int delay);
    ack_t made;
    made.tag = tag;
    made.generation = generation;
    made.slot = slot;
    made.index = 9'(index);
    made.length = 13'(length);
    made.status = 2'(status);
    schedule_ack(made, delay);
  endtask

  function void finish_now();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, seed %0d", model.errors, test_name, seed);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  task automatic finish_run();
    wait_quiet(20000);
    if (held_acks.size() != 0)
      fail($sformatf("%0d acknowledgments still held by the test", held_acks.size()));
    model.final_check();
    $display("%s: %0d cycles, %0d descriptors, %0d completions, %0d acknowledgments", test_name, cycle, model.descriptors,
             model.completions, sent_acks.size());
    if (!test_more)
      finish_now();
  endtask

  // background traffic
  task automatic traffic(longint stop_cycle, int open_limit, int extents_max, int profile, int config_percent);
    int tag;
    while (cycle < stop_cycle) begin
      for (int engine = 0; engine < ENGINES; engine++)
        if (backlog[engine] < 48 && model.open_transfers(engine) < open_limit && cts_flits.size() < 40)
          send_random_transfer(engine, random_range(1, extents_max), profile, tag);
      if (chance(config_percent))
        send_config(KIND_CONFIG_READ, REG_SCRATCH, 0);
      @(negedge clk);
    end
  endtask

  // runs

  task automatic test_workload();
    set_transmit(2, 16, 0, 0, 0);
    watchdog = cycle + 20000;
    desc_window_start = cycle + 600;
    desc_window_end = desc_window_start + 3000;
    traffic(desc_window_end + 50, 12, 12, 0, 1);
    wait_quiet(5000);
    $display("FIGURE descriptors_per_kcycle %0d", desc_window_count * 1000 / (desc_window_end - desc_window_start));
    finish_run();
  endtask

  // one transfer at a time on an idle block, every acknowledgment one cycle after its release
  task automatic latency_rounds();
    rte_message message;
    int tag;
    int last;
    longint start_count;
    longint cts_latency;
    longint ack_latency;
    longint cts_worst;
    longint ack_worst;
    cts_worst = 0;
    ack_worst = 0;
    set_transmit(1, 1, 0, 0, 0);
    for (int round = 0; round < 2 * ENGINES; round++) begin
      tag = pick_tag(round % ENGINES);
      message = random_transfer(tag, (round < ENGINES) ? 3 : 27, 3);
      hold_all_acks = 1;
      start_count = desc_count;
      send(message);
      wait_descriptors(start_count + message.codes.size(), 200);
      wait_cycles(20);
      cts_latency = first_desc_cycle[tag] - 1 - header_cycle[tag];
      last = message.codes.size() - 1;
      hold_all_acks = 0;
      for (int index = 0; index < last; index++)
        void'(release_acks(tag, index, -1));
      wait_cycles(40);
      void'(release_acks(tag, last, -1));
      wait_quiet(200);
      ack_latency = transfer_cpl_cycle[tag] - 1 - last_ack_cycle;
      $display("latency: tag %02h, %0d extents: clear-to-send to descriptor %0d cycles, acknowledgment to completion %0d cycles",
               tag, message.codes.size(), cts_latency, ack_latency);
      if (cts_latency > cts_worst)
        cts_worst = cts_latency;
      if (ack_latency > ack_worst)
        ack_worst = ack_latency;
    end
    $display("FIGURE cts_to_descriptor_cycles %0d", cts_worst);
    $display("FIGURE ack_to_completion_cycles %0d", ack_worst);
    if (cts_worst > 13)
      fail($sformatf("clear-to-send to first descriptor took %0d cycles, bound 13", cts_worst));
    if (ack_worst > 12)
      fail($sformatf("acknowledgment to completion took %0d cycles, bound 12", ack_worst));
  endtask

  // two transfers of sixteen 4 KiB pages on one engine
  task automatic alternate_pair(int engine, bit stall);
    rte_message message;
    int tags[2];
    longint start_count;
    longint start;
    start_count = desc_count;
    if (stall)
      set_receivers(READY_HELD_LOW, 0, READY_ALWAYS, 100);
    for (int i = 0; i < 2; i++) begin
      tags[i] = pick_tag(engine);
      tag_reserved[tags[i]] = 1;
      message = new();
      message.tag = 8'(tags[i]);
      message.cookie = next_cookie();
      message.base = {$urandom, 12'h000};
      for (int k = 0; k < 16; k++)
        message.add(4096, random_range(0, 3));
      message.total = message.sum();
      send(message);
    end
    if (stall) begin
      wait_cycles(60);
      set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    end
    alternate_start = 0;
    alternate_count = 0;
    alternate_firsts = 0;
    alternate_engine = engine;
    wait_descriptors(start_count + 32, 300);
    start = (first_desc_cycle[tags[0]] < first_desc_cycle[tags[1]]) ? first_desc_cycle[tags[0]] : first_desc_cycle[tags[1]];
    $display("alternate: engine %0d, stall %0b, 32 descriptors from cycle %0d to %0d, %0d of them while both transfers issued",
             engine, stall, start, last_desc_cycle, alternate_count);
    if (last_desc_cycle - alternate_start + 1 != alternate_count)
      fail($sformatf("alternate: engine %0d issued %0d descriptors in the %0d cycles in which both transfers had extents left",
                     engine, alternate_count, last_desc_cycle - alternate_start + 1));
    if (last_desc_cycle - start != 31)
      fail($sformatf("alternate: engine %0d took %0d cycles for its 32 descriptors", engine, last_desc_cycle - start + 1));
    wait_quiet(1000);
    tag_reserved[tags[0]] = 0;
    tag_reserved[tags[1]] = 0;
  endtask

  task automatic test_alternate();
    int wrap_contexts[3];
    watchdog = cycle + 12000;

    // latency first, while the block is idle
    latency_rounds();

    set_transmit(2, 12, 0, 0, 0);
    alternate_pair(0, 0);
    alternate_pair(1, 1);
    alternate_pair(2, 0);
    alternate_pair(3, 1);
    alternate_pair(0, 1);
    alternate_pair(1, 0);
    alternate_pair(2, 1);
    alternate_pair(3, 0);

    // three transfers on each engine, on contexts 62 and 63 and then on a lower one, which the round robin reaches
    // only by wrapping around
    for (int low = 0; low < 62; low += 2) begin
      wrap_contexts = '{62, 63, low};
      for (int engine = 0; engine < ENGINES; engine++)
        foreach (wrap_contexts[i])
          send(random_transfer(wrap_contexts[i] * ENGINES + engine, 6, 3));
      wait_quiet(1000);
    end
    finish_run();
  endtask

  task automatic run_config();
    logic [7:0] address;
    logic [31:0] value;
    rte_message message;
    int tag;
    watchdog = cycle + 20000;
    set_receivers(READY_ALWAYS, 100, READY_RANDOM, 60);
    send_config(KIND_CONFIG_READ, REG_ID, 0);
    send_config(KIND_CONFIG_WRITE, REG_ID, 32'h1234_5678);
    send_config(KIND_CONFIG_READ, REG_SCRATCH, 0);
    send_config(KIND_CONFIG_READ, REG_CTS_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_ACK_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_MBIST_CONTROL, 0);
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    send_config(KIND_CONFIG_WRITE, REG_MBIST_RESULT, 32'hFFFF_FFFF);
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'hFFFF_FFFE);
    wait_quiet(500);
    for (int i = 0; i < 240; i++) begin
      value = $urandom;
      case ($urandom % 8)
        0: address = 8'(random_range(6, 255));
        1: address = REG_ID;
        2, 3, 4: address = REG_SCRATCH;
        5: address = REG_CTS_ERRORS;
        6: address = REG_ACK_ERRORS;
        default: address = REG_MBIST_RESULT;
      endcase
      message = config_packet(chance(50) ? KIND_CONFIG_WRITE : KIND_CONFIG_READ, address, value);
      message.noise = chance(30);
      send(message);
      if (address == REG_SCRATCH && chance(50))
        send_config(KIND_CONFIG_READ, REG_SCRATCH, 0);
      if (chance(10)) begin
        message = new();
        message.kind = 4'($urandom % 2 == 0 ? 0 : random_range(4, 15));
        message.raw = {message.kind, 28'($urandom)};
        send(message);
      end
      if (chance(20))
        send_random_transfer($urandom % ENGINES, random_range(1, 16), 0, tag);
      if (chance(30))
        wait_cycles(random_range(1, 6));
    end
    wait_quiet(4000);
    send_config(KIND_CONFIG_READ, REG_CTS_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_ACK_ERRORS, 0);
  endtask

  task automatic test_backpressure();
    watchdog = cycle + 30000;
    set_transmit(1, 60, 30, 0, 0);
    cts_gap_percent = 30;
    set_receivers(READY_RANDOM, 50, READY_RANDOM, 40);
    traffic(cycle + 2000, 8, 20, 0, 2);
    set_receivers(READY_AFTER_VALID, 60, READY_AFTER_VALID, 50);
    traffic(cycle + 2000, 8, 20, 0, 2);
    set_receivers(READY_RANDOM, 90, READY_RANDOM, 10);
    ack_in_order = 1;
    traffic(cycle + 1500, 8, 20, 0, 2);
    set_receivers(READY_RANDOM, 20, READY_RANDOM, 90);
    traffic(cycle + 1000, 8, 20, 0, 2);

    // flits of one message far apart, so that decode waits for the partner of an extent at each flit edge
    wait_quiet(3000);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    ack_in_order = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      send_paced(random_transfer(pick_tag(engine), 43, 0), 24);
      wait_quiet(1000);
    end
    finish_run();
  endtask

  // held acknowledgment lookup
  function int held_index(int tag, int index);
    ack_t held;
    foreach (held_acks[i]) begin
      held = held_acks[i];
      if (held.tag == 8'(tag) && held.index == 9'(index))
        return i;
    end
    return -1;
  endfunction

  // one descriptor an extent, and at least 2 bytes, so that a partial acknowledgment leaves bytes behind
  function rte_message short_extents(int tag, int extents);
    rte_message message;
    message = new();
    message.tag = 8'(tag);
    message.cookie = next_cookie();
    message.base = {$urandom, $urandom};
    for (int k = 0; k < extents; k++)
      message.add(random_range(2, 4096), random_range(-2, 2));
    message.total = message.sum();
    return message;
  endfunction

  task automatic wait_completion(int tag, longint after, int limit);
    for (int waited = 0; waited < limit && transfer_cpl_cycle[tag] <= after; waited++)
      @(negedge clk);
    if (transfer_cpl_cycle[tag] <= after)
      fail($sformatf("tag %02h: no completion %0d cycles after cycle %0d", tag, limit, after));
  endtask

  // Acknowledgments aimed at the slots of an earlier transfer of one tag while the tag is open again and a newer
  // transfer of the engine holds those pairs. The newer transfer's second flit is held back, so the pair that it
  // reserved for its extents 10 and 11 is taken but not written while they arrive.
  task automatic reused_slot_acks(int engine);
    ack_t previous[14];
    ack_t retired;
    rte_message newer;
    int owner;
    int other;
    longint start_count;
    logic [7:0] generation;
    owner = pick_tag(engine);
    tag_reserved[owner] = 1;
    other = pick_tag(engine);
    tag_reserved[other] = 1;
    send_config(KIND_CONFIG_WRITE, REG_ACK_ERRORS, 0);

    // first use of the slots, one whole acknowledgment an extent
    hold_all_acks = 1;
    start_count = desc_count;
    send(short_extents(owner, 14));
    wait_descriptors(start_count + 14, 300);
    foreach (previous[k])
      previous[k] = held_acks[held_index(owner, k)];
    hold_all_acks = 0;
    void'(release_acks(owner, -1, -1));
    wait_quiet(500);

    // the tag reopens with two extents, and the first retires while its partner holds the pair
    hold_all_acks = 1;
    start_count = desc_count;
    send(short_extents(owner, 2));
    wait_descriptors(start_count + 2, 300);
    hold_all_acks = 0;
    retired = held_acks[held_index(owner, 0)];
    generation = retired.generation;
    void'(release_acks(owner, 0, -1));
    wait_cycles(20);
    schedule_ack(retired, 1);
    send_ack(retired.tag, generation, retired.slot, 0, 1, 0, 2);
    wait_cycles(20);

    // the newer transfer takes the freed pairs
    newer = short_extents(other, 12);
    start_count = desc_count;
    note_message(newer);
    push_flit(newer, 0);
    wait_descriptors(start_count + 10, 300);
    wait_cycles(10);

    // the first use's generation, then the open one with indices past the open transfer
    for (int k = 2; k < 14; k++) begin
      send_ack(8'(owner), previous[k].generation, previous[k].slot, k, previous[k].length, 0, 1);
      send_ack(8'(owner), generation, previous[k].slot, k, (k % 2 == 0) ? int'(previous[k].length) : 1, 0, 1);
    end
    wait_cycles(60);
    push_flit(newer, 1);
    wait_completion(other, header_cycle[other], 300);

    // the open transfer completes on its own last acknowledgment
    void'(release_acks(owner, 1, -1));
    wait_completion(owner, header_cycle[owner], 100);
    wait_quiet(500);
    send_config(KIND_CONFIG_READ, REG_ACK_ERRORS, 0);
    wait_quiet(200);
    tag_reserved[owner] = 0;
    tag_reserved[other] = 0;
  endtask

  // A pair retired by an open transfer is taken again as the first pair of the engine's next transfer. A partial
  // acknowledgment and a duplicate of the retired extent follow back to back, from 4 cycles before the header to
  // rounds - 5 cycles after it, so that in one round the duplicate arrives while the partial acknowledgment holds back
  // the new pair's initialisation.
  task automatic taken_slot_acks(int engine, int rounds);
    ack_t retired;
    ack_t partial;
    ack_t rest;
    int owner;
    int other;
    int place;
    longint start_count;
    longint sent;
    owner = pick_tag(engine);
    tag_reserved[owner] = 1;
    other = pick_tag(engine);
    tag_reserved[other] = 1;
    ack_in_order = 1;
    for (int offset = -4; offset < rounds - 4; offset++) begin
      hold_all_acks = 1;
      start_count = desc_count;
      send(short_extents(owner, 4));
      wait_descriptors(start_count + 4, 300);
      hold_all_acks = 0;
      retired = held_acks[held_index(owner, 0)];
      place = held_index(owner, 2);
      partial = held_acks[place];
      rest = partial;
      partial.length = 13'd1;
      rest.length = rest.length - 13'd1;
      held_acks[place] = rest;
      void'(release_acks(owner, 0, -1));
      void'(release_acks(owner, 1, -1));
      wait_cycles(30);
      sent = cycle;
      schedule_ack(partial, (offset < 0) ? 1 : offset + 1);
      schedule_ack(retired, (offset < 0) ? 2 : offset + 2);
      wait_cycles((offset < 0) ? -offset : 0);
      send(short_extents(other, 2));
      wait_completion(other, sent, 300);
      void'(release_acks(owner, -1, -1));
      wait_quiet(500);
    end
    ack_in_order = 0;
    tag_reserved[owner] = 0;
    tag_reserved[other] = 0;
  endtask

  // The 64 held acknowledgments of one transfer all fail, so each reserves B, and they are returned back to back.
  // A header of the same engine opens while they arrive and a further header waits behind it in decode.
  task automatic open_behind_reserved_acks(int engine);
    int stream;
    int opened;
    int behind;
    longint start_count;
    longint released;
    longint latency;
    stream = pick_tag(engine);
    tag_reserved[stream] = 1;
    opened = pick_tag(engine);
    tag_reserved[opened] = 1;
    behind = pick_tag(engine);
    tag_reserved[behind] = 1;

    hold_all_acks = 1;
    ack_fail_percent = 100;
    start_count = desc_count;
    send(short_extents(stream, 64));
    wait_descriptors(start_count + 64, 600);
    hold_all_acks = 0;
    ack_fail_percent = 0;

    ack_in_order = 1;
    released = cycle;
    void'(release_acks(stream, -1, -1));
    wait_cycles(4);
    send(short_extents(opened, 1));
    send(short_extents(behind, 1));
    wait_completion(stream, released, 400);
    wait_completion(behind, released, 400);
    wait_quiet(500);
    ack_in_order = 0;

    // The open ahead is written by its 18th cycle in decode's slot, after which the further header sees the 13 cycles
    // of an idle engine, so its first descriptor must leave within 31 cycles of the edge that took its header.
    latency = first_desc_cycle[behind] - header_cycle[behind];
    $display("open behind reserved acknowledgments, engine %0d: first descriptor %0d cycles after the further header, last reserving acknowledgment %0d cycles after the open's header",
             engine, latency, tag_ack_cycle[stream] - header_cycle[opened]);
    if (first_desc_cycle[behind] <= released || latency > 31)
      fail($sformatf("tag %02h: first descriptor %0d cycles after its header, behind an open among reserving acknowledgments, bound 31",
                     behind, latency));
    if (tag_ack_cycle[stream] < header_cycle[opened] + 40)
      fail($sformatf("tag %02h: the reserving acknowledgments ended %0d cycles after the open's header, fewer than 40", stream,
                     tag_ack_cycle[stream] - header_cycle[opened]));
    tag_reserved[stream] = 0;
    tag_reserved[opened] = 0;
    tag_reserved[behind] = 0;
  endtask

  task automatic test_errors();
    rte_message message;
    ack_t old;
    ack_t first;
    ack_t second;
    int tag;
    int other;
    int spare;
    logic [7:0] generation;
    watchdog = cycle + 40000;
    set_transmit(2, 10, 0, 0, 0);

    // stale acknowledgment on a free context
    tag = pick_tag(0);
    send(random_transfer(tag, 3, 3));
    wait_quiet(1000);
    generation = model.generation_of(tag);
    old = sent_acks[sent_acks.size() - 1];
    schedule_ack(old, 1);
    wait_quiet(200);

    // tag reuse, then stale, busy and malformed requests while open
    hold_all_acks = 1;
    message = random_transfer(tag, 4, 3);
    send(message);
    wait_cycles(60);
    if (model.generation_of(tag) != generation + 8'd1)
      fail($sformatf("tag %02h reopened with generation %02h after %02h", tag, model.generation_of(tag), generation));
    schedule_ack(old, 1);
    send(random_transfer(tag, 2, 3));
    first = held_acks[held_index(tag, 0)];
    second = held_acks[held_index(tag, 1)];
    send_ack(first.tag, first.generation, first.slot, 0, 0, 0, 2);
    send_ack(first.tag, first.generation, first.slot, 0, int'(first.length) + 1, 0, 3);
    send_ack(first.tag, first.generation, first.slot, 9, 1, 0, 4);
    send_ack(first.tag, first.generation, second.slot, 0, 1, 0, 5);
    wait_cycles(40);
    hold_all_acks = 0;
    ack_in_order = 1;
    // duplicate in the next cycle, then the rest back to back
    void'(release_acks(tag, 0, -1));
    schedule_ack(first, 2);
    void'(release_acks(tag, -1, -1));
    wait_quiet(500);
    ack_in_order = 0;

    // a duplicate that fits what remains of its extent is applied, so the real one underflows
    tag = pick_tag(1);
    hold_all_acks = 1;
    message = new();
    message.tag = 8'(tag);
    message.cookie = next_cookie();
    message.base = 48'h7FFF_FFFF_F000;
    message.add(8192, 0);
    message.add(100, 1);
    message.total = message.sum();
    send(message);
    wait_cycles(60);
    first = held_acks[0];
    ack_in_order = 1;
    schedule_ack(first, 1);
    schedule_ack(first, 2);
    hold_all_acks = 0;
    void'(release_acks(tag, -1, -1));
    wait_quiet(500);
    ack_in_order = 0;

    // address wrap, largest extent and gaps
    message = new();
    message.tag = 8'(pick_tag(2));
    message.cookie = next_cookie();
    message.base = 48'hFFFF_FFFF_FF00;
    message.add(8192, 0);
    message.add(65535, -32768);
    message.add(1, 32767);
    message.add(4097, -1);
    message.total = message.sum();
    send(message);
    wait_quiet(500);

    // tags never opened
    send_ack(8'(pick_tag(2)), 8'h00, 8'h00, 0, 64, 0, 1);
    send_ack(8'(pick_tag(3)), 8'hFF, 8'h10, 3, 0, 1, 1);
    wait_quiet(200);

    // bad extent counts, each followed by a message that shows the flits were drained
    message = new();
    message.tag = 8'(pick_tag(1));
    message.cookie = next_cookie();
    message.count = 0;
    send(message);
    send(random_transfer(pick_tag(1), 5, 0));
    message = new();
    message.tag = 8'(pick_tag(2));
    message.cookie = next_cookie();
    message.count = 513;
    send(message);
    send_config(KIND_CONFIG_READ, REG_ID, 0);
    message = new();
    message.tag = 8'(pick_tag(3));
    message.cookie = next_cookie();
    message.count = 1023;
    for (int k = 0; k < 40; k++)
      message.add(100, 0);
    send(message);
    send(random_transfer(pick_tag(3), 20, 0));
    wait_quiet(2000);

    // zero-length codes first, in the first flit and in a later flit
    tag = pick_tag(0);
    message = random_transfer(tag, 4, 0);
    message.codes[0] = rte_message::code(0, 3);
    send(message);
    wait_quiet(300);
    send(random_transfer(tag, 2, 0));
    message = random_transfer(pick_tag(1), 9, 0);
    message.codes[5] = rte_message::code(0, 0);
    send(message);
    message = random_transfer(pick_tag(2), 40, 3);
    message.codes[23] = rte_message::code(0, 1);
    send(message);
    wait_quiet(2000);

    // length mismatch and failed writes
    message = random_transfer(pick_tag(3), 6, 0);
    message.total = message.total + 1;
    send(message);
    wait_quiet(500);
    ack_fail_percent = 100;
    send(random_transfer(pick_tag(3), 3, 0));
    wait_quiet(500);
    ack_fail_percent = 30;
    message = random_transfer(pick_tag(0), 8, 0);
    message.total = message.total - 1;
    send(message);
    wait_quiet(500);
    ack_fail_percent = 0;

    // bad kinds and addresses
    for (int kind = 0; kind < 16; kind++)
      if (!(kind inside {1, 2, 3})) begin
        message = new();
        message.kind = 4'(kind);
        message.raw = {4'(kind), 28'($urandom)};
        send(message);
      end
    send_config(KIND_CONFIG_READ, 8'h06, 0);
    send_config(KIND_CONFIG_WRITE, 8'hFF, 32'h1);
    send_config(KIND_CONFIG_WRITE, REG_ID, 32'h1);
    send_config(KIND_CONFIG_WRITE, REG_MBIST_RESULT, 32'h1);
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'h0);
    wait_quiet(500);

    // error counters while quiet
    send_config(KIND_CONFIG_READ, REG_CTS_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_ACK_ERRORS, 0);
    send_config(KIND_CONFIG_WRITE, REG_CTS_ERRORS, 32'hFFFF_FFFF);
    send_config(KIND_CONFIG_WRITE, REG_ACK_ERRORS, 32'h0);
    send_config(KIND_CONFIG_READ, REG_CTS_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_ACK_ERRORS, 0);
    wait_quiet(300);
    message = new();
    message.kind = 4'h9;
    message.raw = 32'h9000_0000;
    send(message);
    send_ack(8'(pick_tag(1)), 8'h00, 8'h00, 0, 1, 0, 1);
    send_ack(8'(pick_tag(2)), 8'h00, 8'h00, 0, 1, 0, 1);
    wait_quiet(300);
    send_config(KIND_CONFIG_READ, REG_CTS_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_ACK_ERRORS, 0);
    wait_quiet(300);

    // reuse of a tag whose completion is queued
    tag = pick_tag(2);
    hold_all_acks = 1;
    send(random_transfer(tag, 2, 3));
    wait_cycles(50);
    set_receivers(READY_ALWAYS, 100, READY_HELD_LOW, 0);
    hold_all_acks = 0;
    void'(release_acks(tag, -1, -1));
    wait_cycles(40);
    send(random_transfer(tag, 2, 3));
    wait_cycles(40);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    wait_quiet(1000);

    // split acknowledgments and failed writes
    set_transmit(1, 30, 10, 10, 30);
    traffic(cycle + 1500, 6, 16, 0, 0);
    wait_quiet(3000);
    set_transmit(2, 10, 0, 0, 0);

    // rejected headers while completions are held, so that the last errors of each engine wait in decode
    set_receivers(READY_ALWAYS, 100, READY_HELD_LOW, 0);
    for (int i = 0; i < 8; i++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        message = new();
        message.tag = 8'(pick_tag(engine));
        message.cookie = next_cookie();
        message.count = 0;
        send(message);
      end
    wait_cycles(80);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    wait_quiet(1000);

    // a zero-length first code on each engine while another transfer of that engine still has extents to issue
    set_receivers(READY_HELD_LOW, 0, READY_ALWAYS, 100);
    for (int engine = 0; engine < ENGINES; engine++) begin
      message = new();
      message.tag = 8'(pick_tag(engine));
      message.cookie = next_cookie();
      message.base = {$urandom, $urandom};
      for (int k = 0; k < 6; k++)
        message.add(12288, random_range(-3, 3));
      message.total = message.sum();
      send(message);
      message = random_transfer(pick_tag(engine), 3, 0);
      message.codes[0] = rte_message::code(0, 1);
      send(message);
    end
    wait_cycles(100);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    wait_quiet(1000);

    // acknowledgments aimed at pairs that another transfer has taken
    for (int engine = 0; engine < ENGINES; engine++) begin
      reused_slot_acks(engine);
      taken_slot_acks(engine, 16);
    end

    // an open among back-to-back reserving acknowledgments
    open_behind_reserved_acks(1);
    finish_run();
  endtask

  // release all but one acknowledgment of a slot pair
  function int keep_one_of_pair(int tag, int pair);
    ack_t held;
    int kept;
    kept = -1;
    foreach (held_acks[i]) begin
      held = held_acks[i];
      if (held.tag == 8'(tag) && held.slot[7:1] == 7'(pair))
        kept = held.index;
    end
    foreach (held_acks[i]) begin
      held = held_acks[i];
      if (held.tag == 8'(tag) && held.slot[7:1] == 7'(pair) && held.index != 9'(kept))
        void'(release_acks(tag, held.index, -1));
    end
    return kept;
  endfunction

  task automatic wait_descriptors_still(int still_cycles, int limit);
    longint count;
    int still;
    still = 0;
    count = desc_count;
    for (int waited = 0; waited < limit && still < still_cycles; waited++) begin
      @(negedge clk);
      still = (desc_count == count) ? still + 1 : 0;
      count = desc_count;
    end
  endtask

  task automatic wait_settled(int limit);
    wait_descriptors_still(60, limit);
  endtask

  // A transfer of two-page extents cut by a zero-length code, on an idle engine and with every acknowledgment held.
  // Its descriptors are still leaving when two short transfers follow on that engine, the second once the first has
  // issued two extents.
  task automatic truncated_behind(int engine, int extents);
    rte_message message;
    int tags[3];
    int waited;
    hold_all_acks = 1;
    foreach (tags[i]) begin
      tags[i] = pick_tag(engine);
      tag_reserved[tags[i]] = 1;
    end
    message = new();
    message.tag = 8'(tags[0]);
    message.cookie = next_cookie();
    message.base = {$urandom, $urandom};
    for (int k = 0; k < extents; k++)
      message.add(8192, random_range(-2, 2));
    message.add(0, 0);
    message.add(4096, 0);
    message.total = message.sum();
    send(message);
    send(random_transfer(tags[1], 4, 1));
    waited = 0;
    while (held_index(tags[1], 1) < 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    send(random_transfer(tags[2], 4, 1));
    wait_settled(3000);
    hold_all_acks = 0;
    void'(release_acks(-1, -1, -1));
    wait_quiet(3000);
    foreach (tags[i])
      tag_reserved[tags[i]] = 0;
  endtask

  task automatic test_long();
    rte_message message;
    ack_t held;
    int tag;
    int held_tag;
    int streamed;
    int tail;
    int older;
    int tail_index;
    int older_index;
    watchdog = cycle + 60000;
    set_transmit(2, 12, 0, 0, 0);

    // 512 extents
    tag = pick_tag(2);
    send(random_transfer(tag, 512, 3));
    wait_quiet(6000);

    // one acknowledgment held while the engine streams
    held_tag = pick_tag(0);
    tag_reserved[held_tag] = 1;
    hold_extent[held_tag * 1024 + 2] = 1;
    send(random_transfer(held_tag, 4, 3));
    streamed = 0;
    while (streamed < 700) begin
      tag = pick_tag(0);
      if (tag >= 0 && backlog[0] < 80) begin
        send(random_transfer(tag, 60, 3));
        streamed += 60;
      end
      @(negedge clk);
    end
    wait_cycles(200);
    while (model.outstanding() > 1 || ack_pool.size() != 0)
      @(negedge clk);
    hold_extent.delete();
    void'(release_acks(held_tag, 2, -1));
    wait_quiet(2000);
    tag_reserved[held_tag] = 0;

    // acknowledgments during a long decode
    tag = pick_tag(3);
    hold_all_acks = 1;
    send(random_transfer(tag, 120, 3));
    wait_settled(2000);
    hold_all_acks = 0;
    ack_stall_longest = 0;
    send(random_transfer(pick_tag(3), 512, 3));
    wait_cycles(4);
    void'(release_acks(tag, -1, -1));
    wait_quiet(8000);
    $display("long: longest acknowledgment stall while engine 3 decoded 512 extents: %0d cycles", ack_stall_longest);
    if (ack_stall_longest > 32)
      fail($sformatf("acknowledgments waited %0d cycles while an engine decoded a long message", ack_stall_longest));

    // the pool fills with 300 extents, then the tail pair and an older pair retire back to back, tail first
    tag = pick_tag(1);
    hold_all_acks = 1;
    send(random_transfer(tag, 300, 3));
    wait_settled(3000);
    $display("long: %0d of 300 extents issued while every acknowledgment was held", held_acks.size());
    held = held_acks[held_acks.size() - 1];
    tail = held.slot[7:1];
    held = held_acks[100];
    older = held.slot[7:1];
    tail_index = keep_one_of_pair(tag, tail);
    older_index = keep_one_of_pair(tag, older);
    wait_cycles(30);
    ack_in_order = 1;
    void'(release_acks(tag, tail_index, -1));
    void'(release_acks(tag, older_index, -1));
    wait_cycles(60);
    ack_in_order = 0;
    hold_all_acks = 0;
    void'(release_acks(tag, -1, -1));
    wait_quiet(6000);

    // truncated transfers from the empty state of a reset, then a memory test, which must start
    apply_reset(16);
    wait_ready(20);
    truncated_behind(0, 74);
    truncated_behind(1, 76);
    truncated_behind(2, 86);
    truncated_behind(3, 168);
    truncated_behind(0, 238);
    truncated_behind(2, 242);
    run_mbist(21000);
    if (model.mbist_count != 1)
      fail("the memory test after the truncated transfers did not answer");
    finish_run();
  endtask

  // memory test with a read behind it
  task automatic run_mbist(int limit);
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'h0000_0001);
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    wait_quiet(limit);
  endtask

  task automatic test_mbist();
    int tag;
    int count;
    ack_t old;
    logic [7:0] generation;
    watchdog = cycle + 45000;
    set_transmit(2, 12, 0, 0, 0);

    run_mbist(21000);
    if (model.mbist_count != 1)
      fail("the memory test did not answer");

    // refused while transfers are open
    hold_all_acks = 1;
    for (int engine = 0; engine < ENGINES; engine++)
      send_random_transfer(engine, 6, 0, tag);
    wait_cycles(80);
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'h8000_0001);
    send_config(KIND_CONFIG_READ, REG_SCRATCH, 0);
    wait_cycles(300);
    hold_all_acks = 0;
    void'(release_acks(-1, -1, -1));
    wait_quiet(2000);

    // completions still queued at the start
    set_receivers(READY_ALWAYS, 100, READY_HELD_LOW, 0);
    for (int engine = 0; engine < ENGINES; engine++)
      send_random_transfer(engine, 4, 3, tag);
    send_config(KIND_CONFIG_READ, REG_ID, 0);
    count = 0;
    while ((ack_pool.size() != 0 || model.descriptors_left(0) + model.descriptors_left(1) + model.descriptors_left(2)
            + model.descriptors_left(3) != 0 || cts_flits.size() != 0) && count < 2000) begin
      @(negedge clk);
      count++;
    end
    wait_cycles(30);
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'h0000_0001);
    wait_cycles(40);
    set_receivers(READY_ALWAYS, 100, READY_RANDOM, 70);
    wait_quiet(21000);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);

    // generation kept across reset and memory test
    tag = pick_tag(2);
    send(random_transfer(tag, 2, 3));
    wait_quiet(500);
    generation = model.generation_of(tag);
    old = sent_acks[sent_acks.size() - 1];
    apply_reset(16);
    wait_ready(20);
    run_mbist(21000);
    hold_all_acks = 1;
    send(random_transfer(tag, 3, 3));
    wait_cycles(60);
    if (model.generation_of(tag) != generation + 8'd1)
      fail($sformatf("tag %02h reopened after reset and memory test with generation %02h, expected %02h", tag,
                     model.generation_of(tag), generation + 8'd1));
    schedule_ack(old, 1);
    wait_cycles(30);
    hold_all_acks = 0;
    void'(release_acks(-1, -1, -1));
    wait_quiet(500);

    // traffic after the test
    traffic(cycle + 1500, 8, 12, 0, 1);
    $display("FIGURE mbist_cycles %0d", mbist_cycles_longest);
    finish_run();
  endtask

  // result bit of a macro path
  function int fault_flag(string path);
    string wrappers[5];
    string prefix;
    wrappers = '{"u_e0", "u_e1", "u_c", "u_a", "u_b"};
    prefix = "rte_tb.dut.u_engine";
    if (path.len() < prefix.len() + 2 || path.substr(0, prefix.len() - 1) != prefix)
      return -1;
    for (int k = 0; k < ENGINES; k++)
      for (int m = 0; m < 5; m++)
        if (path == $sformatf("%s%0d.%s.u_macro", prefix, k, wrappers[m]))
          return 5 * k + m;
    return -1;
  endfunction

  task automatic test_mbist_fault();
    string path;
    int flag;
    watchdog = cycle + 30000;
    if (!$value$plusargs("sram_fault=%s", path))
      path = "";
    flag = fault_flag(path);
    if (flag < 0) begin
      fail($sformatf("mbist_fault needs +sram_fault=rte_tb.dut.u_engine<k>.<wrapper>.u_macro, not '%s'", path));
      finish_now();
    end
    $display("mbist_fault: macro %s, flag %0d", path, flag);
    model.mbist_flags = 20'h1 << flag;
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    run_mbist(21000);
    if (model.mbist_count != 1)
      fail("the memory test did not answer");
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    send_config(KIND_CONFIG_READ, REG_ID, 0);
    finish_run();
  endtask

  // a start refused while a transfer of the engine waits for its held acknowledgments, with a read of MBIST_RESULT
  // behind it
  task automatic refused_start(int engine, logic [31:0] expected, string when);
    int tag;
    int starts;
    int responses;
    int waited;
    hold_all_acks = 1;
    send_random_transfer(engine, 6, 3, tag);
    wait_cycles(80);
    if (tag < 0 || model.open_transfers(engine) == 0 || held_acks.size() == 0) begin
      fail($sformatf("mbist_done: no transfer of engine %0d is open for the start %s", engine, when));
      finish_now();
    end
    starts = mbist_starts;
    responses = config_responses;
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'h0000_0001);
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    waited = 0;
    while (config_responses < responses + 2 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (mbist_starts != starts + 1 || config_responses < responses + 2)
      fail($sformatf("mbist_done: the start %s or the read behind it was not answered within 400 cycles", when));
    else if (mbist_status != MBIST_REFUSED || mbist_data != 0 || config_data != expected)
      fail($sformatf("mbist_done: start %s answered status %02h data %08h and MBIST_RESULT read %08h, expected %02h, 0 and %08h",
                     when, mbist_status, mbist_data, config_data, MBIST_REFUSED, expected));
    hold_all_acks = 0;
    void'(release_acks(-1, -1, -1));
    wait_quiet(2000);
  endtask

  task automatic completed_run(logic [19:0] flags, string when);
    logic [31:0] expected;
    int starts;
    int responses;
    expected = 32'(flags) | MBIST_RESULT_DONE;
    starts = mbist_starts;
    responses = config_responses;
    run_mbist(21000);
    if (mbist_starts != starts + 1 || model.mbist_waiting || config_responses != responses + 2)
      fail($sformatf("mbist_done: the run %s or the read behind it did not answer", when));
    else if (mbist_status != ((flags != 0) ? MBIST_FAILED : CONFIG_OK) || mbist_data != 32'(flags) || config_data != expected)
      fail($sformatf("mbist_done: run %s answered status %02h data %08h and MBIST_RESULT read %08h, expected data %08h and %08h",
                     when, mbist_status, mbist_data, config_data, 32'(flags), expected));
    expect_register(REG_MBIST_RESULT, expected, when);
  endtask

  // DONE of MBIST_RESULT from reset, across refused starts, completed runs and resets during and after a run. With
  // +sram_fault every run fails with that macro's flag, and the refused starts use another engine.
  task automatic test_mbist_done();
    string path;
    int flag;
    int engine;
    int starts;
    int waited;
    logic [19:0] flags;
    watchdog = cycle + 40000;
    set_transmit(2, 12, 0, 0, 0);
    flags = '0;
    engine = 0;
    if ($value$plusargs("sram_fault=%s", path)) begin
      flag = fault_flag(path);
      if (flag < 0) begin
        fail($sformatf("mbist_done: +sram_fault=%s names no macro", path));
        finish_now();
      end
      flags = 20'h1 << flag;
      engine = (flag / 5 + 1) % ENGINES;
    end
    model.mbist_flags = flags;
    $display("mbist_done: revision %02h, DONE %08h, fail flags %05h", REVISION, MBIST_RESULT_DONE, flags);

    // before any run
    expect_register(REG_MBIST_RESULT, 0, "after reset");
    refused_start(engine, 0, "refused before any run");
    expect_register(REG_MBIST_RESULT, 0, "after a start refused before any run");

    // a completed run, then a refusal
    completed_run(flags, "on the idle block");
    refused_start(engine, 32'(flags) | MBIST_RESULT_DONE, "refused after a completed run");
    expect_register(REG_MBIST_RESULT, 32'(flags) | MBIST_RESULT_DONE, "after a start refused after a completed run");

    // reset in the middle of a run
    starts = mbist_starts;
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'h0000_0001);
    waited = 0;
    while (mbist_starts == starts && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(600);
    if (mbist_starts == starts || !model.mbist_waiting)
      fail("mbist_done: the run to be cut by a reset was not running 600 cycles after its start");
    apply_reset(16);
    wait_ready(20);
    expect_register(REG_MBIST_RESULT, 0, "after a reset in the middle of a run");
    completed_run(flags, "after the reset in the middle of a run");

    // reset after a completed run
    apply_reset(16);
    wait_ready(20);
    expect_register(REG_MBIST_RESULT, 0, "after a reset that followed a completed run");
    finish_run();
  endtask

  // reset while a continuation flit is on offer
  task automatic reset_mid_message(int length);
    int waited;
    waited = 0;
    while (!(cts_valid === 1'b1 && !cts_offer_first) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail("reset: no continuation flit was offered to cut");
    apply_reset(length);
  endtask

  task automatic test_reset();
    rte_message message;
    rte_message long_message;
    rte_message other_message;
    ack_t old;
    ack_t first;
    ack_t second;
    bit cut[256];
    int other;
    longint start;
    int tag;
    int count;
    watchdog = cycle + 40000;
    set_transmit(2, 40, 10, 0, 0);

    // reset alone, with requests waiting for the first ready cycle
    wait_cycles(20);
    rst_n = 1'b0;
    wait_cycles(10);
    send_config(KIND_CONFIG_READ, REG_ID, 0);
    send_ack(8'h11, 8'h22, 8'h33, 4, 5, 0, 0);
    wait_cycles(10);
    rst_n = 1'b1;
    wait_quiet(200);

    // resets in mid-message
    for (int round = 0; round < 5; round++) begin
      traffic(cycle + random_range(150, 400), 6, 60, 0, 2);
      if (round == 1)
        set_receivers(READY_HELD_LOW, 0, READY_HELD_LOW, 0);
      while (cts_flits.size() < 20) begin
        send_random_transfer($urandom % ENGINES, random_range(30, 60), 0, tag);
        @(negedge clk);
      end
      if (round == 1)
        wait_cycles(20);
      foreach (cut[t])
        cut[t] = model.tag_current[t] >= 0;
      reset_mid_message(round == 2 ? 16 : random_range(16, 24));
      set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);

      // cut tags reopen while their stale acknowledgments return
      foreach (cut[t])
        if (cut[t] && tag_usable(t))
          send(random_transfer(t, random_range(1, 12), 0));
      count = 0;
      for (int i = sent_acks.size() - 1; i >= 0 && count < 60; i--) begin
        old = sent_acks[i];
        if (cut[old.tag]) begin
          schedule_ack(old, random_range(0, 150));
          count++;
        end
      end
    end
    traffic(cycle + 300, 6, 20, 0, 2);
    wait_quiet(3000);

    // The cut transfer reopens behind another open on the same engine with the same extents, so it takes the same
    // slots. One stale acknowledgment follows the header, one cycle later in each round.
    tag = pick_tag(0);
    tag_reserved[tag] = 1;
    other = pick_tag(0);
    tag_reserved[other] = 1;
    for (int distance = 0; distance < 16; distance++) begin
      hold_all_acks = 1;
      other_message = random_transfer(other, 4, 3);
      message = random_transfer(tag, 2, 3);
      send(other_message);
      send(message);
      wait_settled(200);
      old = held_acks[held_index(tag, 0)];
      held_acks.delete();
      hold_all_acks = 0;
      apply_reset(16);
      other_message.cookie = next_cookie();
      message.cookie = next_cookie();
      start = header_cycle[tag];
      send(other_message);
      send(message);
      while (header_cycle[tag] == start)
        @(negedge clk);
      schedule_ack(old, distance);
      wait_quiet(500);
    end
    tag_reserved[tag] = 0;
    tag_reserved[other] = 0;

    // stale acknowledgments in every cycle while the tag reopens behind a long message
    tag = pick_tag(0);
    tag_reserved[tag] = 1;
    other = pick_tag(0);
    tag_reserved[other] = 1;
    for (int round = 0; round < 6; round++) begin
      hold_all_acks = 1;
      long_message = random_transfer(other, 40 + 20 * round, 3);
      message = random_transfer(tag, 2, 3);
      send(long_message);
      send(message);
      wait_settled(1000);
      first = held_acks[held_index(tag, 0)];
      second = held_acks[held_index(tag, 1)];
      held_acks.delete();
      apply_reset(16);
      long_message.cookie = next_cookie();
      message.cookie = next_cookie();
      start = header_cycle[tag];
      if (round % 2 == 1)
        set_receivers(READY_RANDOM, 20, READY_ALWAYS, 100);
      send(long_message);
      while (held_acks.size() < 20)
        @(negedge clk);
      send(message);
      while (header_cycle[tag] == start)
        @(negedge clk);
      hold_all_acks = 0;
      void'(release_acks(-1, -1, -1));
      for (int distance = 0; distance < 40; distance++)
        schedule_ack((distance % 2 == 0) ? first : second, distance);
      wait_cycles(100);
      set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
      wait_quiet(2000);
    end
    tag_reserved[tag] = 0;
    tag_reserved[other] = 0;

    // minimum length while idle, registers back at their reset values
    send_config(KIND_CONFIG_WRITE, REG_SCRATCH, $urandom | 32'h1);
    wait_quiet(300);
    apply_reset(16);
    send_config(KIND_CONFIG_READ, REG_SCRATCH, 0);
    send_config(KIND_CONFIG_READ, REG_CTS_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_ACK_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    wait_quiet(300);

    // reset during the memory test
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'h1);
    wait_cycles(600);
    apply_reset(16);
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    traffic(cycle + 400, 6, 20, 0, 2);
    finish_run();
  endtask

  task automatic random_traffic(int length);
    rte_message message;
    ack_t old;
    int tag;
    int engine;
    longint stop_cycle;
    stop_cycle = cycle + length;
    // the last context of each engine is kept for made-up acknowledgments
    for (int engine = 0; engine < ENGINES; engine++)
      tag_reserved[252 + engine] = 1;
    while (cycle < stop_cycle) begin
      if (cycle % 500 == 0) begin
        set_receivers(random_range(0, 2), random_range(20, 100), random_range(0, 2), random_range(20, 100));
        set_transmit(random_range(1, 5), random_range(5, 300), random_range(0, 40), random_range(0, 10), random_range(0, 20));
        cts_gap_percent = random_range(0, 40);
        ack_in_order = chance(30);
      end
      engine = $urandom % ENGINES;
      if (chance(12) && model.open_transfers(engine) < 10 && cts_flits.size() < 60) begin
        tag = pick_tag(engine);
        if (tag >= 0) begin
          message = random_transfer(tag, chance(10) ? random_range(20, 140) : random_range(1, 12), chance(3) ? 4 : random_range(0, 3));
          message.noise = chance(20);
          if (chance(10))
            message.total = message.total + (chance(50) ? 1 : -1);
          if (chance(5))
            message.codes[$urandom % message.codes.size()] = rte_message::code(0, 0);
          if (chance(3))
            message.count = chance(50) ? 0 : random_range(513, 1023);
          send(message);
        end
      end
      // random writes never start the memory test
      if (chance(2))
        send_config(chance(50) ? KIND_CONFIG_WRITE : KIND_CONFIG_READ, 8'(random_range(0, 8)), $urandom & 32'hFFFF_FFFE);
      if (chance(1)) begin
        message = new();
        message.kind = 4'(random_range(4, 15));
        message.raw = {message.kind, 28'($urandom)};
        send(message);
      end
      if (chance(2) && sent_acks.size() > 0) begin
        old = sent_acks[$urandom % sent_acks.size()];
        if (model.tag_current[old.tag] < 0 || model.generation_known(old.tag) && model.generation_of(old.tag) != old.generation)
          schedule_ack(old, random_range(1, 20));
      end
      if (chance(1))
        send_ack(8'(252 + $urandom % ENGINES), 8'($urandom), 8'($urandom), random_range(0, 511), random_range(0, 4096), 0, 1);
      @(negedge clk);
    end
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
  endtask

  // +seeds=N runs the seeds from +seed on, one after another, with a reset of 20 cycles before each one after the first
  task automatic test_random();
    int first;
    int count;
    first = seed;
    if (!$value$plusargs("seeds=%d", count))
      count = 1;
    if (count < 1) begin
      fail($sformatf("random: +seeds=%0d runs no seed", count));
      finish_now();
    end
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        wait_quiet(20000);
        apply_reset(20);
        wait_ready(20);
        set_transmit(2, 20, 0, 0, 0);
        cts_gap_percent = 0;
        ack_in_order = 0;
      end
      seed = first + i;
      void'($urandom(seed));
      $display("random: seed %0d from cycle %0d", seed, cycle);
      watchdog = cycle + 40000;
      random_traffic(6000);
    end
    finish_run();
  endtask

  // Engine 0 holds the descriptors of exactly EXTENTS_WITHOUT_ACK extents of a long transfer while no acknowledgment
  // returns, and frees a slot pair only when both of its extents have retired. A start of the memory test while the
  // engine waits for acknowledgments is refused.
  task automatic test_mbist_busy();
    ack_t held;
    ack_t partner;
    int tags[2];
    int partner_at;
    int starts;
    int responses;
    int waited;
    int issued;
    int released;
    logic [31:0] result_before;
    watchdog = cycle + 40000;
    set_transmit(2, 12, 0, 0, 0);

    // result register before any test
    responses = config_responses;
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    wait_quiet(200);
    if (config_responses != responses + 1)
      fail("mbist_busy: no response to the first read of MBIST_RESULT");
    result_before = config_data;

    foreach (tags[i]) begin
      tags[i] = pick_tag(0);
      if (tags[i] < 0) begin
        fail("mbist_busy: no free context on engine 0");
        finish_now();
      end
      tag_reserved[tags[i]] = 1;
    end

    // first transfer of 290 extents, no acknowledgment returned
    hold_all_acks = 1;
    engine_extents = 0;
    engine_extent_seen.delete();
    send(random_transfer(tags[0], 290, 3));
    wait_descriptors_still(300, 5000);
    $display("FIGURE pool_extents_without_ack %0d", engine_extents);
    if (engine_extents != EXTENTS_WITHOUT_ACK)
      fail($sformatf("engine 0 issued %0d extents with every acknowledgment held, expected exactly %0d", engine_extents,
                     EXTENTS_WITHOUT_ACK));

    // one retired extent of a pair frees nothing
    if (held_acks.size() == 0) begin
      fail("mbist_busy: no acknowledgment is held");
      finish_now();
    end
    held = held_acks[0];
    partner_at = -1;
    foreach (held_acks[i])
      if (held_acks[i][7:0] == held.tag && held_acks[i][23:16] == (held.slot ^ 8'd1))
        partner_at = i;
    if (partner_at < 0) begin
      fail($sformatf("mbist_busy: no extent of tag %02h holds slot %0d, the other slot of the pair of slot %0d", held.tag,
                     held.slot ^ 8'd1, held.slot));
      finish_now();
    end
    partner = held_acks[partner_at];
    issued = engine_extents;
    void'(release_acks(int'(held.tag), int'(held.index), -1));
    wait_cycles(100);
    if (engine_extents != issued)
      fail($sformatf("mbist_busy: engine 0 issued %0d extents after one extent of the pair of slot %0d retired, expected none",
                     engine_extents - issued, held.slot));

    // the pair retires, so exactly two extents follow
    void'(release_acks(int'(partner.tag), int'(partner.index), -1));
    wait_descriptors_still(100, 1000);
    $display("mbist_busy: %0d extents issued after the pair of slots %0d and %0d retired", engine_extents - issued, held.slot,
             partner.slot);
    if (engine_extents != issued + 2)
      fail($sformatf("mbist_busy: engine 0 issued %0d extents after the pair of slot %0d retired, expected 2",
                     engine_extents - issued, held.slot));

    // Acknowledgments return in descriptor order, one every 4 cycles, until a register read sent behind the second
    // transfer is answered. The port keeps taken flits in order until their engine has room, so a start behind flits
    // that wait for free slots would not be taken while every acknowledgment is held, even once the port has taken
    // them. The answer shows that every flit ahead of the read has left the port.
    send(random_transfer(tags[1], 290, 3));
    responses = config_responses;
    send_config(KIND_CONFIG_READ, REG_SCRATCH, 0);
    ack_in_order = 1;
    released = 0;
    waited = 0;
    while (config_responses == responses && waited < 4000) begin
      if (waited % 4 == 0 && held_acks.size() != 0) begin
        schedule_ack(held_acks.pop_front(), 1);
        released++;
      end
      @(negedge clk);
      waited++;
    end
    if (config_responses == responses) begin
      fail($sformatf("mbist_busy: the read behind the second transfer was not answered after %0d acknowledgments in %0d cycles, %0d flits still to send",
                     released, waited, cts_flits.size() + int'(cts_valid === 1'b1)));
      finish_now();
    end

    // every acknowledgment held again until engine 0 stops
    waited = 0;
    while ((ack_pool.size() != 0 || ack_valid === 1'b1) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    wait_descriptors_still(300, 5000);
    $display("mbist_busy: %0d acknowledgments returned, engine 0 stopped at cycle %0d with %0d open and %0d acknowledgments held",
             released, last_desc_cycle, model.open_transfers(0), held_acks.size());
    if (model.open_transfers(0) == 0) begin
      fail("mbist_busy: no transfer of engine 0 is open at the start");
      finish_now();
    end

    // start refused
    starts = mbist_starts;
    responses = config_responses;
    send_config(KIND_CONFIG_WRITE, REG_MBIST_CONTROL, 32'h0000_0001);
    send_config(KIND_CONFIG_READ, REG_MBIST_RESULT, 0);
    waited = 0;
    while (mbist_starts == starts && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (mbist_starts == starts) begin
      fail($sformatf("mbist_busy: the start packet was not accepted within 200 cycles, %0d flits ahead of it", cts_flits.size()
                     + int'(cts_valid === 1'b1) - 2));
      finish_now();
    end
    waited = 0;
    while (model.mbist_waiting && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (model.mbist_waiting) begin
      fail($sformatf("mbist_busy: no response within 200 cycles to the start accepted at cycle %0d", mbist_edge));
      finish_now();
    end
    $display("mbist_busy: start accepted at cycle %0d answered at cycle %0d with status %02h data %08h", mbist_edge,
             mbist_response_cycle, mbist_status, mbist_data);
    if (mbist_status != MBIST_REFUSED || mbist_data != 0)
      fail($sformatf("mbist_busy: start with open transfers answered status %02h data %08h, expected %02h and 0",
                     mbist_status, mbist_data, MBIST_REFUSED));

    // ports reopen for the read behind the start and for one held acknowledgment
    if (held_acks.size() == 0) begin
      fail("mbist_busy: no acknowledgment is held after the refusal");
      finish_now();
    end
    schedule_ack(held_acks.pop_front(), 1);
    waited = 0;
    while ((last_flit_cycle <= mbist_edge || last_ack_cycle <= mbist_edge) && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (last_flit_cycle <= mbist_edge)
      fail("mbist_busy: cts_ready did not take the waiting flit within 16 cycles of the refusal");
    if (last_ack_cycle <= mbist_edge)
      fail("mbist_busy: ack_ready did not take the released acknowledgment within 16 cycles of the refusal");
    wait_cycles(50);
    if (config_responses != responses + 2)
      fail("mbist_busy: no response to the read of MBIST_RESULT behind the refused start");
    else if (config_data != result_before)
      fail($sformatf("mbist_busy: MBIST_RESULT read %08h after the refused start and %08h before it", config_data,
                     result_before));

    // every held acknowledgment returned, both transfers complete
    hold_all_acks = 0;
    void'(release_acks(-1, -1, -1));
    wait_quiet(6000);
    ack_in_order = 0;
    foreach (tags[i]) begin
      if (transfer_cpl_cycle[tags[i]] <= mbist_response_cycle)
        fail($sformatf("mbist_busy: no transfer completion for tag %02h after the refused start", tags[i]));
      tag_reserved[tags[i]] = 0;
    end

    // traffic on every engine, then a test on the idle block
    traffic(cycle + 1500, 8, 12, 0, 1);
    wait_quiet(3000);
    starts = mbist_starts;
    run_mbist(21000);
    if (mbist_starts != starts + 1 || model.mbist_waiting)
      fail("mbist_busy: the test on the idle block did not answer");
    else if (mbist_status != CONFIG_OK || mbist_data != 0)
      fail($sformatf("mbist_busy: test on the idle block answered status %02h data %08h, expected %02h and 0", mbist_status,
                     mbist_data, CONFIG_OK));
    finish_run();
  endtask

  function int held_count(int tag);
    ack_t held;
    int count;
    count = 0;
    foreach (held_acks[i]) begin
      held = held_acks[i];
      if (held.tag == 8'(tag))
        count++;
    end
    return count;
  endfunction

  // waits until a tag has count extents held, or until no descriptor has left for 300 cycles
  task automatic wait_held(int tag, int count);
    longint seen;
    int still;
    still = 0;
    seen = desc_count;
    while (held_count(tag) < count && still < 300) begin
      @(negedge clk);
      still = (desc_count == seen) ? still + 1 : 0;
      seen = desc_count;
    end
  endtask

  // one-extent transfers on a range of contexts of the engine, every acknowledgment held
  task automatic hold_lone(int engine, int first_context, int last_context);
    ack_t held;
    int tag;
    hold_all_acks = 1;
    for (int c = first_context; c <= last_context; c++)
      send(random_transfer(c * ENGINES + engine, 1, 3));
    for (int c = first_context; c <= last_context; c++) begin
      tag = c * ENGINES + engine;
      wait_held(tag, 1);
      if (held_count(tag) != 1) begin
        fail($sformatf("pool_single: no descriptor of the one-extent transfer of tag %02h left without acknowledgment", tag));
      end else begin
        held = held_acks[held_index(tag, 0)];
        pool_pairs[held.slot[7:1]] = 1;
      end
    end
  endtask

  // with every slot free, all of up to 256 extents leave without acknowledgment, and 254 of a longer transfer
  task automatic hold_long(int tag, int extents);
    int expected;
    expected = (extents > EXTENT_SLOTS) ? EXTENTS_WITHOUT_ACK : extents;
    hold_all_acks = 1;
    send(random_transfer(tag, extents, 3));
    wait_held(tag, extents);
    $display("pool_single: %0d of the %0d extents of tag %02h left without acknowledgment", held_count(tag), extents, tag);
    if (held_count(tag) != expected)
      fail($sformatf("pool_single: %0d of the %0d extents of tag %02h left without acknowledgment, expected %0d",
                     held_count(tag), extents, tag, expected));
  endtask

  // every held acknowledgment returns, and every transfer of the engine completes
  task automatic release_engine(int engine, int limit);
    hold_all_acks = 0;
    void'(release_acks(-1, -1, -1));
    wait_quiet(limit);
    for (int tag = engine; tag < 256; tag += ENGINES)
      if (model.tag_current[tag] >= 0)
        fail($sformatf("pool_single: the transfer of tag %02h did not complete after its acknowledgments", tag));
  endtask

  // Every slot pair of one engine is taken in turn by a one-extent transfer, whose odd slot stays unused, and the
  // engine must then still send the descriptors of 256 extents of a transfer without acknowledgment, and of 254 of a
  // longer one. The stimulus relies on the engine taking the lowest free pair for a transfer's first pair and the
  // highest for its second, so that held fillers push the one-extent transfers up through the pairs. The interface
  // leaves the choice of slots free, so the pairs reached are printed and not checked.
  task automatic test_pool_single();
    ack_t held;
    int engine;
    int filler;
    int reached;
    watchdog = cycle + 30000;
    set_transmit(2, 12, 0, 0, 0);
    if (!$value$plusargs("engine=%d", engine))
      engine = 3;
    filler = engine;
    foreach (pool_pairs[p])
      pool_pairs[p] = 0;

    // the lowest pairs
    hold_lone(engine, 0, CONTEXTS - 1);
    release_engine(engine, 3000);

    // a filler of 128 extents, then the pairs above it
    hold_long(filler, 128);
    hold_lone(engine, 1, CONTEXTS - 1);
    release_engine(engine, 3000);

    // A filler of 254 extents leaves one pair, which a one-extent transfer takes. Its second pair is then retired and
    // taken by another.
    hold_long(filler, 2 * EXTENT_PAIRS - 2);
    hold_lone(engine, 1, 1);
    if (held_index(filler, 2) >= 0) begin
      held = held_acks[held_index(filler, 2)];
      void'(release_acks(filler, -1, held.slot[7:1]));
    end
    wait_cycles(40);
    hold_lone(engine, 2, 2);
    release_engine(engine, 3000);

    reached = 0;
    foreach (pool_pairs[p])
      reached += pool_pairs[p];
    $display("pool_single: engine %0d, %0d of %0d slot pairs held by a one-extent transfer", engine, reached, EXTENT_PAIRS);

    // the whole pool
    hold_long(filler, EXTENT_SLOTS);
    release_engine(engine, 3000);
    hold_long(filler, MAX_EXTENTS);
    release_engine(engine, 6000);
    finish_run();
  endtask

  // the fewest descriptors in KCYCLE_WINDOW consecutive cycles of rate_taken, and the index of the first
  function int worst_window(output int start);
    int sum;
    int worst;
    sum = 0;
    start = 0;
    if (rate_taken.size() < KCYCLE_WINDOW)
      return -1;
    for (int i = 0; i < KCYCLE_WINDOW; i++)
      sum += rate_taken[i];
    worst = sum;
    for (int i = KCYCLE_WINDOW; i < rate_taken.size(); i++) begin
      sum += rate_taken[i] - rate_taken[i - KCYCLE_WINDOW];
      if (sum < worst) begin
        worst = sum;
        start = i - KCYCLE_WINDOW + 1;
      end
    end
    return worst;
  endfunction

  // Engine 0 alone, one descriptor an extent, acknowledgments 4 cycles after their descriptors in order. The window
  // opens after 600 descriptors, when the pool has filled. The four-extent case of engine_steady follows after a
  // reset, and the figure is the lower of the two worst windows.
  task automatic test_engine_rate();
    int tag;
    int mix;
    int mix_start;
    int steady;
    longint window_cycles;
    longint counted;
    watchdog = cycle + 20000;
    set_transmit(4, 4, 0, 0, 0);
    ack_in_order = 1;
    window_cycles = 3000;
    backlog_lowest = -1;
    rate_taken.delete();
    counted = desc_count;
    while (desc_window_end == 0 || cycle < desc_window_end) begin
      if (desc_window_end == 0 && desc_count >= 600) begin
        desc_window_start = cycle + 1;
        desc_window_end = desc_window_start + window_cycles;
      end
      if (desc_window_end == 0 && cycle > 5000) begin
        fail($sformatf("engine_rate: only %0d descriptors by cycle %0d, so the window never opened", desc_count, cycle));
        finish_now();
      end
      if (desc_window_end != 0 && (backlog_lowest < 0 || backlog[0] < backlog_lowest))
        backlog_lowest = backlog[0];
      if (desc_window_end != 0 && cts_valid !== 1'b1)
        offer_idle_cycles++;
      if (backlog[0] < 600 && cts_flits.size() < 64) begin
        tag = pick_tag(0);
        if (tag >= 0)
          send(random_transfer(tag, chance(50) ? 64 : 4, 3));
      end
      @(negedge clk);
      if (desc_window_end != 0 && cycle >= desc_window_start && cycle < desc_window_end)
        rate_taken.push_back(int'(desc_count - counted));
      counted = desc_count;
    end
    wait_quiet(5000);
    mix = worst_window(mix_start);
    $display("engine_rate: %0d descriptors in %0d cycles from cycle %0d, at least %0d descriptors owed by engine 0, %0d cycles without a flit on offer",
             desc_window_count, window_cycles, desc_window_start, backlog_lowest, offer_idle_cycles);
    $display("engine_rate: transfers of 4 and 64 extents, worst window %0d descriptors in %0d cycles from cycle %0d", mix,
             KCYCLE_WINDOW, desc_window_start + mix_start);
    if (backlog_lowest < EXTENT_SLOTS)
      fail($sformatf("engine_rate: engine 0 was owed only %0d descriptors in the window, less than a full pool", backlog_lowest));
    if (mix < RATE_LOWEST)
      fail($sformatf("engine_rate: transfers of 4 and 64 extents gave %0d descriptors in the %0d cycles from cycle %0d, fewer than %0d",
                     mix, KCYCLE_WINDOW, desc_window_start + mix_start, RATE_LOWEST));

    // four extents, acknowledgments after 5 cycles
    steady_rate(0, 4, 5, steady);
    $display("FIGURE engine_descriptors_per_kcycle %0d", (mix < steady) ? mix : steady);
    finish_run();
  endtask

  // One engine alone with transfers of one size, one descriptor an extent, and each acknowledgment offered a fixed
  // delay after its descriptor. A context takes its next message as soon as its completion has left.
  task automatic steady_rate(int engine, int extents, int delay, output int worst);
    int tag;
    int next_context;
    int worst_start;
    int span_count;
    int offer_idle;
    int queued_lowest;
    longint after;
    longint counted;
    apply_reset(16);
    wait_ready(20);
    watchdog = cycle + STEADY_END + 20000;
    set_transmit(delay, delay, 0, 0, 0);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    ack_in_order = 1;
    cts_gap_percent = 0;
    rate_taken.delete();
    next_context = 0;
    offer_idle = 0;
    queued_lowest = -1;
    counted = desc_count;
    after = cycle - release_edge;

    // traffic and the count of each cycle
    while (after < STEADY_END - 1) begin
      for (int i = 0; i < CONTEXTS && cts_flits.size() < STEADY_QUEUED_FLITS; i++) begin
        tag = ((next_context + i) % CONTEXTS) * ENGINES + engine;
        if (tag_queued[tag] == 0 && !tag_reserved[tag] && model.tag_current[tag] < 0) begin
          send(random_transfer(tag, extents, 3));
          next_context = tag / ENGINES + 1;
        end
      end
      @(negedge clk);
      after = cycle - release_edge;
      if (after >= STEADY_FIRST) begin
        rate_taken.push_back(int'(desc_count - counted));
        if (cts_valid !== 1'b1)
          offer_idle++;
        if (queued_lowest < 0 || cts_flits.size() < queued_lowest)
          queued_lowest = cts_flits.size();
      end
      counted = desc_count;
    end

    // figures
    worst = worst_window(worst_start);
    span_count = rate_taken.sum();
    $display("%s: engine %0d, %0d extents a transfer, acknowledgments %0d cycles after their descriptors", test_name, engine, extents,
             delay);
    $display("%s: worst window %0d descriptors in %0d cycles from cycle %0d after reset, %0d descriptors in cycles %0d to %0d, %0d cycles without a flit on offer, at least %0d flits waiting",
             test_name, worst, KCYCLE_WINDOW, STEADY_FIRST + worst_start, span_count, STEADY_FIRST, STEADY_END - 1, offer_idle,
             queued_lowest);
    if (worst < RATE_LOWEST)
      fail($sformatf("%s: engine %0d with %0d extents a transfer and acknowledgments after %0d cycles issued %0d descriptors in the %0d cycles from cycle %0d after reset, fewer than %0d",
                     test_name, engine, extents, delay, worst, KCYCLE_WINDOW, STEADY_FIRST + worst_start, RATE_LOWEST));
  endtask

  task automatic test_engine_steady();
    int engine;
    int extents;
    int delay;
    int worst;
    if (!$value$plusargs("engine=%d", engine))
      engine = 0;
    if (!$value$plusargs("extents=%d", extents))
      extents = 4;
    if (!$value$plusargs("ack_delay=%d", delay))
      delay = 5;
    if (engine < 0 || engine >= ENGINES || extents < 1 || extents > MAX_EXTENTS || delay < 1) begin
      fail($sformatf("engine_steady: +engine=%0d +extents=%0d +ack_delay=%0d out of range", engine, extents, delay));
      finish_now();
    end
    steady_rate(engine, extents, delay, worst);
    finish_run();
  endtask

  // a register read on a quiet block
  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int responses;
    responses = config_responses;
    send_config(KIND_CONFIG_READ, address, 0);
    wait_quiet(500);
    if (config_responses != responses + 1)
      fail($sformatf("no response to the read of register %02h", address));
    value = config_data;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string when);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("register %02h read %08h %s, expected %08h", address, value, when, expected));
  endtask

  function logic [7:0] counter_register(int counter);
    return (counter == 0) ? REG_CTS_ERRORS : REG_ACK_ERRORS;
  endfunction

  // the last context of each engine, which never opens in the counters run
  function int spare_tag(int engine);
    return (CONTEXTS - 1) * ENGINES + engine;
  endfunction

  // one input answered by one error completion of the counter's causes
  task automatic cause_error(int counter, int engine);
    rte_message message;
    if (counter == 0) begin
      message = new();
      message.tag = 8'(spare_tag(engine));
      message.cookie = next_cookie();
      message.count = 0;
      send(message);
    end else begin
      send_ack(8'(spare_tag(engine)), 8'($urandom), 8'($urandom), random_range(0, 511), random_range(1, 4096), 0, 0);
    end
  endtask

  // Headers with no extents and acknowledgments of contexts that never open, one of each on offer in every cycle.
  // The engines take turns, so that no engine's credits hold a port back.
  task automatic error_stream(int headers, int acks);
    int headers_sent;
    int acks_sent;
    headers_sent = 0;
    acks_sent = 0;
    while (headers_sent < headers || acks_sent < acks) begin
      if (headers_sent < headers && cts_flits.size() < 2) begin
        cause_error(0, headers_sent % ENGINES);
        headers_sent++;
      end
      if (acks_sent < acks && ack_pool.size() < 2) begin
        cause_error(1, acks_sent % ENGINES);
        acks_sent++;
      end
      @(negedge clk);
    end
  endtask

  // The configuration unit executes a packet in the cycle after the edge that accepts it when nothing waits ahead of
  // it, and a counter takes an error completion at the edge after the one at which it leaves. An error completion
  // held at the port and let go at the edge that accepts the clear therefore meets it in one cycle. offset moves the
  // completion's edge against the clear's, so that a positive offset shows the clear's own edge.
  task automatic clear_meets_count(int counter, int offset);
    longint count;
    int waited;
    set_receivers(READY_ALWAYS, 100, READY_HELD_LOW, 0);
    count = counted_errors[counter];
    cause_error(counter, $urandom % ENGINES);
    waited = 0;
    while (cpl_valid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    if (cpl_valid !== 1'b1 || cts_ready !== 1'b1) begin
      fail($sformatf("counters: cpl_valid %b cts_ready %b before the clear of register %02h", cpl_valid, cts_ready,
                     counter_register(counter)));
      set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
      return;
    end

    // completion let go, clear offered
    if (offset < 0) begin
      set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
      wait_cycles(-offset);
    end
    send_config(KIND_CONFIG_WRITE, counter_register(counter), $urandom);
    if (offset >= 0) begin
      wait_cycles(offset);
      set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    end
    wait_quiet(300);

    if (counted_errors[counter] != count + 1 || counted_leave_cycle[counter] - clear_accept_cycle[counter] != offset)
      fail($sformatf("counters: %0d error completions left, the last at cycle %0d, and the clear of register %02h was accepted at cycle %0d, expected one completion %0d cycles from the clear",
                     counted_errors[counter] - count, counted_leave_cycle[counter], counter_register(counter),
                     clear_accept_cycle[counter], offset));
    expect_register(counter_register(counter), (offset > 0) ? 1 : 0,
                    $sformatf("after a clear %0d cycles from a count", offset));
  endtask

  task automatic run_counters();
    longint start;
    watchdog = cycle + 150000;
    set_transmit(0, 0, 0, 0, 0);
    ack_in_order = 1;
    for (int engine = 0; engine < ENGINES; engine++)
      tag_reserved[spare_tag(engine)] = 1;

    // both counters one short of saturation
    start = cycle;
    error_stream(16'hFFFE, 16'hFFFE);
    wait_quiet(1000);
    $display("counters: %0d and %0d error completions in %0d cycles", counted_errors[0], counted_errors[1], cycle - start);
    expect_register(REG_CTS_ERRORS, 32'h0000_FFFE, "after 65534 errors");
    expect_register(REG_ACK_ERRORS, 32'h0000_FFFE, "after 65534 errors");

    // the next error saturates, and later ones hold, also for reads among them
    error_stream(1, 1);
    wait_quiet(200);
    expect_register(REG_CTS_ERRORS, 32'h0000_FFFF, "after 65535 errors");
    expect_register(REG_ACK_ERRORS, 32'h0000_FFFF, "after 65535 errors");
    error_stream(150, 150);
    send_config(KIND_CONFIG_READ, REG_CTS_ERRORS, 0);
    send_config(KIND_CONFIG_READ, REG_ACK_ERRORS, 0);
    error_stream(150, 150);
    wait_quiet(1000);
    expect_register(REG_CTS_ERRORS, 32'h0000_FFFF, "after 65835 errors");
    expect_register(REG_ACK_ERRORS, 32'h0000_FFFF, "after 65835 errors");

    // a clear that meets a count, from saturation and from a count of one, with the neighbouring edges
    for (int counter = 0; counter < 2; counter++) begin
      clear_meets_count(counter, 0);
      expect_register(counter_register(1 - counter), (counter == 0) ? 32'h0000_FFFF : 32'h0000_0000,
                      "after a clear of the other counter");
      clear_meets_count(counter, 1);
      clear_meets_count(counter, 0);
      clear_meets_count(counter, -1);
    end
    $display("counters: %0d and %0d error completions by cycle %0d", counted_errors[0], counted_errors[1], cycle);
    for (int engine = 0; engine < ENGINES; engine++)
      tag_reserved[spare_tag(engine)] = 0;
    ack_in_order = 0;
  endtask

  // a stale acknowledgment alone in the block, answered with exactly one cause
  task automatic expect_stale(ack_t stale, logic [7:0] cause, string when);
    longint count;
    int waited;
    count = counted_errors[1];
    schedule_ack(stale, 1);
    waited = 0;
    while (counted_errors[1] == count && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    if (counted_errors[1] != count + 1 || last_error.tag != stale.tag || last_error.data != stale[47:16]
        || last_error.status != cause)
      fail($sformatf("generation_wrap: acknowledgment %012h %s answered %0d times, last with tag %02h cause %02h data %08h, expected once with cause %02h",
                     stale, when, counted_errors[1] - count, last_error.tag, last_error.status, last_error.data, cause));
  endtask

  // One tag opens GENERATION_OPENS times, so that its generation passes every value and wraps. While each open waits
  // for its acknowledgments, an acknowledgment of the open before it arrives, and once the open has completed, one of
  // its own follows on the free context.
  task automatic run_generation_wrap();
    rte_message message;
    ack_t first[GENERATION_OPENS];
    ack_t current;
    int tag;
    int pieces;
    int waited;
    int wrap_checks[2];
    watchdog = cycle + 40000;
    set_transmit(2, 6, 0, 0, 0);
    tag = pick_tag($urandom % ENGINES);
    tag_reserved[tag] = 1;
    wrap_checks = '{0, 0};
    for (int open = 0; open < GENERATION_OPENS; open++) begin
      hold_all_acks = 1;
      message = random_transfer(tag, random_range(1, 4), 0);
      pieces = 0;
      foreach (message.codes[k])
        pieces += (int'(message.codes[k][15:0]) + MAX_PAYLOAD - 1) / MAX_PAYLOAD;
      send(message);
      waited = 0;
      while (held_acks.size() < pieces && waited < 300) begin
        @(negedge clk);
        waited++;
      end
      if (held_acks.size() < pieces) begin
        fail($sformatf("generation_wrap: open %0d of tag %02h issued %0d of %0d descriptors", open, tag, held_acks.size(), pieces));
        finish_now();
      end

      // generation of this open, from its descriptors
      current = held_acks[held_index(tag, 0)];
      first[open] = current;
      if (open > 0 && current.generation != first[open - 1].generation + 8'd1)
        fail($sformatf("generation_wrap: open %0d of tag %02h has generation %02h after %02h", open, tag, current.generation,
                       first[open - 1].generation));

      // the open before, and at the last open the oldest one that the rule still covers
      if (open > 0) begin
        expect_stale(first[open - 1], CAUSE_STALE_GENERATION, $sformatf("of the open before, at generation %02h", current.generation));
        if (current.generation inside {8'h00, 8'h01})
          wrap_checks[current.generation]++;
      end
      if (open == GENERATION_OPENS - 1 && open >= 255)
        expect_stale(first[open - 255], CAUSE_STALE_GENERATION, "of the open 255 opens back");

      hold_all_acks = 0;
      void'(release_acks(tag, -1, -1));
      wait_quiet(500);

      // the open that just completed, on the free context
      expect_stale(current, CAUSE_CONTEXT_FREE, "after its completion");
    end
    $display("generation_wrap: tag %02h opened %0d times, generations %02h to %02h, stale acknowledgments at generation 00 %0d and 01 %0d times",
             tag, GENERATION_OPENS, first[0].generation, first[GENERATION_OPENS - 1].generation, wrap_checks[0], wrap_checks[1]);
    if (wrap_checks[0] == 0 || wrap_checks[1] == 0)
      fail("generation_wrap: no stale acknowledgment at the opens of generations 00 and 01");
    tag_reserved[tag] = 0;
  endtask

  // the registers, then the error counters from a reset that clears them, then the wrap of a generation, in one
  // run, since the bench's list of runs is full
  task automatic test_config();
    run_config();
    wait_quiet(1000);
    apply_reset(20);
    wait_ready(20);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    foreach (counted_errors[counter]) begin
      counted_errors[counter] = 0;
      counted_leave_cycle[counter] = 0;
      clear_accept_cycle[counter] = 0;
    end
    run_counters();
    wait_quiet(1000);
    run_generation_wrap();
    finish_run();
  endtask

  // Two rounds of one transfer on each engine, the second on the tags of the first. Every acknowledgment returns,
  // so the run needs the generation registers started at known values.
  task automatic test_xcheck();
    rte_message message;
    completion_t seen;
    int tags[ENGINES];
    int pieces;
    int transfers;
    int completed;
    int waited;
    xcheck = 1;
    watchdog = cycle + 2000;
    set_transmit(2, 6, 0, 0, 0);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    pieces = 0;
    transfers = 0;
    completed = 0;
    for (int round = 0; round < 2; round++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (round == 0)
          tags[engine] = pick_tag(engine);
        message = random_transfer(tags[engine], random_range(1, 3), 0);
        foreach (message.codes[k])
          pieces += (int'(message.codes[k][15:0]) + MAX_PAYLOAD - 1) / MAX_PAYLOAD;
        send(message);
        transfers++;
      end
      if (round == 0)
        send_config(KIND_CONFIG_READ, REG_ID, 0);

      // count transfer completions with status OK
      waited = 0;
      while ((model.descriptors < pieces || completed < transfers) && waited < 600) begin
        @(negedge clk);
        if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
          seen = cpl_data;
          if (seen.kind == CPL_TRANSFER && seen.status == STATUS_OK)
            completed++;
        end
        waited++;
      end
    end

    wait_quiet(500);
    $display("xcheck: %0d transfers of %0d descriptors sent, %0d descriptors taken, %0d transfers completed with status OK, %0d completions in all",
             transfers, pieces, model.descriptors, completed, model.completions);
    if (model.descriptors != pieces || completed != transfers || model.completions != transfers + 1)
      fail($sformatf("xcheck: %0d descriptors, %0d transfer completions with status OK and %0d completions in all, expected %0d, %0d and %0d",
                     model.descriptors, completed, model.completions, pieces, transfers, transfers + 1));
    finish_run();
  endtask

  task automatic run_one();
    case (test_name)
      "workload": test_workload();
      "alternate": test_alternate();
      "config": test_config();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "long": test_long();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "reset": test_reset();
      "random": test_random();
      "mbist_busy": test_mbist_busy();
      "mbist_done": test_mbist_done();
      "pool_single": test_pool_single();
      "engine_rate": test_engine_rate();
      "engine_steady": test_engine_steady();
      "xcheck": test_xcheck();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
  endtask

  // +test=A,B runs A and then, after a reset of 20 cycles, B, since sign-off takes at most 12 runs
  task automatic run_test();
    string names[$];
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        apply_reset(20);
        wait_ready(20);
        set_transmit(2, 20, 0, 0, 0);
        set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
        cts_gap_percent = 0;
        ack_in_order = 0;
        hold_all_acks = 0;
        hold_extent.delete();
        foreach (tag_reserved[tag])
          tag_reserved[tag] = 0;
        model.mbist_flags = '0;
      end
      test_name = names[i];
      test_more = i < names.size() - 1;
      run_one();
    end
  endtask

  initial begin
    cycle = 0;
    rst_n = 1'b0;
    cts_valid = 1'b0;
    cts_data = '0;
    ack_valid = 1'b0;
    ack_data = '0;
    desc_ready = 1'b0;
    cpl_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_reset = 0;
    reset_edge = 0;
    release_edge = 0;
    awaiting_ready = 0;
    cts_ready_seen = 0;
    ack_ready_seen = 0;
    outputs_checked = 0;
    cts_offer_first = 0;
    cts_offer_tag = -1;
    cts_gap_percent = 0;
    foreach (tag_queued[tag]) begin
      tag_queued[tag] = 0;
      tag_reserved[tag] = 0;
      header_cycle[tag] = 0;
      first_desc_cycle[tag] = 0;
      transfer_cpl_cycle[tag] = 0;
    end
    foreach (backlog[engine])
      backlog[engine] = 0;
    hold_all_acks = 0;
    ack_in_order = 0;
    set_transmit(2, 20, 0, 0, 0);
    set_receivers(READY_ALWAYS, 100, READY_ALWAYS, 100);
    desc_hold = 0;
    cpl_hold = 0;
    desc_held = '0;
    cpl_held = '0;
    last_ack_cycle = 0;
    desc_count = 0;
    desc_window_start = 0;
    desc_window_end = 0;
    desc_window_count = 0;
    last_desc_cycle = 0;
    mbist_edge = 0;
    mbist_ready_last = 0;
    mbist_watch = 0;
    mbist_runs = 0;
    mbist_cycles_longest = 0;
    mbist_starts = 0;
    mbist_status = '0;
    mbist_data = '0;
    mbist_response_cycle = 0;
    config_responses = 0;
    config_data = '0;
    last_flit_cycle = 0;
    engine_extents = 0;
    backlog_lowest = 0;
    offer_idle_cycles = 0;
    foreach (counted_errors[counter]) begin
      counted_errors[counter] = 0;
      counted_leave_cycle[counter] = 0;
      clear_accept_cycle[counter] = 0;
    end
    last_error = '0;
    ack_stall = 0;
    ack_stall_longest = 0;
    alternate_start = 0;
    alternate_count = 0;
    alternate_firsts = 0;
    alternate_engine = -1;
    watchdog = 60000;
    xcheck = 0;
    test_more = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    cookie_next = $urandom;
    response_tag_next = 8'($urandom);
    model = new();

    // power-up reset
    apply_reset(20);
    wait_ready(20);
    run_test();
  end

endmodule
