// Map engine reference model

package l2p_ref_model;

  // ports
  localparam int PORT_COMMIT = 0;
  localparam int PORT_LOOKUP = 1;
  localparam int PORT_RELOCATION = 2;

  // status codes
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_REJECTED = 3'd1;
  localparam logic [2:0] STATUS_RANGE = 3'd2;
  localparam logic [2:0] STATUS_NO_RUN = 3'd3;
  localparam logic [2:0] STATUS_AXI_ERROR = 3'd4;

  // register word addresses
  localparam logic [15:0] REG_STATUS = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h01;
  localparam logic [15:0] REG_MAP_BASE_LO = 16'h02;
  localparam logic [15:0] REG_MAP_BASE_HI = 16'h03;
  localparam logic [15:0] REG_HEADER_BASE_LO = 16'h04;
  localparam logic [15:0] REG_HEADER_BASE_HI = 16'h05;
  localparam logic [15:0] REG_JOURNAL_BASE_LO = 16'h06;
  localparam logic [15:0] REG_JOURNAL_BASE_HI = 16'h07;
  localparam logic [15:0] REG_JOURNAL_BEATS = 16'h08;
  localparam logic [15:0] REG_JOURNAL_WRITE = 16'h09;
  localparam logic [15:0] REG_JOURNAL_READ = 16'h0A;
  localparam logic [15:0] REG_LBA_COUNT = 16'h0B;
  localparam logic [15:0] REG_COUNTER_WINDOW = 16'h0C;
  localparam logic [15:0] REG_COUNTER_INDEX = 16'h0D;
  localparam logic [15:0] REG_COUNTER_DATA = 16'h0E;
  localparam logic [15:0] REG_RUN_STATUS = 16'h0F;
  localparam logic [15:0] REG_RUN_START = 16'h10;
  localparam logic [15:0] REG_RUN_PAGES = 16'h11;
  localparam logic [15:0] REG_LAST = 16'h1F;

  // STATUS bits
  localparam int STATUS_CLEARING = 0;
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_STICKY_ERROR = 2;
  localparam int STATUS_SATURATED = 3;
  localparam int STATUS_JOURNAL_FULL = 4;
  localparam int STATUS_COMMITS_HELD = 5;
  localparam int STATUS_UNDERFLOW = 6;

  localparam int PAGE_UNITS = 1024;
  localparam int HEADER_SLOTS = 32;
  localparam int COUNTER_PAGES = 1024;

  // Random numbers: one xorshift generator for the whole bench, so that a
  // seed repeats a run whatever the simulator does with $urandom.
  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h6d2b_79f5;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  // request as the bench issues it
  typedef struct {
    int unsigned serial;
    int port;
    logic [127:0] data;
    bit fill_error;
    bit axi_error;
    longint not_before;
    longint accept_cycle;
  } request_t;

  typedef struct {
    int unsigned serial;
    logic [63:0] response;
  } expect_t;

  typedef struct {
    bit open;
    logic [27:0] page;
    int pages_after;
    int fill;
    int records;
    bit next_valid;
    logic [27:0] next_start;
    int next_pages;
  } stream_t;

  // request fields
  function automatic logic [127:0] commit_request(logic [31:0] lba, int units, int stream);
    logic [127:0] data = '0;
    data[31:0] = lba;
    data[39:32] = 8'(units - 1);
    data[42:40] = 3'(stream);
    return data;
  endfunction

  function automatic logic [127:0] lookup_request(logic [31:0] lba);
    logic [127:0] data = '0;
    data[31:0] = lba;
    return data;
  endfunction

  function automatic logic [127:0] relocation_request(logic [31:0] lba, logic [27:0] old_page, logic [9:0] old_offset,
                                                      logic [27:0] new_page, logic [9:0] new_offset, int units);
    logic [127:0] data = '0;
    data[31:0] = lba;
    data[59:32] = old_page;
    data[69:60] = old_offset;
    data[97:70] = new_page;
    data[107:98] = new_offset;
    data[115:108] = 8'(units - 1);
    return data;
  endfunction

  function automatic logic [127:0] with_tag(int port, logic [127:0] data, logic [7:0] tag);
    case (port)
      PORT_COMMIT: data[63:56] = tag;
      PORT_LOOKUP: data[39:32] = tag;
      default: data[127:120] = tag;
    endcase
    return data;
  endfunction

  function automatic logic [7:0] request_tag(int port, logic [127:0] data);
    case (port)
      PORT_COMMIT: return data[63:56];
      PORT_LOOKUP: return data[39:32];
      default: return data[127:120];
    endcase
  endfunction

  function automatic logic [7:0] response_tag(int port, logic [63:0] data);
    case (port)
      PORT_COMMIT: return data[48:41];
      PORT_LOOKUP: return data[57:50];
      default: return data[10:3];
    endcase
  endfunction

  function automatic logic [2:0] response_status(int port, logic [63:0] data);
    case (port)
      PORT_COMMIT: return data[40:38];
      PORT_LOOKUP: return data[49:47];
      default: return data[2:0];
    endcase
  endfunction

  // map entry
  function automatic logic [46:0] make_entry(logic [27:0] page, logic [9:0] offset, int units);
    return {1'b1, 8'(units - 1), offset, page};
  endfunction

  function automatic logic [63:0] header_record(logic [31:0] lba, logic [9:0] offset, int units, bit spill);
    return {13'd0, spill, 8'(units - 1), offset, lba};
  endfunction

  function automatic logic [63:0] journal_record(logic [31:0] lba, logic [27:0] page, int kind);
    return {2'd0, 2'(kind), page, lba};
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_COMMIT: return "commit";
      PORT_LOOKUP: return "lookup";
      default: return "relocation";
    endcase
  endfunction

  function automatic string describe_response(int port, logic [63:0] data);
    case (port)
      PORT_COMMIT: return $sformatf("tag %02h status %0d page %07h offset %0d", data[48:41], data[40:38], data[27:0], data[37:28]);
      PORT_LOOKUP: return $sformatf("tag %02h status %0d entry %012h", data[57:50], data[49:47], data[46:0]);
      default: return $sformatf("tag %02h status %0d", data[10:3], data[2:0]);
    endcase
  endfunction

  function automatic string describe_request(request_t request);
    case (request.port)
      PORT_COMMIT: return $sformatf("commit #%0d lba %08h units %0d stream %0d tag %02h", request.serial,
                                    request.data[31:0], request.data[39:32] + 1, request.data[42:40], request.data[63:56]);
      PORT_LOOKUP: return $sformatf("lookup #%0d lba %08h tag %02h", request.serial, request.data[31:0], request.data[39:32]);
      default: return $sformatf("relocation #%0d lba %08h old %07h/%0d new %07h/%0d units %0d tag %02h", request.serial,
                                request.data[31:0], request.data[59:32], request.data[69:60], request.data[97:70],
                                request.data[107:98], request.data[115:108] + 1, request.data[127:120]);
    endcase
  endfunction

  class l2p_model;

    // registers
    logic [39:0] map_base;
    logic [39:0] header_base;
    logic [39:0] journal_base;
    logic [15:0] journal_beats;
    logic [15:0] journal_read;
    logic [31:0] lba_count;
    logic [27:0] counter_window;
    logic [9:0] counter_index;
    logic [27:0] run_start[8];
    logic [15:0] run_pages[8];
    bit sticky_error;
    bit saturated;
    bit underflow;

    stream_t streams[8];

    // map entries changed since the last reset, over the DRAM image
    logic [46:0] map[logic [31:0]];
    logic [63:0] dram[logic [36:0]];
    bit history[logic [31:0]][logic [46:0]];

    logic [15:0] counters[int];

    // header records of each page, slot order
    logic [63:0] headers[logic [27:0]][$];

    // journal records not yet seen in DRAM, by LBA
    logic [63:0] journal_pending[logic [31:0]][$];
    int journal_outstanding;
    longint journal_count;
    longint journal_origin;
    int padding_expected;

    // keyed by port x 256 + tag; a fixed array of associative arrays
    // loses entries in the simulator
    expect_t expected[int];

    function new();
      reset();
    endfunction

    function l2p_model clone();
      l2p_model copy = new();
      copy.map_base = map_base;
      copy.header_base = header_base;
      copy.journal_base = journal_base;
      copy.journal_beats = journal_beats;
      copy.journal_read = journal_read;
      copy.lba_count = lba_count;
      copy.counter_window = counter_window;
      copy.counter_index = counter_index;
      copy.run_start = run_start;
      copy.run_pages = run_pages;
      copy.sticky_error = sticky_error;
      copy.saturated = saturated;
      copy.underflow = underflow;
      copy.streams = streams;
      copy.map = map;
      copy.dram = dram;
      copy.history = history;
      copy.counters = counters;
      copy.headers = headers;
      copy.journal_pending = journal_pending;
      copy.journal_outstanding = journal_outstanding;
      copy.journal_count = journal_count;
      copy.journal_origin = journal_origin;
      copy.padding_expected = padding_expected;
      copy.expected = expected;
      return copy;
    endfunction

    // Return everything but the DRAM image to reset values. The caller
    // loads the DRAM image first, since the reset discards changed segments.
    function void reset();
      map_base = '0;
      header_base = '0;
      journal_base = '0;
      journal_beats = 16'h0100;
      journal_read = '0;
      lba_count = 32'hffff_ffff;
      counter_window = '0;
      counter_index = '0;
      sticky_error = 0;
      saturated = 0;
      underflow = 0;
      for (int n = 0; n < 8; n++) begin
        run_start[n] = '0;
        run_pages[n] = '0;
        streams[n] = '{default: '0};
      end
      map.delete();
      counters.delete();
      headers.delete();
      journal_pending.delete();
      journal_outstanding = 0;
      journal_count = 0;
      journal_origin = 0;
      padding_expected = 0;
      expected.delete();
    endfunction

    // DRAM image
    function void dram_write(logic [39:0] address, logic [63:0] data);
      dram[address[39:3]] = data;
    endfunction

    function logic [63:0] dram_read(logic [39:0] address);
      if (dram.exists(address[39:3]))
        return dram[address[39:3]];
      return '0;
    endfunction

    function logic [39:0] map_address(logic [31:0] lba);
      return map_base + {lba, 3'b000};
    endfunction

    function logic [46:0] map_get(logic [31:0] lba);
      if (map.exists(lba))
        return map[lba];
      return dram_read(map_address(lba)) & 64'h7fff_ffff_ffff;
    endfunction

    function void map_set(logic [31:0] lba, logic [46:0] entry);
      map[lba] = entry;
      history[lba][entry] = 1;
    endfunction

    // a value that a writeback of this LBA may carry
    function bit map_value_seen(logic [31:0] lba, logic [46:0] entry);
      if (history.exists(lba))
        if (history[lba].exists(entry))
          return 1;
      return entry == map_get(lba) || entry == (dram_read(map_address(lba)) & 64'h7fff_ffff_ffff);
    endfunction

    // live-byte counters
    function bit counted(logic [27:0] page, output int index);
      logic [27:0] distance = page - counter_window;
      index = int'(distance);
      return distance < COUNTER_PAGES;
    endfunction

    function void counter_add(logic [27:0] page, int delta);
      int index;
      int value;
      if (!counted(page, index))
        return;
      value = 0;
      if (counters.exists(index))
        value = int'(counters[index]);
      value += delta;
      if (value < 0) begin
        value = 0;
        saturated = 1;
        underflow = 1;
      end
      if (value > 65535) begin
        value = 65535;
        saturated = 1;
      end
      counters[index] = 16'(value);
    endfunction

    function void move_units(logic [46:0] entry, int sign);
      int units = int'(entry[45:38]) + 1;
      int first = PAGE_UNITS - int'(entry[37:28]);
      if (first > units)
        first = units;
      counter_add(entry[27:0], sign * first);
      if (units > first)
        counter_add(entry[27:0] + 28'd1, sign * (units - first));
    endfunction

    function logic [15:0] counter_value(int index);
      if (counters.exists(index))
        return counters[index];
      return 16'd0;
    endfunction

    // journal
    function void journal_add(logic [63:0] record);
      journal_pending[record[31:0]].push_back(record);
      journal_outstanding++;
      journal_count++;
    endfunction

    // Take one record read from DRAM. Records of one LBA come in order.
    function bit journal_take(logic [63:0] record, output string why);
      logic [31:0] lba = record[31:0];
      why = "";
      if (!journal_pending.exists(lba)) begin
        why = $sformatf("journal record %016h was not expected", record);
        return 0;
      end
      if (journal_pending[lba][0] != record) begin
        why = $sformatf("journal record %016h out of order, expected %016h first", record, journal_pending[lba][0]);
        return 0;
      end
      void'(journal_pending[lba].pop_front());
      if (journal_pending[lba].size() == 0)
        journal_pending.delete(lba);
      journal_outstanding--;
      return 1;
    endfunction

    // page runs and fill points
    function void close_page(int stream);
      streams[stream].open = 0;
    endfunction

    function bit open_next(int stream);
      if (streams[stream].pages_after > 0) begin
        streams[stream].page += 28'd1;
        streams[stream].pages_after--;
      end
      else if (streams[stream].next_valid) begin
        streams[stream].page = streams[stream].next_start;
        streams[stream].pages_after = streams[stream].next_pages - 1;
        streams[stream].next_valid = 0;
      end
      else
        return 0;
      streams[stream].open = 1;
      streams[stream].fill = 0;
      streams[stream].records = 0;
      return 1;
    endfunction

    function void add_header(int stream, logic [31:0] lba, int offset, int units, bit spill);
      headers[streams[stream].page].push_back(header_record(lba, 10'(offset), units, spill));
      streams[stream].records++;
    endfunction

    // Give a commit its location and write its header record, or return 0
    // when the stream has no page.
    function bit place(int stream, logic [31:0] lba, int units, output logic [27:0] page, output logic [9:0] offset);
      int fill;
      page = '0;
      offset = '0;
      if (!streams[stream].open && !open_next(stream))
        return 0;
      fill = streams[stream].fill;

      // fits in the page
      if (fill + units <= PAGE_UNITS) begin
        page = streams[stream].page;
        offset = 10'(fill);
        add_header(stream, lba, fill, units, 0);
        streams[stream].fill = fill + units;
        if (streams[stream].fill == PAGE_UNITS || streams[stream].records == HEADER_SLOTS)
          close_page(stream);
        return 1;
      end

      // spills into the next page of the run
      if (streams[stream].pages_after > 0) begin
        page = streams[stream].page;
        offset = 10'(fill);
        add_header(stream, lba, fill, units, 1);
        streams[stream].page += 28'd1;
        streams[stream].pages_after--;
        streams[stream].fill = fill + units - PAGE_UNITS;
        streams[stream].records = 0;
        return 1;
      end

      // last page of the run: take the next run
      close_page(stream);
      if (!open_next(stream))
        return 0;
      page = streams[stream].page;
      offset = '0;
      add_header(stream, lba, 0, units, 0);
      streams[stream].fill = units;
      if (streams[stream].records == HEADER_SLOTS)
        close_page(stream);
      return 1;
    endfunction

    function void give_run(int stream, logic [27:0] start, int pages);
      streams[stream].next_valid = 1;
      streams[stream].next_start = start;
      streams[stream].next_pages = pages;
    endfunction

    // flush: close every page and pad the journal
    function void flush();
      int padding = int'((4 - journal_count % 4) % 4);
      for (int n = 0; n < 8; n++)
        close_page(n);
      padding_expected += padding;
      journal_count += padding;
    endfunction

    // expectations
    function bit add_expect(request_t request, logic [63:0] response, output string why);
      logic [7:0] tag = request_tag(request.port, request.data);
      why = "";
      if (expected.exists(request.port * 256 + int'(tag))) begin
        why = $sformatf("%s tag %02h is already in flight", port_name(request.port), tag);
        return 0;
      end
      expected[request.port * 256 + int'(tag)] = '{serial: request.serial, response: response};
      return 1;
    endfunction

    // 0 match, 1 mismatch, 2 not expected
    function int take_response(int port, logic [63:0] response, output expect_t found);
      logic [7:0] tag = response_tag(port, response);
      int key = port * 256 + int'(tag);
      found = '{default: '0};
      if (!expected.exists(key))
        return 2;
      found = expected[key];
      if (found.response != response)
        return 1;
      expected.delete(key);
      return 0;
    endfunction

    function int outstanding();
      return expected.num();
    endfunction

    function void forget(int port, logic [7:0] tag);
      expected.delete(port * 256 + int'(tag));
    endfunction

    // Apply one accepted request, in acceptance order.
    function bit accept(request_t request, output string why);
      logic [31:0] lba = request.data[31:0];
      logic [7:0] tag = request_tag(request.port, request.data);
      logic [63:0] response = '0;
      logic [46:0] current = map_get(lba);

      case (request.port)
        PORT_COMMIT: begin
          int units = int'(request.data[39:32]) + 1;
          int stream = int'(request.data[42:40]);
          logic [27:0] page;
          logic [9:0] offset;
          logic [2:0] status;
          page = '0;
          offset = '0;
          if (lba >= lba_count)
            status = STATUS_RANGE;
          else if (sticky_error)
            status = STATUS_AXI_ERROR;
          else if (!place(stream, lba, units, page, offset))
            status = STATUS_NO_RUN;
          else if (request.fill_error || request.axi_error)
            status = STATUS_AXI_ERROR;
          else begin
            logic [46:0] entry = make_entry(page, offset, units);
            if (current[46])
              move_units(current, -1);
            move_units(entry, 1);
            map_set(lba, entry);
            journal_add(journal_record(lba, page, 1));
            status = STATUS_DONE;
          end
          response = {15'd0, tag, status, offset, page};
        end

        PORT_LOOKUP: begin
          if (lba >= lba_count)
            response = {6'd0, tag, STATUS_RANGE, 47'd0};
          else if (request.fill_error || request.axi_error)
            response = {6'd0, tag, STATUS_AXI_ERROR, 47'd0};
          else
            response = {6'd0, tag, STATUS_DONE, current};
        end

        default: begin
          int units = int'(request.data[115:108]) + 1;
          logic [46:0] old_entry = make_entry(request.data[59:32], request.data[69:60], units);
          logic [46:0] new_entry = make_entry(request.data[97:70], request.data[107:98], units);
          logic [2:0] status;
          if (lba >= lba_count)
            status = STATUS_RANGE;
          else if (sticky_error || request.fill_error || request.axi_error)
            status = STATUS_AXI_ERROR;
          else if (current != old_entry)
            status = STATUS_REJECTED;
          else begin
            move_units(old_entry, -1);
            move_units(new_entry, 1);
            map_set(lba, new_entry);
            journal_add(journal_record(lba, request.data[97:70], 2));
            status = STATUS_DONE;
          end
          response = {53'd0, tag, status};
        end
      endcase

      return add_expect(request, response, why);
    endfunction

    // A write of MAP_BASE empties the block's cache. Nothing is dirty then,
    // so the changed entries are already in the old table, and later
    // requests read the new one.
    function void map_base_moved();
      foreach (map[lba])
        dram_write(map_address(lba), {17'd0, map[lba]});
      map.delete();
      history.delete();
    endfunction

    // A write of JOURNAL_BEATS or JOURNAL_BASE puts JOURNAL_WRITE and
    // JOURNAL_READ back to beat 0. Every record is written then.
    function void journal_restart();
      journal_origin = journal_count / 4;
      journal_read = '0;
    endfunction

    // registers as firmware writes them
    function void write_register(logic [15:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL: begin
          if (data[1]) begin
            saturated = 0;
            underflow = 0;
          end
        end
        REG_MAP_BASE_LO: begin
          map_base_moved();
          map_base[31:5] = data[31:5];
        end
        REG_MAP_BASE_HI: begin
          map_base_moved();
          map_base[39:32] = data[7:0];
        end
        REG_HEADER_BASE_LO: header_base[31:5] = data[31:5];
        REG_HEADER_BASE_HI: header_base[39:32] = data[7:0];
        REG_JOURNAL_BASE_LO: begin
          journal_restart();
          journal_base[31:5] = data[31:5];
        end
        REG_JOURNAL_BASE_HI: begin
          journal_restart();
          journal_base[39:32] = data[7:0];
        end
        REG_JOURNAL_BEATS: begin
          journal_restart();
          journal_beats = data[15:0];
        end
        REG_JOURNAL_READ: journal_read = data[15:0];
        REG_LBA_COUNT: lba_count = data;
        REG_COUNTER_WINDOW: counter_window = data[27:0];
        REG_COUNTER_INDEX: counter_index = data[9:0];
        REG_COUNTER_DATA: counters[int'(counter_index)] = data[15:0];
        default: begin
          if (address >= REG_RUN_START && address <= REG_LAST) begin
            int stream = int'((address - REG_RUN_START) >> 1);
            if (address[0] == 0)
              run_start[stream] = data[27:0];
            else begin
              run_pages[stream] = data[15:0];
              if (data[15:0] != 0)
                give_run(stream, run_start[stream], int'(data[15:0]));
            end
          end
        end
      endcase
    endfunction

    // A register as the model knows it; known has the bits that it can
    // predict, and is zero for words that change on their own.
    function logic [31:0] read_register(logic [15:0] address, output logic [31:0] known);
      known = 32'hffff_ffff;
      case (address)
        REG_STATUS: begin
          known = 32'hffff_ffc0 | (1 << STATUS_STICKY_ERROR) | (1 << STATUS_SATURATED);
          return {25'd0, underflow, 2'b00, saturated, sticky_error, 2'b00};
        end
        REG_CONTROL: return '0;
        REG_MAP_BASE_LO: return {map_base[31:5], 5'd0};
        REG_MAP_BASE_HI: return {24'd0, map_base[39:32]};
        REG_HEADER_BASE_LO: return {header_base[31:5], 5'd0};
        REG_HEADER_BASE_HI: return {24'd0, header_base[39:32]};
        REG_JOURNAL_BASE_LO: return {journal_base[31:5], 5'd0};
        REG_JOURNAL_BASE_HI: return {24'd0, journal_base[39:32]};
        REG_JOURNAL_BEATS: return {16'd0, journal_beats};
        REG_JOURNAL_WRITE: begin
          known = 32'hffff_0000;
          return '0;
        end
        REG_JOURNAL_READ: return {16'd0, journal_read};
        REG_LBA_COUNT: return lba_count;
        REG_COUNTER_WINDOW: return {4'd0, counter_window};
        REG_COUNTER_INDEX: return {22'd0, counter_index};
        REG_COUNTER_DATA: return {16'd0, counter_value(int'(counter_index))};
        REG_RUN_STATUS: begin
          logic [31:0] value = '0;
          for (int n = 0; n < 8; n++) begin
            value[n] = streams[n].next_valid;
            value[8 + n] = streams[n].open;
          end
          return value;
        end
        default: begin
          if (address >= REG_RUN_START && address <= REG_LAST) begin
            int stream = int'((address - REG_RUN_START) >> 1);
            return address[0] ? {16'd0, run_pages[stream]} : {4'd0, run_start[stream]};
          end
          known = '0;
          return '0;
        end
      endcase
    endfunction

    // The exact value once the core is quiet: clearing done, no flush, the
    // journal buffer not full and every full beat of records written.
    function logic [31:0] settled_register(logic [15:0] address);
      logic [31:0] known;
      logic [31:0] value = read_register(address, known);
      if (address == REG_JOURNAL_WRITE && journal_beats != 0)
        return 32'((journal_count / 4 - journal_origin) % longint'(journal_beats));
      return value & known;
    endfunction

  endclass

endpackage
