package rte_model_pkg;

  import rte_pkg::*;

  // identifier from the interface document, revision from the package
  localparam logic [31:0] EXPECTED_ID = {24'h52_5445, REVISION};

  // Bit 20 of MBIST_RESULT, DONE, is new in release 1.6 (revision 0x04). A completed run sets it until the next reset.
  localparam logic [31:0] MBIST_RESULT_DONE = (REVISION >= 8'h04) ? 32'h0010_0000 : 32'h0000_0000;

  typedef enum int {
    TRANSFER_PENDING,
    TRANSFER_OPEN,
    TRANSFER_DONE,
    TRANSFER_CLOSED,
    TRANSFER_CUT,
    TRANSFER_REJECTED
  } transfer_state_t;

  typedef enum int {
    RESPONSE_PLAIN,
    RESPONSE_COUNTER_READ,
    RESPONSE_COUNTER_CLEAR,
    RESPONSE_MBIST
  } response_kind_t;

  // one completion that the block owes
  typedef struct {
    logic [1:0] kind;
    logic [7:0] tag;
    logic [31:0] data;
    logic [255:0] allowed;
    int transfer;
    int alternative;
    int subject;
    longint arrival;
    longint cycle;
  } expected_completion_t;

  // one configuration response that the block owes
  typedef struct {
    logic [7:0] tag;
    logic [7:0] status;
    logic [31:0] data;
    response_kind_t kind;
    int counter;
    int clear;
    longint accepted;
  } expected_response_t;

  class rte_model;

    // reporting
    int errors;
    bit quiet;
    string messages[$];
    longint now;

    // transfers, one entry for each accepted clear-to-send
    int transfer_tag[$];
    logic [31:0] transfer_cookie[$];
    logic [31:0] transfer_total[$];
    int transfer_count[$];
    int transfer_codes[$];
    int transfer_extents[$];
    int transfer_first[$];
    bit transfer_truncated[$];
    bit transfer_complete[$];
    logic [47:0] transfer_end[$];
    logic [31:0] transfer_sum[$];
    transfer_state_t transfer_state[$];
    bit transfer_generation_known[$];
    logic [7:0] transfer_generation[$];
    int transfer_issue_extent[$];
    int transfer_issue_piece[$];
    int transfer_retired[$];
    bit transfer_remote[$];
    bit transfer_ambiguous[$];
    int transfer_previous[$];
    bit transfer_previous_known[$];
    logic [7:0] transfer_previous_generation[$];
    longint transfer_last_arrival[$];
    longint transfer_first_descriptor[$];

    // extents of every transfer, in message order
    logic [47:0] extent_address[$];
    int extent_length[$];
    int extent_remaining[$];
    int extent_slot[$];
    bit extent_retired[$];
    logic [31:0] extent_offset[$];
    int extent_index[$];
    int extent_transfer[$];

    // contexts and generations
    int tag_current[256];
    bit tag_generation_known[256];
    logic [7:0] tag_generation[256];
    longint tag_closed_cycle[256];
    bit generation_seen[65536];

    // extent slots and issue order of each engine
    int slot_extent[ENGINES][EXTENT_SLOTS];
    int engine_transfer[ENGINES];
    bit engine_inside_extent[ENGINES];

    // outstanding outputs
    expected_completion_t pending[$];
    expected_response_t responses[$];

    // message parser
    int message_flits_left;
    int message_transfer;

    // configuration registers
    logic [31:0] scratch;
    logic [19:0] mbist_result;
    bit mbist_done;
    logic [19:0] mbist_flags;

    // error counter leave cycles and clear windows
    longint counter_leaves[2][$];
    longint clear_accepted[2][$];
    longint clear_responded[2][$];

    // memory test
    bit mbist_waiting;
    bit mbist_runs;
    longint mbist_accepted;
    longint mbist_cycles;
    int mbist_count;

    longint ack_arrival;
    longint descriptors;
    longint completions;

    function new();
      errors = 0;
      quiet = 0;
      now = 0;
      mbist_flags = '0;
      mbist_count = 0;
      mbist_cycles = 0;
      ack_arrival = 0;
      descriptors = 0;
      completions = 0;
      foreach (tag_generation_known[tag]) begin
        tag_generation_known[tag] = 0;
        tag_generation[tag] = '0;
      end
      foreach (generation_seen[i])
        generation_seen[i] = 0;
      reset(0);
    endfunction

    function void fail(string text);
      string line;
      errors++;
      line = $sformatf("cycle %0d: %s", now, text);
      messages.push_back(line);
      if (!quiet)
        $display("BENCH FAIL %s", line);
    endfunction

    // reset
    function void reset(longint cycle);
      now = cycle;
      foreach (transfer_state[t]) begin
        if (transfer_state[t] inside {TRANSFER_PENDING, TRANSFER_OPEN, TRANSFER_DONE}) begin
          // an open that no descriptor confirmed may not have reached its engine
          if (transfer_first_descriptor[t] < 0)
            tag_generation_known[transfer_tag[t]] = 0;
          transfer_state[t] = TRANSFER_CUT;
        end
      end
      foreach (tag_current[tag]) begin
        tag_current[tag] = -1;
        tag_closed_cycle[tag] = -1;
      end
      foreach (slot_extent[engine, slot])
        slot_extent[engine][slot] = -1;
      foreach (engine_transfer[engine]) begin
        engine_transfer[engine] = -1;
        engine_inside_extent[engine] = 0;
      end
      pending.delete();
      responses.delete();
      message_flits_left = 0;
      message_transfer = -1;
      scratch = '0;
      mbist_result = '0;
      mbist_done = 0;
      for (int counter = 0; counter < 2; counter++) begin
        counter_leaves[counter].delete();
        clear_accepted[counter].delete();
        clear_responded[counter].delete();
        clear_accepted[counter].push_back(cycle);
        clear_responded[counter].push_back(cycle);
      end
      mbist_waiting = 0;
      mbist_runs = 0;
      mbist_accepted = -1;
    endfunction

    // sets of allowed status values
    function logic [255:0] one(logic [7:0] status);
      logic [255:0] set;
      set = '0;
      set[status] = 1'b1;
      return set;
    endfunction

    function string set_text(logic [255:0] set);
      string text;
      text = "";
      for (int value = 0; value < 256; value++)
        if (set[value])
          text = {text, (text == "") ? "" : "|", $sformatf("%02h", value)};
      return text;
    endfunction

    function void expect_completion(logic [1:0] kind, logic [7:0] tag, logic [31:0] data, logic [255:0] allowed,
                                    int transfer, int alternative, int subject, longint arrival);
      expected_completion_t entry;
      entry.kind = kind;
      entry.tag = tag;
      entry.data = data;
      entry.allowed = allowed;
      entry.transfer = transfer;
      entry.alternative = alternative;
      entry.subject = subject;
      entry.arrival = arrival;
      entry.cycle = now;
      pending.push_back(entry);
    endfunction

    function bit tag_open(int tag);
      int t;
      t = tag_current[tag];
      if (t < 0)
        return 0;
      return transfer_state[t] inside {TRANSFER_PENDING, TRANSFER_OPEN} || transfer_ambiguous[t];
    endfunction

    // true when a clear-to-send on the tag is certain to be accepted
    function bit tag_free(int tag);
      return tag_current[tag] < 0 && tag_closed_cycle[tag] != now;
    endfunction

    function bit generation_known(int tag);
      int t;
      t = tag_current[tag];
      if (t >= 0)
        return transfer_generation_known[t];
      return tag_generation_known[tag];
    endfunction

    function logic [7:0] generation_of(int tag);
      int t;
      t = tag_current[tag];
      if (t >= 0)
        return transfer_generation[t];
      return tag_generation[tag];
    endfunction

    function int open_transfers(int engine);
      int count;
      count = 0;
      for (int tag = engine; tag < 256; tag += ENGINES)
        if (tag_current[tag] >= 0)
          count++;
      return count;
    endfunction

    function int descriptors_left(int engine);
      int count;
      int t;
      count = 0;
      for (int tag = engine; tag < 256; tag += ENGINES) begin
        t = tag_current[tag];
        if (t >= 0)
          count += transfer_extents[t] - transfer_issue_extent[t];
      end
      return count;
    endfunction

    function int outstanding();
      int count;
      count = pending.size() + responses.size();
      foreach (tag_current[tag])
        if (tag_current[tag] >= 0 && transfer_state[tag_current[tag]] != TRANSFER_DONE)
          count++;
      return count;
    endfunction

    // clear-to-send port
    function void flit(logic [FLIT_BITS-1:0] data, longint cycle);
      logic [31:0] header;
      now = cycle;
      if (message_flits_left > 0) begin
        message_flits_left--;
        if (message_transfer >= 0)
          for (int slot = 0; slot < SLOTS; slot++)
            take_code(message_transfer, data[32*slot +: 32]);
        if (message_flits_left == 0)
          message_transfer = -1;
        return;
      end
      header = data[31:0];
      case (header[31:28])
        KIND_CTS: clear_to_send(data);
        KIND_CONFIG_WRITE, KIND_CONFIG_READ: configuration(data);
        default: expect_completion(CPL_ERROR, header[23:16], header, one(CAUSE_BAD_KIND), -1, -1, -1, -1);
      endcase
    endfunction

    function void clear_to_send(logic [FLIT_BITS-1:0] data);
      logic [31:0] header;
      logic [7:0] tag;
      logic [31:0] cookie;
      logic [255:0] causes;
      int count;
      int t;
      int previous;
      header = data[31:0];
      tag = header[23:16];
      count = header[9:0];
      cookie = data[95:64];
      message_flits_left = (count > FIRST_FLIT_CODES) ? (count - FIRST_FLIT_CODES + SLOTS - 1) / SLOTS : 0;
      message_transfer = -1;
      previous = tag_current[tag];
      causes = '0;
      if (count == 0)
        causes |= one(CAUSE_NO_EXTENTS);
      if (count > MAX_EXTENTS)
        causes |= one(CAUSE_TOO_MANY_EXTENTS);
      if (causes != 0) begin
        // the order of the count checks against the tag check is not stated, so either cause is taken
        if (tag_open(tag))
          causes |= one(CAUSE_TAG_BUSY);
        expect_completion(CPL_ERROR, tag, cookie, causes, -1, -1, -1, -1);
        return;
      end
      if (tag_open(tag)) begin
        expect_completion(CPL_ERROR, tag, cookie, one(CAUSE_TAG_BUSY), -1, -1, -1, -1);
        return;
      end

      // a transfer whose completion is queued but has not left may be taken or refused
      t = transfer_tag.size();
      transfer_tag.push_back(tag);
      transfer_cookie.push_back(cookie);
      transfer_total.push_back(data[63:32]);
      transfer_count.push_back(count);
      transfer_codes.push_back(0);
      transfer_extents.push_back(0);
      transfer_first.push_back(extent_address.size());
      transfer_truncated.push_back(0);
      transfer_complete.push_back(0);
      transfer_end.push_back({data[143:128], data[127:96]});
      transfer_sum.push_back('0);
      transfer_state.push_back(TRANSFER_PENDING);
      transfer_generation_known.push_back(tag_generation_known[tag]);
      transfer_generation.push_back(tag_generation[tag] + 8'd1);
      transfer_issue_extent.push_back(0);
      transfer_issue_piece.push_back(0);
      transfer_retired.push_back(0);
      transfer_remote.push_back(0);
      transfer_ambiguous.push_back(previous >= 0 || tag_closed_cycle[tag] == now);
      transfer_previous.push_back(previous);
      transfer_previous_known.push_back(tag_generation_known[tag]);
      transfer_previous_generation.push_back(tag_generation[tag]);
      transfer_last_arrival.push_back(-1);
      transfer_first_descriptor.push_back(-1);
      tag_generation[tag] = tag_generation[tag] + 8'd1;
      tag_current[tag] = t;
      message_transfer = t;
      if (transfer_ambiguous[t])
        expect_completion(CPL_ERROR, tag, cookie, one(CAUSE_TAG_BUSY), -1, t, -1, -1);
      for (int slot = HEADER_SLOTS; slot < SLOTS; slot++)
        take_code(t, data[32*slot +: 32]);
      if (message_flits_left == 0)
        message_transfer = -1;
    endfunction

    function void take_code(int t, logic [31:0] code);
      int length;
      logic [47:0] address;
      if (transfer_codes[t] >= transfer_count[t] || transfer_truncated[t])
        return;
      length = code[15:0];
      transfer_codes[t]++;
      if (length == 0) begin
        transfer_truncated[t] = 1;
        transfer_complete[t] = 1;
        check_done(t);
        return;
      end
      address = transfer_end[t] + {{20{code[31]}}, code[31:16], 12'h000};
      extent_address.push_back(address);
      extent_length.push_back(length);
      extent_remaining.push_back(length);
      extent_slot.push_back(-1);
      extent_retired.push_back(0);
      extent_offset.push_back(transfer_sum[t]);
      extent_index.push_back(transfer_extents[t]);
      extent_transfer.push_back(t);
      transfer_extents[t]++;
      transfer_end[t] = address + 48'(length);
      transfer_sum[t] = transfer_sum[t] + 32'(length);
      if (transfer_codes[t] == transfer_count[t]) begin
        transfer_complete[t] = 1;
        check_done(t);
      end
    endfunction

    // a transfer ends when its codes are known and every extent before any zero-length code has retired
    function void check_done(int t);
      logic [7:0] status;
      if (!transfer_complete[t] || transfer_retired[t] != transfer_extents[t])
        return;
      if (!(transfer_state[t] inside {TRANSFER_PENDING, TRANSFER_OPEN}))
        return;
      transfer_state[t] = TRANSFER_DONE;
      if (transfer_truncated[t]) begin
        expect_completion(CPL_ERROR, transfer_tag[t], transfer_cookie[t], one(CAUSE_ZERO_LENGTH_EXTENT), t, -1, -1, -1);
      end else begin
        status = STATUS_OK;
        if (transfer_sum[t] != transfer_total[t])
          status |= STATUS_LENGTH_MISMATCH;
        if (transfer_remote[t])
          status |= STATUS_REMOTE_ERROR;
        expect_completion(CPL_TRANSFER, transfer_tag[t], transfer_cookie[t], one(status), t, -1, -1, -1);
      end
    endfunction

    // configuration packets execute in packet order
    function void configuration(logic [FLIT_BITS-1:0] data);
      expected_response_t response;
      logic [31:0] header;
      logic [7:0] address;
      logic [31:0] value;
      bit write;
      header = data[31:0];
      address = header[7:0];
      value = data[63:32];
      write = header[31:28] == KIND_CONFIG_WRITE;
      response.tag = header[23:16];
      response.status = CONFIG_OK;
      response.data = '0;
      response.kind = RESPONSE_PLAIN;
      response.counter = 0;
      response.clear = 0;
      response.accepted = now;
      case (address)
        REG_ID: begin
          if (write)
            response.status = CONFIG_BAD_ADDRESS;
          else
            response.data = EXPECTED_ID;
        end
        REG_SCRATCH: begin
          if (write)
            scratch = value;
          else
            response.data = scratch;
        end
        REG_CTS_ERRORS, REG_ACK_ERRORS: begin
          response.counter = (address == REG_CTS_ERRORS) ? 0 : 1;
          if (write) begin
            response.kind = RESPONSE_COUNTER_CLEAR;
            response.clear = clear_accepted[response.counter].size();
            clear_accepted[response.counter].push_back(now);
            clear_responded[response.counter].push_back(-1);
          end else begin
            response.kind = RESPONSE_COUNTER_READ;
            response.clear = clear_accepted[response.counter].size() - 1;
          end
        end
        REG_MBIST_CONTROL: begin
          if (write && value[0])
            mbist_start(response);
          else if (write)
            response.status = CONFIG_BAD_ADDRESS;
        end
        REG_MBIST_RESULT: begin
          if (write)
            response.status = CONFIG_BAD_ADDRESS;
          else
            response.data = result_register();
        end
        default: response.status = CONFIG_BAD_ADDRESS;
      endcase
      responses.push_back(response);
    endfunction

    // the test runs only when every context is free once the inputs taken before the start have been applied
    function void mbist_start(ref expected_response_t response);
      bit open;
      open = 0;
      foreach (tag_current[tag])
        if (tag_open(tag))
          open = 1;
      response.kind = RESPONSE_MBIST;
      mbist_waiting = 1;
      mbist_runs = !open;
      mbist_accepted = now;
      if (open) begin
        response.status = MBIST_REFUSED;
        response.data = '0;
      end else begin
        response.status = (mbist_flags != 0) ? MBIST_FAILED : CONFIG_OK;
        response.data = 32'(mbist_flags);
        mbist_result = mbist_flags;
        mbist_done = 1;
      end
    endfunction

    function logic [31:0] result_register();
      return 32'(mbist_result) | (mbist_done ? MBIST_RESULT_DONE : 32'h0000_0000);
    endfunction

    // acknowledgment port
    function void ack(logic [ACK_BITS-1:0] data, longint cycle);
      logic [7:0] tag;
      logic [7:0] generation;
      int slot;
      int index;
      int length;
      logic [1:0] status;
      logic [255:0] causes;
      int t;
      int x;
      int subject;
      now = cycle;
      ack_arrival++;
      tag = data[7:0];
      generation = data[15:8];
      slot = data[23:16];
      index = data[32:24];
      length = data[45:33];
      status = data[47:46];
      t = tag_current[tag];
      causes = '0;
      subject = -1;
      if (t < 0) begin
        // the ports are not ordered, so a stale one may meet a header that reopens its tag inside the block
        causes = one(CAUSE_CONTEXT_FREE);
        if (generation_seen[{tag, generation}])
          causes |= one(CAUSE_STALE_GENERATION);
      end else if (!transfer_generation_known[t]) begin
        if (generation_seen[{tag, generation}])
          causes = one(CAUSE_CONTEXT_FREE) | one(CAUSE_STALE_GENERATION);
        else
          fail($sformatf("model: acknowledgment %012h names tag %02h, whose generation is not yet known", data, tag));
        if (transfer_ambiguous[t] && transfer_previous[t] >= 0)
          causes |= one(CAUSE_NOT_IN_TRANSFER) | one(CAUSE_COUNT_UNDERFLOW) | one(CAUSE_BAD_ACK_LENGTH);
      end else if (transfer_generation[t] != generation) begin
        causes = one(CAUSE_STALE_GENERATION);
        if (transfer_state[t] == TRANSFER_DONE || transfer_state[t] == TRANSFER_PENDING)
          causes |= one(CAUSE_CONTEXT_FREE);
        if (transfer_ambiguous[t] && transfer_previous[t] >= 0)
          causes |= one(CAUSE_NOT_IN_TRANSFER) | one(CAUSE_COUNT_UNDERFLOW) | one(CAUSE_BAD_ACK_LENGTH);
      end else if (transfer_state[t] == TRANSFER_DONE) begin
        // the context is free from the cycle in which its completion is queued
        causes = one(CAUSE_CONTEXT_FREE) | one(CAUSE_NOT_IN_TRANSFER);
        causes |= (length == 0) ? one(CAUSE_BAD_ACK_LENGTH) : one(CAUSE_COUNT_UNDERFLOW);
      end else begin
        subject = t;
        x = -1;
        if (index < transfer_extents[t])
          x = transfer_first[t] + index;
        if (x < 0 || extent_slot[x] != slot && extent_slot[x] >= 0) begin
          causes = one(CAUSE_NOT_IN_TRANSFER);
        end else if (extent_slot[x] < 0) begin
          fail($sformatf("model: acknowledgment %012h names extent %0d of tag %02h before its slot is known", data, index, tag));
          causes = one(CAUSE_NOT_IN_TRANSFER);
        end else if (extent_retired[x]) begin
          causes = one(CAUSE_NOT_IN_TRANSFER);
          causes |= (length == 0) ? one(CAUSE_BAD_ACK_LENGTH) : one(CAUSE_COUNT_UNDERFLOW);
        end else if (length == 0) begin
          causes = one(CAUSE_BAD_ACK_LENGTH);
        end else if (length > extent_remaining[x]) begin
          causes = one(CAUSE_COUNT_UNDERFLOW);
        end else begin
          extent_remaining[x] -= length;
          if (status != 0)
            transfer_remote[t] = 1;
          if (extent_remaining[x] == 0) begin
            extent_retired[x] = 1;
            slot_extent[tag[1:0]][slot] = -1;
            transfer_retired[t]++;
            transfer_last_arrival[t] = ack_arrival;
            check_done(t);
          end
          return;
        end
      end
      expect_completion(CPL_ERROR, tag, data[47:16], causes, -1, -1, subject, ack_arrival);
    endfunction

    // descriptor port
    function void descriptor(logic [DESC_BITS-1:0] data, longint cycle);
      descriptor_t seen;
      int tag;
      int engine;
      int t;
      int x;
      int piece;
      int pieces;
      logic [47:0] address;
      int length;
      logic [31:0] offset;
      bit first;
      bit last;
      now = cycle;
      descriptors++;
      seen = data;
      tag = seen.tag;
      engine = tag % ENGINES;
      t = tag_current[tag];
      if (t < 0 || !(transfer_state[t] inside {TRANSFER_PENDING, TRANSFER_OPEN})) begin
        fail($sformatf("descriptor %032h for tag %02h, which has no transfer with descriptors left", data, tag));
        return;
      end
      if (transfer_ambiguous[t])
        resolve(t, 1);
      if (transfer_issue_extent[t] >= transfer_extents[t]) begin
        fail($sformatf("descriptor %032h for tag %02h: all %0d extents received so far are issued", data, tag,
                       transfer_issue_extent[t]));
        return;
      end
      x = transfer_first[t] + transfer_issue_extent[t];
      piece = transfer_issue_piece[t];
      pieces = (extent_length[x] + MAX_PAYLOAD - 1) / MAX_PAYLOAD;
      address = extent_address[x] + 48'(piece) * 48'(MAX_PAYLOAD);
      length = extent_length[x] - piece * MAX_PAYLOAD;
      if (length > MAX_PAYLOAD)
        length = MAX_PAYLOAD;
      offset = extent_offset[x] + 32'(piece * MAX_PAYLOAD);
      first = transfer_issue_extent[t] == 0 && piece == 0;
      last = !transfer_truncated[t] && extent_index[x] == transfer_count[t] - 1 && piece == pieces - 1;

      if (engine_inside_extent[engine] && engine_transfer[engine] != t)
        fail($sformatf("descriptor %032h: engine %0d left tag %02h inside an extent", data, engine,
                       transfer_tag[engine_transfer[engine]]));
      if (seen.address != address || seen.length != 13'(length) || seen.offset != offset || seen.index != 9'(extent_index[x])
          || seen.first != first || seen.last != last)
        fail($sformatf("descriptor of tag %02h extent %0d piece %0d: seen address %012h length %0d offset %0d first %0b last %0b, expected %012h %0d %0d %0b %0b (index seen %0d)",
                       tag, extent_index[x], piece, seen.address, seen.length, seen.offset, seen.first, seen.last,
                       address, length, offset, first, last, seen.index));

      // generation, learnt from the first descriptor when unknown
      if (transfer_generation_known[t]) begin
        if (seen.generation != transfer_generation[t])
          fail($sformatf("descriptor of tag %02h: generation %02h, expected %02h", tag, seen.generation, transfer_generation[t]));
      end else begin
        transfer_generation_known[t] = 1;
        transfer_generation[t] = seen.generation;
      end
      if (tag_current[tag] == t) begin
        tag_generation_known[tag] = 1;
        tag_generation[tag] = transfer_generation[t];
      end
      generation_seen[{seen.tag, transfer_generation[t]}] = 1;

      // one live extent a slot
      if (piece == 0) begin
        if (slot_extent[engine][seen.slot] >= 0)
          fail($sformatf("descriptor of tag %02h extent %0d: slot %0d still holds extent %0d of tag %02h", tag, extent_index[x],
                         seen.slot, extent_index[slot_extent[engine][seen.slot]],
                         transfer_tag[extent_transfer[slot_extent[engine][seen.slot]]]));
        extent_slot[x] = seen.slot;
        slot_extent[engine][seen.slot] = x;
      end else if (seen.slot != 8'(extent_slot[x])) begin
        fail($sformatf("descriptor of tag %02h extent %0d piece %0d: slot %0d, earlier pieces had %0d", tag, extent_index[x], piece,
                       seen.slot, extent_slot[x]));
      end

      if (transfer_first_descriptor[t] < 0)
        transfer_first_descriptor[t] = now;
      transfer_state[t] = TRANSFER_OPEN;
      engine_transfer[engine] = t;
      engine_inside_extent[engine] = piece != pieces - 1;
      if (piece == pieces - 1) begin
        transfer_issue_extent[t]++;
        transfer_issue_piece[t] = 0;
      end else begin
        transfer_issue_piece[t]++;
      end
    endfunction

    // an ambiguous clear-to-send is settled by its first descriptor or completion
    function void resolve(int t, bit accepted);
      int tag;
      tag = transfer_tag[t];
      transfer_ambiguous[t] = 0;
      for (int i = pending.size() - 1; i >= 0; i--)
        if (accepted && pending[i].alternative == t || !accepted && pending[i].transfer == t)
          pending.delete(i);
      if (!accepted) begin
        transfer_state[t] = TRANSFER_REJECTED;
        tag_generation_known[tag] = transfer_previous_known[t];
        tag_generation[tag] = transfer_previous_generation[t];
        if (tag_current[tag] == t) begin
          tag_current[tag] = transfer_previous[t];
          if (transfer_previous[t] >= 0 && transfer_state[transfer_previous[t]] == TRANSFER_CLOSED)
            tag_current[tag] = -1;
        end
      end
    endfunction

    // completion port
    function void completion(logic [CPL_BITS-1:0] data, longint cycle);
      completion_t seen;
      expected_completion_t entry;
      int found;
      now = cycle;
      completions++;
      seen = data;
      if (seen.reserved != 0)
        fail($sformatf("completion %016h: bits 63:50 are not zero", data));
      if (seen.kind == CPL_CONFIG) begin
        config_response(seen);
        return;
      end
      if (seen.kind == CPL_ERROR && seen.status inside {[8'h10:8'h14]})
        counter_leaves[0].push_back(now);
      if (seen.kind == CPL_ERROR && seen.status inside {[8'h20:8'h24]})
        counter_leaves[1].push_back(now);
      found = -1;
      foreach (pending[i])
        if (found < 0 && pending[i].kind == seen.kind && pending[i].tag == seen.tag && pending[i].data == seen.data
            && pending[i].allowed[seen.status])
          found = i;
      if (found < 0) begin
        fail($sformatf("completion %016h (kind %0d tag %02h status %02h data %08h) was not expected%s", data, seen.kind,
                       seen.tag, seen.status, seen.data, near_miss(seen)));
        // the owed completion that it stands for is dropped, so that one wrong status fails once
        foreach (pending[i])
          if (pending[i].kind == seen.kind && pending[i].tag == seen.tag && pending[i].data == seen.data) begin
            pending.delete(i);
            break;
          end
        return;
      end
      entry = pending[found];
      pending.delete(found);
      if (entry.transfer >= 0)
        transfer_closes(entry.transfer);
      if (entry.alternative >= 0)
        resolve(entry.alternative, 0);
      else if (entry.transfer >= 0 && transfer_ambiguous[entry.transfer])
        resolve(entry.transfer, 1);
    endfunction

    function string near_miss(completion_t seen);
      foreach (pending[i])
        if (pending[i].kind == seen.kind && pending[i].data == seen.data)
          return $sformatf("; owed with this data: kind %0d tag %02h status %s", pending[i].kind, pending[i].tag,
                           set_text(pending[i].allowed));
      return "";
    endfunction

    function void transfer_closes(int t);
      int tag;
      tag = transfer_tag[t];
      foreach (pending[i])
        if (pending[i].subject == t && pending[i].arrival >= 0 && pending[i].arrival < transfer_last_arrival[t])
          fail($sformatf("completion of tag %02h left ahead of the error completion of acknowledgment %012h, accepted before its last acknowledgment",
                         tag, {pending[i].data, 16'h0000}));
      transfer_state[t] = TRANSFER_CLOSED;
      if (tag_current[tag] == t) begin
        tag_current[tag] = -1;
        tag_closed_cycle[tag] = now;
      end else if (tag_current[tag] >= 0 && transfer_previous[tag_current[tag]] == t) begin
        transfer_previous[tag_current[tag]] = -1;
      end
    endfunction

    function void config_response(completion_t seen);
      expected_response_t head;
      logic [31:0] low;
      logic [31:0] high;
      int counter;
      int clear;
      if (responses.size() == 0) begin
        fail($sformatf("configuration response tag %02h status %02h data %08h was not expected", seen.tag, seen.status, seen.data));
        return;
      end
      head = responses.pop_front();
      low = head.data;
      high = head.data;
      counter = head.counter;
      clear = head.clear;
      if (head.kind == RESPONSE_COUNTER_READ) begin
        // a completion that leaves at the edge that accepts the read may be counted after the read executes
        low = count_between(counter, clear_responded[counter][clear], head.accepted - 1);
        high = count_between(counter, clear_accepted[counter][clear], now - 1);
      end
      if (head.kind == RESPONSE_COUNTER_CLEAR)
        clear_responded[counter][clear] = now;
      if (head.kind == RESPONSE_MBIST) begin
        mbist_waiting = 0;
        mbist_cycles = now - mbist_accepted;
        mbist_count++;
      end
      if (seen.tag != head.tag || seen.status != head.status || seen.data < low || seen.data > high)
        fail($sformatf("configuration response: seen tag %02h status %02h data %08h, expected tag %02h status %02h data %08h to %08h",
                       seen.tag, seen.status, seen.data, head.tag, head.status, low, high));
    endfunction

    // error completions that left in a window of cycles, held at 0xFFFF
    function logic [31:0] count_between(int counter, longint opened, longint closed);
      int count;
      count = 0;
      for (int i = 0; i < counter_leaves[counter].size(); i++)
        if (counter_leaves[counter][i] > opened && counter_leaves[counter][i] <= closed)
          count++;
      return (count > 16'hFFFF) ? 32'h0000FFFF : 32'(count);
    endfunction

    // end of run
    function void final_check();
      foreach (pending[i])
        fail($sformatf("completion never seen: kind %0d tag %02h data %08h status %s, owed since cycle %0d", pending[i].kind,
                       pending[i].tag, pending[i].data, set_text(pending[i].allowed), pending[i].cycle));
      foreach (responses[i])
        fail($sformatf("configuration response never seen: tag %02h status %02h", responses[i].tag, responses[i].status));
      foreach (tag_current[tag])
        if (tag_current[tag] >= 0 && transfer_state[tag_current[tag]] != TRANSFER_DONE)
          fail($sformatf("transfer of tag %02h never ended: %0d of %0d extents issued, %0d retired", tag,
                         transfer_issue_extent[tag_current[tag]], transfer_extents[tag_current[tag]],
                         transfer_retired[tag_current[tag]]));
    endfunction

  endclass

endpackage
