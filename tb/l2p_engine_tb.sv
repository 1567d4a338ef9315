// Map engine testbench

module l2p_engine_tb;
  import l2p_ref_model::*;
  import l2p_request_queue_pkg::*;

  // DRAM areas and page ranges
  localparam logic [39:0] MAP_BASE = 40'h10_0000_0000;
  localparam logic [39:0] HEADER_BASE = 40'h40_0000_0000;
  localparam logic [39:0] JOURNAL_BASE = 40'h70_0000_0000;
  localparam logic [27:0] WINDOW = 28'h004_0000;
  localparam logic [27:0] OUTSIDE = 28'h0f0_0000;
  localparam logic [27:0] GC_PAGES = WINDOW + 28'd960;
  localparam real RING_PERIOD = 10.01;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.25;
  real drive_delay = 0.125;
  longint watchdog_cycles = 400000;

  // clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic ring_rst_n = 0;
  longint cycle = 0;

  // request ports
  logic commit_valid = 0;
  logic commit_ready;
  logic [63:0] commit_data = '0;
  logic commit_resp_valid;
  logic commit_resp_ready = 0;
  logic [48:0] commit_resp_data;
  logic lookup_valid = 0;
  logic lookup_ready;
  logic [39:0] lookup_data = '0;
  logic lookup_resp_valid;
  logic lookup_resp_ready = 0;
  logic [57:0] lookup_resp_data;
  logic relocation_valid = 0;
  logic relocation_ready;
  logic [127:0] relocation_data = '0;
  logic relocation_resp_valid;
  logic relocation_resp_ready = 0;
  logic [10:0] relocation_resp_data;

  // AXI4
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [5:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [5:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [5:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [5:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;

  // ring and scan
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  l2p_engine dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .axi_rst_n             (axi_rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .commit_valid          (commit_valid),
    .commit_ready          (commit_ready),
    .commit_data           (commit_data),
    .commit_resp_valid     (commit_resp_valid),
    .commit_resp_ready     (commit_resp_ready),
    .commit_resp_data      (commit_resp_data),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_data           (lookup_data),
    .lookup_resp_valid     (lookup_resp_valid),
    .lookup_resp_ready     (lookup_resp_ready),
    .lookup_resp_data      (lookup_resp_data),
    .relocation_valid      (relocation_valid),
    .relocation_ready      (relocation_ready),
    .relocation_data       (relocation_data),
    .relocation_resp_valid (relocation_resp_valid),
    .relocation_resp_ready (relocation_resp_ready),
    .relocation_resp_data  (relocation_resp_data),
    .m_axi_awvalid         (m_axi_awvalid),
    .m_axi_awready         (m_axi_awready),
    .m_axi_awid            (m_axi_awid),
    .m_axi_awaddr          (m_axi_awaddr),
    .m_axi_wvalid          (m_axi_wvalid),
    .m_axi_wready          (m_axi_wready),
    .m_axi_wdata           (m_axi_wdata),
    .m_axi_wstrb           (m_axi_wstrb),
    .m_axi_wlast           (m_axi_wlast),
    .m_axi_bvalid          (m_axi_bvalid),
    .m_axi_bready          (m_axi_bready),
    .m_axi_bid             (m_axi_bid),
    .m_axi_bresp           (m_axi_bresp),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_arid            (m_axi_arid),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_rvalid          (m_axi_rvalid),
    .m_axi_rready          (m_axi_rready),
    .m_axi_rid             (m_axi_rid),
    .m_axi_rdata           (m_axi_rdata),
    .m_axi_rresp           (m_axi_rresp),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  l2p_axi_memory memory (
    .core_clk (core_clk),
    .axi_rst_n(axi_rst_n),
    .cycle    (cycle),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .awid     (m_axi_awid),
    .awaddr   (m_axi_awaddr),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready),
    .rid      (m_axi_rid),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp)
  );

  bit checks_on = 0;
  bit quiesce = 0;

  l2p_axi_checker axi_checker (
    .core_clk (core_clk),
    .axi_rst_n(axi_rst_n),
    .enable   (checks_on),
    .quiesce  (quiesce),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .awid     (m_axi_awid),
    .awaddr   (m_axi_awaddr),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready),
    .rid      (m_axi_rid)
  );

  l2p_ring_master ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // response handshakes of the request ports
  l2p_handshake_checker #(.WIDTH(49)) commit_response_checker (
    .clk(core_clk), .enable(checks_on && !reset_window), .valid(commit_resp_valid), .ready(commit_resp_ready),
    .data(commit_resp_data), .name("commit response"));
  l2p_handshake_checker #(.WIDTH(58)) lookup_response_checker (
    .clk(core_clk), .enable(checks_on && !reset_window), .valid(lookup_resp_valid), .ready(lookup_resp_ready),
    .data(lookup_resp_data), .name("lookup response"));
  l2p_handshake_checker #(.WIDTH(11)) relocation_response_checker (
    .clk(core_clk), .enable(checks_on && !reset_window), .valid(relocation_resp_valid), .ready(relocation_resp_ready),
    .data(relocation_resp_data), .name("relocation response"));

  //--------------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    drive_delay = period_ns / 10.0;
    random_seed(seed);
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = !core_clk;
      end
      begin
        #(3.3);
        forever begin
          ring_clk = 1;
          #(RING_PERIOD / 2.0);
          ring_clk = 0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  //--------------------------------------------------------------------------
  // Scoreboard state

  l2p_request_queue requests = new();
  request_t current[3];
  logic next_valid[3];
  logic [127:0] next_data[3];
  logic next_resp_ready[3];
  bit tag_busy[3][256];
  int tag_cursor[3];
  int resp_ready_percent[3];
  bit hold_response_ready[3];
  bit lba_interlock = 0;

  // One model for each order that the block may have chosen; same-cycle
  // requests to one LBA fork it, and responses prune the forks.
  l2p_model worlds[$];
  int unsigned fork_serials[$];
  longint accept_cycle_of[int unsigned];
  logic [63:0] response_of[int unsigned];
  longint response_edge_of[int unsigned];
  longint first_valid_edge[3];
  bit response_waiting[3];
  longint last_read_cycle[logic [39:0]];

  // reset windows
  bit judged = 0;
  bit reset_window = 1;
  bit ports_ready_seen = 0;
  longint first_ready_cycle[3];
  bit port_ready_seen[3];

  // measurement
  bit measuring = 0;
  longint measure_first[3];
  longint measure_last[3];
  int measure_count[3];
  int worst_hit_latency = 0;
  int best_hit_latency = 1000;

  // DRAM collectors
  logic [255:0] journal_waiting[int];
  int journal_next = 0;
  int journal_padding_seen = 0;
  logic [15:0] journal_read_latest = '0;
  logic [63:0] header_seen[logic [27:0]][int];
  int header_times[logic [27:0]][int];
  logic [287:0] failed_data[logic [39:0]];
  int failed_count[logic [39:0]];
  int writes_given_up = 0;
  logic [287:0] given_up_data[logic [39:0]];
  longint given_up_cycle[logic [39:0]];

  // firmware that consumes the journal
  bit firmware_on = 0;
  int firmware_threshold = 8;

  int errors = 0;
  string first_error = "";
  bit trace = 0;

  initial begin
    for (int p = 0; p < 3; p++) begin
      next_valid[p] = 0;
      next_data[p] = '0;
      next_resp_ready[p] = 0;
      tag_cursor[p] = 0;
      resp_ready_percent[p] = 100;
      hold_response_ready[p] = 0;
      first_valid_edge[p] = 0;
      response_waiting[p] = 0;
      first_ready_cycle[p] = 0;
      port_ready_seen[p] = 1;
      measure_first[p] = 0;
      measure_last[p] = 0;
      measure_count[p] = 0;
      current[p] = '{default: '0};
      for (int t = 0; t < 256; t++)
        tag_busy[p][t] = 0;
    end
    begin
      l2p_model model = new();
      worlds.push_back(model);
    end
  end

  function automatic void fail(string text);
    errors++;

    // The simulator stops at the first $error by default, so the verdict is
    // printed before it.
    if (errors == 1) begin
      first_error = text;
      $display("BENCH FAIL %s", text);
    end
    $error("%s", text);
    if (errors == 20) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Port access by index

  function automatic bit port_valid(int port);
    case (port)
      PORT_COMMIT: return commit_valid;
      PORT_LOOKUP: return lookup_valid;
      default: return relocation_valid;
    endcase
  endfunction

  function automatic bit port_ready(int port);
    case (port)
      PORT_COMMIT: return commit_ready === 1'b1;
      PORT_LOOKUP: return lookup_ready === 1'b1;
      default: return relocation_ready === 1'b1;
    endcase
  endfunction

  function automatic bit response_valid(int port);
    case (port)
      PORT_COMMIT: return commit_resp_valid === 1'b1;
      PORT_LOOKUP: return lookup_resp_valid === 1'b1;
      default: return relocation_resp_valid === 1'b1;
    endcase
  endfunction

  function automatic bit response_ready(int port);
    case (port)
      PORT_COMMIT: return commit_resp_ready;
      PORT_LOOKUP: return lookup_resp_ready;
      default: return relocation_resp_ready;
    endcase
  endfunction

  function automatic logic [63:0] response_data(int port);
    case (port)
      PORT_COMMIT: return {15'd0, commit_resp_data};
      PORT_LOOKUP: return {6'd0, lookup_resp_data};
      default: return {53'd0, relocation_resp_data};
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard

  function automatic void accept_group(request_t group[$]);
    bit ambiguous = 0;
    string why;
    for (int i = 0; i < group.size(); i++)
      for (int j = i + 1; j < group.size(); j++)
        if (group[i].data[31:0] == group[j].data[31:0] && (group[i].port != PORT_LOOKUP || group[j].port != PORT_LOOKUP))
          ambiguous = 1;

    if (!ambiguous) begin
      foreach (worlds[w])
        foreach (group[i])
          if (!worlds[w].accept(group[i], why))
            fail(why);
      return;
    end

    // same cycle and same LBA: every order of the group stays possible
    begin
      l2p_model forks[$];
      int orders[6][3] = '{'{0, 1, 2}, '{1, 0, 2}, '{0, 2, 1}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
      int count = group.size() == 2 ? 2 : 6;
      foreach (worlds[w])
        for (int o = 0; o < count; o++) begin
          l2p_model copy = worlds[w].clone();
          for (int k = 0; k < group.size(); k++)
            if (!copy.accept(group[orders[o][k]], why))
              fail(why);
          forks.push_back(copy);
        end
      worlds = forks;
      foreach (group[i])
        fork_serials.push_back(group[i].serial);
    end
  endfunction

  function automatic void take_response(int port, logic [63:0] data);
    l2p_model kept[$];
    expect_t found;
    expect_t first_found;
    int first_result = 2;
    logic [7:0] tag = response_tag(port, data);
    int unsigned serial = 0;

    foreach (worlds[w]) begin
      int result = worlds[w].take_response(port, data, found);
      if (w == 0) begin
        first_result = result;
        first_found = found;
      end
      if (result == 0) begin
        kept.push_back(worlds[w]);
        serial = found.serial;
      end
    end

    if (kept.size() == 0) begin
      if (first_result == 2)
        fail($sformatf("%s response that no request expects: %s", port_name(port), describe_response(port, data)));
      else begin
        fail($sformatf("%s response mismatch for %s: got %s, expected %s", port_name(port),
                       describe_request(requests.by_serial[first_found.serial]), describe_response(port, data),
                       describe_response(port, first_found.response)));
        serial = first_found.serial;
      end
      worlds[0].forget(port, tag);
      kept.push_back(worlds[0]);
    end
    worlds = kept;
    tag_busy[port][tag] = 0;

    if (serial != 0) begin
      response_of[serial] = data;
      response_edge_of[serial] = first_valid_edge[port];
      if (port == PORT_LOOKUP && measuring && accept_cycle_of.exists(serial)) begin
        int latency = int'(first_valid_edge[port] - accept_cycle_of[serial]);
        if (latency > worst_hit_latency)
          worst_hit_latency = latency;
        if (latency < best_hit_latency)
          best_hit_latency = latency;
      end
      foreach (fork_serials[i])
        if (fork_serials[i] == serial) begin
          fork_serials.delete(i);
          break;
        end
      if (fork_serials.size() == 0 && worlds.size() > 1)
        worlds = '{worlds[0]};
    end
  endfunction

  // End of a core or interconnect reset: requests in flight are gone and
  // changed segments that were not written back are lost.
  function automatic void end_reset_window();
    l2p_model model = worlds[0];
    foreach (model.map[lba])
      model.dram_write(model.map_address(lba), memory.read64(model.map_address(lba)));
    model.reset();
    worlds = '{model};
    fork_serials.delete();
    for (int p = 0; p < 3; p++)
      for (int t = 0; t < 256; t++)
        tag_busy[p][t] = 0;
    for (int p = 0; p < 3; p++)
      if (port_valid(p))
        tag_busy[p][request_tag(p, current[p].data)] = 1;
    journal_waiting.delete();
    journal_next = 0;
    journal_padding_seen = 0;
    journal_read_latest = '0;
    header_seen.delete();
    header_times.delete();
    failed_data.delete();
    failed_count.delete();
    reset_window = 0;
    quiesce = 0;
    ports_ready_seen = 1;
  endfunction

  //--------------------------------------------------------------------------
  // DRAM collectors

  function automatic void check_writeback(logic [39:0] address, logic [255:0] data, logic [31:0] strobe);
    l2p_model model = worlds[0];
    logic [39:0] offset = address - model.map_base;
    if (strobe == '0)
      return;
    if (strobe != '1)
      fail($sformatf("map segment %010h written with strobes %08h", address, strobe));
    for (int i = 0; i < 4; i++) begin
      logic [63:0] word = data[64 * i +: 64];
      logic [31:0] lba = 32'(offset >> 3) + 32'(i);
      bit seen = 0;
      if (word[63:47] != '0)
        fail($sformatf("writeback of LBA %08h has upper bits set: %016h", lba, word));
      foreach (worlds[w])
        if (worlds[w].map_value_seen(lba, word[46:0]))
          seen = 1;
      if (!seen)
        fail($sformatf("writeback of LBA %08h carries %012h, which it never held", lba, word[46:0]));
    end
  endfunction

  function automatic void collect_header(logic [39:0] address, logic [255:0] data, logic [31:0] strobe, bit ok);
    l2p_model model = worlds[0];
    logic [39:0] offset = address - model.header_base;
    logic [27:0] page = offset[35:8];
    int group = int'(offset[7:5]);
    for (int i = 0; i < 4; i++) begin
      logic [7:0] lanes = strobe[8 * i +: 8];
      int slot = group * 4 + i;
      if (lanes != 8'h00 && lanes != 8'hff)
        fail($sformatf("header slot %0d of page %07h written with byte strobes %02h", slot, page, lanes));
      if (lanes == 8'hff && ok) begin
        header_seen[page][slot] = data[64 * i +: 64];
        if (header_times.exists(page) && header_times[page].exists(slot))
          header_times[page][slot] = header_times[page][slot] + 1;
        else
          header_times[page][slot] = 1;
      end
    end
  endfunction

  function automatic void take_journal_beat(logic [255:0] data);
    bit padding = 0;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] record = data[64 * i +: 64];
      if (record == '0) begin
        padding = 1;
        journal_padding_seen++;
      end
      else begin
        l2p_model kept[$];
        string why;
        string first_why = "";
        if (padding)
          fail($sformatf("journal record %016h after padding in one beat", record));
        if (record[63:62] != 2'd0 || record[61:60] == 2'd0 || record[61:60] == 2'd3)
          fail($sformatf("journal record %016h has a bad kind or upper bits", record));
        foreach (worlds[w]) begin
          if (worlds[w].journal_take(record, why))
            kept.push_back(worlds[w]);
          else if (w == 0)
            first_why = why;
        end
        if (kept.size() == 0) begin
          fail(first_why);
          kept.push_back(worlds[0]);
        end
        worlds = kept;
      end
    end
  endfunction

  function automatic void collect_journal(logic [39:0] address, logic [255:0] data, logic [31:0] strobe, bit ok);
    l2p_model model = worlds[0];
    int beats = int'(model.journal_beats);
    int beat = int'((address - model.journal_base) >> 5);
    int distance = (beat - int'(journal_read_latest) + beats) % beats;
    if (distance > beats - 2)
      fail($sformatf("journal beat %0d sent with JOURNAL_READ at %0d of %0d beats", beat, journal_read_latest, beats));
    if (strobe != '1)
      fail($sformatf("journal beat %0d written with strobes %08h", beat, strobe));
    if (!ok)
      return;
    if (journal_waiting.exists(beat))
      fail($sformatf("journal beat %0d written twice before it was read", beat));
    journal_waiting[beat] = data;
    while (journal_waiting.exists(journal_next)) begin
      take_journal_beat(journal_waiting[journal_next]);
      journal_waiting.delete(journal_next);
      journal_next = (journal_next + 1) % beats;
    end
  endfunction

  function automatic void drain_memory();
    logic [39:0] address;
    logic [255:0] data;
    logic [31:0] strobe;
    bit ok;
    longint at;
    while (memory.pop_read(address, at))
      last_read_cycle[{address[39:5], 5'd0}] = at;
    while (memory.pop_write(address, data, strobe, ok, at)) begin
      l2p_model model = worlds[0];
      logic [39:0] key = {address[39:5], 5'd0};
      if (trace)
        $display("%0d: write %010h strobes %08h %s data %064h", cycle, address, strobe, ok ? "ok" : "failed", data);

      // a beat is sent at most four times
      if (given_up_data.exists(key) && !reset_window && cycle - given_up_cycle[key] < 400
          && given_up_data[key] == {strobe, data})
        fail($sformatf("write of %010h sent again after its fourth failure", key));

      // a write sent again keeps its data
      if (failed_data.exists(key) && !reset_window)
        if (failed_data[key] != {strobe, data})
          fail($sformatf("write of %010h sent again with other data", key));
      if (!ok) begin
        if (failed_count.exists(key))
          failed_count[key] = failed_count[key] + 1;
        else
          failed_count[key] = 1;
        failed_data[key] = {strobe, data};
        if (failed_count[key] >= 4) begin
          given_up_data[key] = failed_data[key];
          given_up_cycle[key] = cycle;
          failed_data.delete(key);
          failed_count.delete(key);
          writes_given_up++;
        end
      end
      else begin
        failed_data.delete(key);
        failed_count.delete(key);
      end

      if (address - model.map_base < 40'h08_0000_0000)
        check_writeback(address, data, strobe);
      else if (address - model.header_base < 40'h10_0000_0000) begin
        if (!reset_window)
          collect_header(address, data, strobe, ok);
      end
      else if (address - model.journal_base < 40'(model.journal_beats) * 32) begin
        if (!reset_window)
          collect_journal(address, data, strobe, ok);
      end
      else if (!reset_window) begin
        if (address - model.journal_base < 40'h10_0000_0000)
          fail($sformatf("journal beat written at %010h, beat %0d of a buffer of %0d beats at %010h", address,
                         (address - model.journal_base) >> 5, model.journal_beats, model.journal_base));
        else
          fail($sformatf("write to %010h outside the map, header and journal areas", address));
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Ports: sample at the edge, drive just after it

  function automatic bit lba_presented_elsewhere(int port, logic [31:0] lba);
    for (int q = 0; q < 3; q++)
      if (q != port && next_valid[q] && next_data[q][31:0] == lba)
        return 1;
    return 0;
  endfunction

  function automatic int allocate_tag(int port);
    for (int i = 0; i < 256; i++) begin
      int tag = (tag_cursor[port] + i) % 256;
      if (!tag_busy[port][tag]) begin
        tag_busy[port][tag] = 1;
        tag_cursor[port] = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void sample_ports();
    request_t group[$];
    bit accepted[3];

    // outputs are judged once the first reset has acted
    if (!judged && cycle >= 4) begin
      judged = 1;
      checks_on = 1;
    end

    if (judged && reset_window && core_rst_n && axi_rst_n && (port_ready(0) || port_ready(1) || port_ready(2))) begin
      end_reset_window();
      for (int p = 0; p < 3; p++)
        port_ready_seen[p] = 0;
    end
    for (int p = 0; p < 3; p++)
      if (!reset_window && !port_ready_seen[p] && port_ready(p)) begin
        port_ready_seen[p] = 1;
        first_ready_cycle[p] = cycle;
      end

    // accepted requests
    for (int p = 0; p < 3; p++) begin
      accepted[p] = judged && port_valid(p) && port_ready(p);
      if (accepted[p]) begin
        request_t taken;
        taken = current[p];
        taken.accept_cycle = cycle;
        accept_cycle_of[taken.serial] = cycle;
        requests.by_serial[taken.serial] = taken;
        group.push_back(taken);
        if (measuring) begin
          if (measure_count[p] == 0)
            measure_first[p] = cycle;
          measure_last[p] = cycle;
          measure_count[p]++;
        end
      end
    end
    if (group.size() > 0)
      accept_group(group);
    if (trace)
      foreach (group[i])
        $display("%0d: accepted %s", cycle, describe_request(group[i]));

    // responses
    for (int p = 0; p < 3; p++) begin
      bit valid;
      valid = judged && response_valid(p);
      if (valid && !response_waiting[p])
        first_valid_edge[p] = cycle;
      response_waiting[p] = valid && !response_ready(p);
      if (valid && response_ready(p)) begin
        if (trace)
          $display("%0d: %s response %s", cycle, port_name(p), describe_response(p, response_data(p)));
        take_response(p, response_data(p));
      end
    end

    if (judged)
      drain_memory();

    // next requests and response readies
    for (int p = 0; p < 3; p++) begin
      if (!port_valid(p) || accepted[p]) begin
        next_valid[p] = 0;
        if (requests.size(p) > 0 && requests.first_not_before(p) <= cycle + 1
            && !(lba_interlock && lba_presented_elsewhere(p, requests.first_lba(p)))) begin
          int tag;
          tag = allocate_tag(p);
          if (tag < 0)
            fail($sformatf("no free %s tag", port_name(p)));
          else begin
            request_t presented;
            presented = requests.pop(p);
            presented.data = with_tag(p, presented.data, 8'(tag));
            current[p] = presented;
            requests.by_serial[presented.serial] = presented;
            next_valid[p] = 1;
            next_data[p] = presented.data;
          end
        end
      end
      next_resp_ready[p] = random_chance(resp_ready_percent[p]) && !hold_response_ready[p];
    end
  endfunction

  always @(posedge core_clk)
    sample_ports();

  always @(posedge core_clk) begin
    #(drive_delay);
    commit_valid = next_valid[PORT_COMMIT];
    commit_data = next_data[PORT_COMMIT][63:0];
    lookup_valid = next_valid[PORT_LOOKUP];
    lookup_data = next_data[PORT_LOOKUP][39:0];
    relocation_valid = next_valid[PORT_RELOCATION];
    relocation_data = next_data[PORT_RELOCATION];
    commit_resp_ready = next_resp_ready[PORT_COMMIT];
    lookup_resp_ready = next_resp_ready[PORT_LOOKUP];
    relocation_resp_ready = next_resp_ready[PORT_RELOCATION];
  end

  //--------------------------------------------------------------------------
  // Test helpers

  function automatic void progress(string text);
    $display("%s: %s (cycle %0d)", test_name, text, cycle);
  endfunction

  function automatic int unsigned issue(int port, logic [127:0] data, longint not_before = 0, bit fill_error = 0,
                                       bit axi_error = 0);
    return requests.issue(port, data, not_before, fill_error, axi_error);
  endfunction

  function automatic int unsigned issue_lookup(logic [31:0] lba, longint not_before = 0, bit axi_error = 0);
    return requests.lookup(lba, not_before, axi_error);
  endfunction

  function automatic int unsigned issue_commit(logic [31:0] lba, int units, int stream, longint not_before = 0,
                                               bit fill_error = 0);
    return requests.commit(lba, units, stream, not_before, fill_error);
  endfunction

  function automatic int unsigned issue_relocation(logic [31:0] lba, longint not_before = 0, bit stale = 0);
    return requests.relocation(worlds[0], lba, GC_PAGES, OUTSIDE, not_before, stale);
  endfunction

  function automatic logic [46:0] random_outside_entry();
    return make_entry(OUTSIDE + 28'(random_range(0, 60000)), 10'(random32()), int'(random_range(1, 256)));
  endfunction

  // firmware's map table in DRAM
  function automatic void map_fill(logic [31:0] lba, logic [46:0] entry);
    logic [39:0] address = MAP_BASE + {lba, 3'b000};
    memory.write64(address, {17'd0, entry});
    foreach (worlds[w])
      worlds[w].dram_write(address, {17'd0, entry});
  endfunction

  // Fill every entry of the segment: an entry left at zero would hide a fill
  // that the cache lost, since the memories start at zero.
  function automatic void segment_fill(logic [31:0] lba);
    for (int i = 0; i < 4; i++)
      map_fill({lba[31:2], 2'(i)}, random_outside_entry());
  endfunction

  function automatic logic [39:0] segment_address(logic [31:0] lba);
    return MAP_BASE + {lba[31:2], 5'd0};
  endfunction

  function automatic logic [31:0] make_lba(int tag, int set, int entry);
    return {22'(tag), 8'(set), 2'(entry)};
  endfunction

  function automatic bit idle();
    for (int p = 0; p < 3; p++)
      if (requests.size(p) > 0 || port_valid(p))
        return 0;
    return worlds[0].outstanding() == 0;
  endfunction

  function automatic int queued();
    return requests.count();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    while (!idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests still open after %0d cycles (%0d queued, %0d responses outstanding)", limit, queued(),
                       worlds[0].outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int unsigned serial, int limit = 20000);
    int waited = 0;
    while (!accept_cycle_of.exists(serial)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not accepted after %0d cycles", describe_request(requests.by_serial[serial]), limit));
        return;
      end
    end
  endtask

  task automatic wait_response(int unsigned serial, int limit = 20000);
    int waited = 0;
    while (!response_of.exists(serial)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no response to %s after %0d cycles", describe_request(requests.by_serial[serial]), limit));
        return;
      end
    end
  endtask

  task automatic wait_memory_quiet(int limit = 20000);
    int waited = 0;
    while (memory.outstanding() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("DRAM transactions still open");
        return;
      end
    end
  endtask

  // commits and relocations neither queued nor presented
  task automatic wait_updates_presented();
    while (requests.size(PORT_COMMIT) > 0 || requests.size(PORT_RELOCATION) > 0 || commit_valid || relocation_valid)
      @(posedge core_clk);
  endtask

  function automatic void measure_begin();
    measuring = 1;
    worst_hit_latency = 0;
    best_hit_latency = 1000;
    for (int p = 0; p < 3; p++)
      measure_count[p] = 0;
  endfunction

  function automatic real cycles_per_op(int port);
    if (measure_count[port] < 2)
      return 0.0;
    return real'(measure_last[port] - measure_first[port]) / real'(measure_count[port] - 1);
  endfunction

  //--------------------------------------------------------------------------
  // Firmware

  // One process carries out the register work in order. The simulator copies
  // a task into every place that calls it, so the tests only post work here.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_WAIT_STATUS = 3;
  localparam int OP_FLUSH_WAIT = 4;
  localparam int OP_COUNTERS = 5;
  localparam int OP_COPY = 6;

  // The interface gives no time for a change in the core to reach the ring's
  // copy, so ten times its figure for a write to reach the core is allowed
  // once the core is quiet.
  localparam int COPY_SETTLE = 100;
  localparam int COPY_READS = 16;

  typedef struct {
    int id;
    int kind;
    logic [15:0] address;
    logic [31:0] data;
  } operation_t;

  operation_t operations[$];
  int next_operation = 1;
  int operations_done = 0;
  logic [31:0] operation_result[int];

  function automatic int post(int kind, logic [15:0] address, logic [31:0] data);
    operation_t operation = '{id: next_operation, kind: kind, address: address, data: data};
    next_operation++;
    operations.push_back(operation);
    return operation.id;
  endfunction

  task automatic finish_operations(int id);
    while (operations_done < id)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    finish_operations(post(OP_WRITE, address, data));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    int id = post(OP_READ, address, '0);
    finish_operations(id);
    data = operation_result[id];
    operation_result.delete(id);
  endtask

  task automatic ring_check(input logic [15:0] address);
    finish_operations(post(OP_CHECK, address, '0));
  endtask

  task automatic ring_write_check(input logic [15:0] address, input logic [31:0] data);
    void'(post(OP_WRITE, address, data));
    finish_operations(post(OP_CHECK, address, '0));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit = 400);
    finish_operations(post(OP_WAIT_STATUS, 16'(limit), {23'd0, value, 8'(bit_index)}));
  endtask

  task automatic configure(input logic [31:0] lba_count = 32'hffff_ffff);
    void'(post(OP_WRITE, REG_MAP_BASE_LO, MAP_BASE[31:0]));
    void'(post(OP_WRITE, REG_MAP_BASE_HI, {24'd0, MAP_BASE[39:32]}));
    void'(post(OP_WRITE, REG_HEADER_BASE_LO, HEADER_BASE[31:0]));
    void'(post(OP_WRITE, REG_HEADER_BASE_HI, {24'd0, HEADER_BASE[39:32]}));
    void'(post(OP_WRITE, REG_JOURNAL_BASE_LO, JOURNAL_BASE[31:0]));
    void'(post(OP_WRITE, REG_JOURNAL_BASE_HI, {24'd0, JOURNAL_BASE[39:32]}));
    void'(post(OP_WRITE, REG_LBA_COUNT, lba_count));
    void'(post(OP_WRITE, REG_COUNTER_WINDOW, {4'd0, WINDOW}));
    void'(post(OP_CHECK, REG_COUNTER_WINDOW, '0));
    void'(post(OP_CHECK, REG_MAP_BASE_LO, '0));
    void'(post(OP_CHECK, REG_HEADER_BASE_HI, '0));
    finish_operations(post(OP_CHECK, REG_JOURNAL_BASE_LO, '0));
  endtask

  task automatic give_run(input int stream, input logic [27:0] start, input int pages);
    void'(post(OP_WRITE, REG_RUN_START + 16'(2 * stream), {4'd0, start}));
    void'(post(OP_WRITE, REG_RUN_PAGES + 16'(2 * stream), 32'(pages)));
    finish_operations(post(OP_CHECK, REG_RUN_PAGES + 16'(2 * stream), '0));
  endtask

  task automatic check_counters(input int limit);
    finish_operations(post(OP_COUNTERS, '0, 32'(limit)));
  endtask

  task automatic check_counter_range(input int first, input int count);
    int id;
    for (int index = first; index < first + count; index++) begin
      void'(post(OP_WRITE, REG_COUNTER_INDEX, 32'(index)));
      id = post(OP_CHECK, REG_COUNTER_DATA, '0);
    end
    finish_operations(id);
  endtask

  task automatic flush_wait(input bit strict = 1);
    finish_operations(post(OP_FLUSH_WAIT, '0, 32'(strict)));
  endtask

  // The words that the core changes on its own are sent again after every
  // ring write, so the caller issues none between its last traffic and this
  // check, or a lost update would be hidden.
  task automatic check_register_copy();
    int waited = 0;
    firmware_on = 0;
    wait_idle();

    // The last full beat of journal records can leave after the last response.
    while (32'(journal_next) != worlds[0].settled_register(REG_JOURNAL_WRITE) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_memory_quiet();
    wait_cycles(16);
    progress("every register against the model with the core quiet");
    finish_operations(post(OP_COPY, '0, '0));
  endtask

  // the firmware's own steps
  task automatic do_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    if (address == REG_JOURNAL_READ)
      journal_read_latest = data[15:0];

    // A new size or base puts both journal pointers at beat 0.
    if (address == REG_JOURNAL_BEATS || address == REG_JOURNAL_BASE_LO || address == REG_JOURNAL_BASE_HI) begin
      journal_read_latest = '0;
      journal_next = 0;
    end
    ring.write_retry(address, data, status);
    if (status != 2'd0) begin
      fail($sformatf("ring write of register %02h got status %0d", address, status));
      return;
    end
    foreach (worlds[w])
      worlds[w].write_register(address, data);
  endtask

  task automatic do_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring.read_retry(address, data, status);
    if (status != 2'd0)
      fail($sformatf("ring read of register %02h got status %0d", address, status));
  endtask

  // Read until valid; a value from before the last write fails. Words that
  // the core changes on its own reach the ring's copy a little later, so
  // those are read again for a while.
  task automatic do_check(input logic [15:0] address);
    logic [31:0] data;
    logic [31:0] known;
    logic [31:0] expected;
    int attempts = 1;
    if (address == REG_STATUS || address == REG_RUN_STATUS || address == REG_COUNTER_DATA || address == REG_JOURNAL_WRITE)
      attempts = 64;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      do_read(address, data);
      expected = worlds[0].read_register(address, known);
      if (address == REG_JOURNAL_WRITE) begin
        expected = 32'(journal_next);
        known = 32'hffff_ffff;
      end
      if ((data & known) == (expected & known))
        return;
    end
    fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, expected, known));
  endtask

  task automatic do_wait_status(input int bit_index, input bit value, input int limit);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      do_read(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %0d", bit_index, value));
  endtask

  task automatic do_flush_wait(input bit strict);
    logic [31:0] status;
    int attempt = 0;
    do begin
      do_read(REG_STATUS, status);
      attempt++;
      if (attempt > 2000) begin
        fail("flush never finished");
        return;
      end
    end while (status[STATUS_FLUSH_BUSY]);
    if (strict && memory.writes_open != 0)
      fail($sformatf("STATUS shows the flush done with %0d DRAM writes not yet answered", memory.writes_open));
    wait_idle();
    wait_memory_quiet();
    wait_cycles(4);
    check_dram(worlds[0]);
    do_check(REG_JOURNAL_WRITE);
  endtask

  // Read every word in one burst, the words that the core changes on its own
  // first. A word whose last update was lost is stale here, since nothing
  // changes it again.
  task automatic do_copy_check();
    logic [15:0] order[$] = '{REG_STATUS, REG_JOURNAL_WRITE, REG_COUNTER_DATA, REG_RUN_STATUS};
    logic [31:0] headers[$];
    logic [31:0] values[$];
    logic [1:0] statuses[$];
    logic [31:0] results[$];
    for (int address = 0; address <= REG_LAST; address++)
      if (!(16'(address) inside {REG_STATUS, REG_JOURNAL_WRITE, REG_COUNTER_DATA, REG_RUN_STATUS}))
        order.push_back(16'(address));
    foreach (order[i]) begin
      headers.push_back({1'b1, 1'b0, 6'd0, 6'd0, 2'd0, order[i]});
      values.push_back('0);
    end
    wait_ring(COPY_SETTLE);
    ring.burst(headers, values, statuses, results);
    if (statuses.size() != order.size())
      return;

    // read again words that answer retry
    foreach (order[i]) begin
      logic [31:0] expected = worlds[0].settled_register(order[i]);
      int reads = 1;
      while (statuses[i] == 2'd1 && reads < COPY_READS) begin
        ring.access(0, order[i], '0, statuses[i], results[i]);
        reads++;
      end
      if (statuses[i] != 2'd0)
        fail($sformatf("register %02h answers status %0d after %0d reads with the core quiet", order[i], statuses[i],
                       reads));
      else if (results[i] !== expected)
        fail($sformatf("register %02h reads %08h with the core quiet, expected %08h", order[i], results[i], expected));
    end
  endtask

  task automatic do_counters(input int limit);
    int indices[$];
    foreach (worlds[0].counters[index])
      indices.push_back(index);
    indices.shuffle();
    while (indices.size() > limit)
      void'(indices.pop_back());
    indices.push_back(int'(random_range(0, 1023)));
    foreach (indices[i]) begin
      do_write(REG_COUNTER_INDEX, 32'(indices[i]));
      do_check(REG_COUNTER_DATA);
    end
  endtask

  always begin
    operation_t operation;
    logic [31:0] data;
    while (operations.size() == 0)
      @(posedge ring_clk);
    operation = operations[0];
    case (operation.kind)
      OP_WRITE: do_write(operation.address, operation.data);
      OP_READ: begin
        do_read(operation.address, data);
        operation_result[operation.id] = data;
      end
      OP_CHECK: do_check(operation.address);
      OP_WAIT_STATUS: do_wait_status(int'(operation.data[7:0]), operation.data[8], int'(operation.address));
      OP_FLUSH_WAIT: do_flush_wait(operation.data[0]);
      OP_COPY: do_copy_check();
      default: do_counters(int'(operation.data));
    endcase
    void'(operations.pop_front());
    operations_done = operation.id;
  end

  // Firmware consumes journal beats beside the tests. It talks to the ring
  // directly, since a flush may wait on it.
  task automatic journal_firmware();
    forever begin
      @(posedge ring_clk);
      if (firmware_on && ring_rst_n && !reset_window) begin
        int beats = int'(worlds[0].journal_beats);
        int ahead = (journal_next - int'(journal_read_latest) + beats) % beats;
        if (ahead >= firmware_threshold) begin
          logic [1:0] status;
          int position = journal_next;

          // The core may apply the write before its answer gets back.
          journal_read_latest = 16'(position);
          ring.write_retry(REG_JOURNAL_READ, 32'(position), status);
          if (status != 2'd0)
            fail($sformatf("ring write of JOURNAL_READ got status %0d", status));
          else begin
            foreach (worlds[w])
              worlds[w].write_register(REG_JOURNAL_READ, 32'(position));
          end
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic wait_ready(int limit = 20000);
    int waited = 0;
    while (!ports_ready_seen) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("request ports not ready after the reset");
        return;
      end
    end
  endtask

  function automatic void drop_queued();
    requests.clear();
  endfunction

  // asserts at a random point of the cycle, since the resets are asynchronous
  task automatic core_reset_assert();
    #(period_ns * real'(random_range(1, 9)) / 10.0);
    reset_window = 1;
    ports_ready_seen = 0;
    core_rst_n = 0;
    wait_cycles(4);
    if (axi_rst_n)
      quiesce = 1;
  endtask

  task automatic core_reset_release();
    #(period_ns * real'(random_range(1, 9)) / 10.0);
    core_rst_n = 1;
  endtask

  task automatic core_reset(input int hold = 40);
    core_reset_assert();
    wait_cycles(hold);
    wait_memory_quiet();
    core_reset_release();
    wait_ready();
  endtask

  task automatic axi_reset_assert();
    #(period_ns * real'(random_range(1, 9)) / 10.0);
    reset_window = 1;
    ports_ready_seen = 0;
    axi_rst_n = 0;
  endtask

  task automatic axi_reset_release();
    #(period_ns * real'(random_range(1, 9)) / 10.0);
    axi_rst_n = 1;
  endtask

  task automatic ring_reset(input int hold = 4);
    while (ring.busy())
      @(posedge ring_clk);
    wait_ring(4);
    #(1.7);
    ring_rst_n = 0;
    wait_ring(hold);
    #(2.3);
    ring_rst_n = 1;
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  //--------------------------------------------------------------------------
  // Flush and the DRAM image

  function automatic void check_dram(l2p_model model, bit journal = 1);
    int shown = 0;
    foreach (model.map[lba]) begin
      logic [63:0] actual = memory.read64(model.map_address(lba));
      if (actual != {17'd0, model.map[lba]}) begin
        fail($sformatf("DRAM entry of LBA %08h is %016h, expected %012h", lba, actual, model.map[lba]));
        if (++shown > 4)
          break;
      end
    end
    foreach (model.headers[page])
      foreach (model.headers[page][slot]) begin
        bit seen = 0;
        if (header_seen.exists(page))
          seen = header_seen[page].exists(slot);
        if (!seen)
          fail($sformatf("header slot %0d of page %07h was not written, expected %016h", slot, page, model.headers[page][slot]));
        else if (header_seen[page][slot] != model.headers[page][slot])
          fail($sformatf("header slot %0d of page %07h holds %016h, expected %016h", slot, page, header_seen[page][slot],
                         model.headers[page][slot]));
        else if (header_times[page][slot] != 1)
          fail($sformatf("header slot %0d of page %07h written %0d times", slot, page, header_times[page][slot]));
      end
    foreach (header_seen[page])
      foreach (header_seen[page][slot])
        if (!model.headers.exists(page))
          fail($sformatf("header slot %0d of page %07h written with %016h, but the page has no records", slot, page,
                         header_seen[page][slot]));
        else if (slot >= model.headers[page].size())
          fail($sformatf("header slot %0d of page %07h written with %016h, but it holds no record", slot, page,
                         header_seen[page][slot]));
    if (!journal)
      return;
    if (model.journal_outstanding != 0) begin
      foreach (model.journal_pending[lba]) begin
        fail($sformatf("%0d journal records not written, for example %016h", model.journal_outstanding,
                       model.journal_pending[lba][0]));
        break;
      end
    end
    if (journal_padding_seen != model.padding_expected)
      fail($sformatf("journal has %0d padding records, expected %0d", journal_padding_seen, model.padding_expected));
    if (journal_waiting.num() != 0)
      fail($sformatf("%0d journal beats written out of order and never joined", journal_waiting.num()));
  endfunction

  // start a flush and wait for it; strict when no lookup runs beside it
  task automatic flush_start();
    wait_updates_presented();
    ring_write(REG_CONTROL, 32'h1);
    foreach (worlds[w])
      worlds[w].flush();
  endtask

  task automatic flush(input bit strict = 1);
    progress("flush");
    flush_start();
    flush_wait(strict);
  endtask

  //--------------------------------------------------------------------------
  // Traffic

  logic [31:0] pool[$];
  int pool_tags = 0;

  // Each pool takes tags of its own. A reset ends with the map base at zero,
  // and segments read from there stay in the cache until they are evicted.
  function automatic void make_pool(int sets, int tags, int size, logic [31:0] lba_count);
    pool.delete();
    for (int i = 0; i < size; i++) begin
      logic [31:0] lba = make_lba(pool_tags + int'(random_range(1, tags)), int'(random_range(0, sets - 1)) * 7 % 256,
                                  int'(random_range(0, 3)));
      pool.push_back(lba);
      if (lba < lba_count)
        map_fill(lba, random_chance(70) ? random_outside_entry() : 47'd0);
    end
    pool_tags += tags + 1;
  endfunction

  function automatic logic [31:0] pick(logic [31:0] lba_count);
    if (random_chance(2))
      return lba_count + random_range(0, 1000);
    return pool[random_range(0, pool.size() - 1)];
  endfunction

  // mixed requests over the pool with random gaps
  task automatic random_traffic(input int count, input int streams, input logic [31:0] lba_count);
    for (int i = 0; i < count; i++) begin
      int kind = int'(random_range(0, 99));
      logic [31:0] lba = pick(lba_count);
      if (kind < 40)
        void'(issue_lookup(lba));
      else if (kind < 80)
        void'(issue_commit(lba, int'(random_range(1, 256)), int'(random_range(0, streams - 1))));
      else
        void'(issue_relocation(lba, 0, random_chance(25)));
      while (queued() > 6)
        @(posedge core_clk);
      if (random_chance(30))
        wait_cycles(int'(random_range(1, 4)));
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs

  task automatic start_run();
    progress($sformatf("start, seed %0d, core clock %.3f ns", seed, period_ns));
    wait_cycles(12);
    #(0.4);
    ring_rst_n = 1;
    axi_rst_n = 1;
    #(period_ns * 0.3);
    core_rst_n = 1;
    wait_ready();
    progress("ports ready after reset");
  endtask

  task automatic finish_run();
    wait_idle();
    if (errors == 0 && ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors + ring.errors, first_error);
    $finish;
  endtask

  // sustained hits, then sustained commits
  task automatic test_workload();
    int lookups = 2048;
    int commits = 1024;
    real lookup_rate;
    real commit_rate;
    int worst;
    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(96 * n), 96);
    for (int lba = 0; lba < 1024; lba++)
      map_fill(32'(lba), random_outside_entry());
    firmware_on = 1;

    progress("warming the cache");
    for (int lba = 0; lba < 1024; lba++)
      void'(issue_lookup(32'(lba)));
    wait_idle();

    progress("lookup phase");
    measure_begin();
    for (int i = 0; i < lookups; i++)
      void'(issue_lookup(random_range(0, 1023)));
    wait_idle();
    measuring = 0;
    lookup_rate = cycles_per_op(PORT_LOOKUP);
    worst = worst_hit_latency;
    progress($sformatf("lookups: %0d at %.3f cycles each, hit latency %0d to %0d", measure_count[PORT_LOOKUP], lookup_rate,
                       best_hit_latency, worst));
    if (worst > 6 || worst == 0)
      fail($sformatf("hit latency %0d cycles", worst));

    progress("commit phase");
    measure_begin();
    for (int i = 0; i < commits; i++)
      void'(issue_commit(random_range(0, 1023), int'(random_range(1, 256)), i % 8));
    wait_idle();
    measuring = 0;
    commit_rate = cycles_per_op(PORT_COMMIT);
    progress($sformatf("commits: %0d at %.3f cycles each", measure_count[PORT_COMMIT], commit_rate));

    progress("mixed phase");
    for (int i = 0; i < 512; i++) begin
      int kind = int'(random_range(0, 9));
      logic [31:0] lba = random_range(0, 1023);
      if (kind < 6)
        void'(issue_lookup(lba));
      else if (kind < 9)
        void'(issue_commit(lba, int'(random_range(1, 256)), int'(random_range(0, 7))));
      else
        void'(issue_relocation(lba));
    end
    wait_idle();
    firmware_on = 0;
    flush();
    check_counters(24);

    $display("FIGURE hit_latency_cycles %0d", worst);
    $display("FIGURE lookup_cycles_per_op %.3f", lookup_rate);
    $display("FIGURE commit_cycles_per_op %.3f", commit_rate);
    register_copy_burst();
  endtask

  // The words that the core changes on its own take their last change at
  // different points, and each but the last is followed by many updates of
  // other words, faster than the ring domain takes them in. STATUS [3] is set
  // by the first commit, which saturates a counter. 256-unit commits on eight
  // streams then open and close a page at every fourth commit of a stream,
  // which gives RUN_STATUS its last change at the last of them. 16-unit
  // commits follow that open and close no page but fill the page that
  // COUNTER_DATA shows. Two writes of unchanged values meanwhile add the words
  // written.
  task automatic register_copy_burst();
    logic [27:0] first_page;
    progress("commit burst against the register copy");

    // saturate the first page that stream 0 opens, show the third
    if (worlds[0].streams[0].pages_after < 3)
      fail("stream 0 has fewer than three pages left for the register copy burst");
    first_page = worlds[0].streams[0].page + 28'd1;
    ring_write(REG_COUNTER_INDEX, 32'(first_page - WINDOW));
    ring_write_check(REG_COUNTER_DATA, 32'd65535);
    ring_write(REG_COUNTER_INDEX, 32'(first_page + 28'd2 - WINDOW));
    ring_check(REG_COUNTER_DATA);

    // nine 256-unit commits on each stream
    for (int i = 0; i < 72; i++)
      void'(issue_commit(random_range(0, 1023), 256, i % 8));
    void'(post(OP_WRITE, REG_LBA_COUNT, worlds[0].lba_count));
    void'(post(OP_WRITE, REG_RUN_START + 16'd14, {4'd0, worlds[0].run_start[7]}));

    // 16-unit commits, every other one on stream 0
    for (int i = 0; i < 60; i++)
      void'(issue_commit(random_range(0, 1023), 16, i % 2 == 0 ? 0 : 1 + (i / 2) % 7));
    check_register_copy();
  endtask

  // one hazard case: A misses, B follows at an offset from the miss or the fill
  task automatic hazard_case(input int a_port, input int b_port, input int relation, input bit around_fill,
                             input int offset, input int iteration);
    int set = iteration % 256;
    int tag = 16 + iteration;
    logic [31:0] lba_a = make_lba(tag, set, iteration % 4);
    logic [31:0] lba_b;
    logic [39:0] segment = segment_address(lba_a);
    longint start;
    case (relation)
      0: lba_b = lba_a;
      1: lba_b = make_lba(tag, set, (iteration + 1) % 4);
      default: lba_b = make_lba(tag + 2048, set, iteration % 4);
    endcase
    segment_fill(lba_a);
    if (lba_b[31:2] != lba_a[31:2])
      segment_fill(lba_b);
    last_read_cycle.delete(segment);
    start = cycle + 3;
    issue_kind(a_port, lba_a, start);
    if (!around_fill)
      issue_kind(b_port, lba_b, start + offset);
    else begin
      int waited = 0;
      while (!last_read_cycle.exists(segment) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (!last_read_cycle.exists(segment)) begin
        fail($sformatf("no fill read for LBA %08h", lba_a));
        return;
      end
      issue_kind(b_port, lba_b, last_read_cycle[segment] + memory.read_latency_min + offset);
    end
    wait_idle();
    void'(issue_lookup(lba_a));
    if (lba_b != lba_a)
      void'(issue_lookup(lba_b));
    wait_idle();
  endtask

  // Same-LBA pairs: older and younger port of each kind
  localparam int PAIR_KINDS = 5;
  localparam int PAIR_GAPS = 4;
  localparam int TABLE_ENTRIES = 24;
  localparam int PORT_ENTRIES = 4;
  localparam int HIT_LATENCY = 5;
  localparam int BANK_LATENCY = 6;
  localparam int BANK_WRITE_GAP = 3;
  localparam int WAIT_LATENCY = 8;
  int pair_older[PAIR_KINDS] = '{PORT_LOOKUP, PORT_COMMIT, PORT_LOOKUP, PORT_RELOCATION, PORT_LOOKUP};
  int pair_younger[PAIR_KINDS] = '{PORT_LOOKUP, PORT_LOOKUP, PORT_COMMIT, PORT_LOOKUP, PORT_RELOCATION};

  function automatic string pair_name(int kind);
    return $sformatf("%s/%s", port_name(pair_older[kind]), port_name(pair_younger[kind]));
  endfunction

  function automatic int unsigned issue_on(input int port, input logic [31:0] lba, input longint not_before);
    case (port)
      PORT_LOOKUP: return issue_lookup(lba, not_before);
      PORT_COMMIT: return issue_commit(lba, int'(random_range(1, 16)), int'(random_range(0, 6)), not_before);
      default: return issue_relocation(lba, not_before);
    endcase
  endfunction

  // A hitting commit or relocation writes its map bank (LBA bits [3:2]) as it
  // leaves the pipeline, and holds a request of that bank accepted exactly
  // three cycles later for one cycle.
  function automatic int hit_latency_after(int older_port, logic [31:0] older_lba, logic [31:0] lba, int gap);
    if (older_port != PORT_LOOKUP && gap == BANK_WRITE_GAP && older_lba[3:2] == lba[3:2])
      return BANK_LATENCY;
    return HIT_LATENCY;
  endfunction

  // edges from acceptance to the first edge with the response valid high
  function automatic int response_latency(int unsigned serial);
    if (!response_edge_of.exists(serial) || !accept_cycle_of.exists(serial))
      return -1;
    return int'(response_edge_of[serial] - accept_cycle_of[serial]);
  endfunction

  // Issue an older and a younger request to one LBA, gap cycles apart, and
  // wait for both responses.
  task automatic same_lba_pair(input int kind, input logic [31:0] lba, input int gap, output int unsigned older,
                               output int unsigned younger);
    longint start = cycle + 3;
    older = issue_on(pair_older[kind], lba, start);
    younger = issue_on(pair_younger[kind], lba, start + gap);
    wait_response(older, 2000);
    wait_response(younger, 2000);
  endtask

  // Fillers miss in sets of their own and wait for DRAM while the pairs run.
  // Lookups come first, then relocations and commits, so that every port
  // keeps its own entries for a pair of any kind. Returns the mask of the
  // read IDs, which are the fillers' in-flight entries.
  task automatic issue_fillers(input int count, input int window, output logic [TABLE_ENTRIES-1:0] ids);
    int lookups = TABLE_ENTRIES - 2 * PORT_ENTRIES - 2;
    int waited = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] lba = make_lba(4000 + 32 * window + i, 128 + i, i % 4);
      segment_fill(lba);
      if (i < lookups)
        void'(issue_lookup(lba));
      else if (i < lookups + PORT_ENTRIES)
        void'(issue_relocation(lba, 0, 1));
      else
        void'(issue_commit(lba, 1, 7));
    end
    while (memory.reads.size() < count && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(8);
    ids = '0;
    foreach (memory.reads[i])
      if (memory.reads[i].id < TABLE_ENTRIES)
        ids[memory.reads[i].id] = 1;
    if (memory.reads.size() != count || queued() != 0)
      fail($sformatf("%0d of %0d filler reads outstanding, %0d requests queued", memory.reads.size(), count, queued()));
  endtask

  task automatic issue_kind(input int port, input logic [31:0] lba, input longint not_before);
    case (port)
      PORT_LOOKUP: void'(issue_lookup(lba, not_before));
      PORT_COMMIT: void'(issue_commit(lba, int'(random_range(1, 256)), int'(random_range(0, 7)), not_before));
      default: void'(issue_relocation(lba, not_before));
    endcase
  endtask

  // A request of LBA x stays in its port register, and a request of x on
  // another port waits behind it. Requests of other LBAs on that second port
  // must go on at hit latency.
  localparam int HELD_OLDER = 16;
  localparam int HELD_YOUNGER = 10;
  localparam int HELD_SPACING = 4;
  localparam int HELD_WINDOW = 300;
  localparam int HELD_SETTLE = 40;
  localparam int HELD_JOURNAL_COMMITS = 150;
  int held_cases = 0;
  int held_slow = 0;
  string first_held_slow = "";

  // LBAs of one round, each in a set of its own
  function automatic logic [31:0] held_lba(int round, int index);
    return make_lba(5200 + round, (32 * round + index) % 256, index % 4);
  endfunction

  // last accepted request among the serials
  function automatic int unsigned last_accepted(int unsigned serials[$]);
    int unsigned last = 0;
    foreach (serials[i])
      if (accept_cycle_of.exists(serials[i]))
        if (last == 0 || accept_cycle_of[serials[i]] >= accept_cycle_of[last])
          last = serials[i];
    return last;
  endfunction

  // Wait until no request among the serials has been accepted for a while
  // and the port's ready is low.
  task automatic wait_port_full(input int port, input int unsigned serials[$], output bit full);
    int still = 0;
    int waited = 0;
    int last = -1;
    while ((still < HELD_SETTLE || port_ready(port)) && waited < 4000) begin
      int count = 0;
      @(posedge core_clk);
      waited++;
      foreach (serials[i])
        count += accept_cycle_of.exists(serials[i]);
      if (count != last) begin
        last = count;
        still = 0;
      end
      else
        still++;
    end
    full = !port_ready(port);
  endtask

  function automatic int unsigned issue_held_younger(int port, logic [31:0] lba, int stream, longint not_before);
    case (port)
      PORT_LOOKUP: return issue_lookup(lba, not_before);
      PORT_COMMIT: return issue_commit(lba, 8, stream, not_before);
      default: return issue_relocation(lba, not_before);
    endcase
  endfunction

  // One case. The older port is held by its response ready (the response
  // register, four queued responses and both port register slots full), or,
  // for commits and relocations, by a full journal.
  task automatic held_request_case(input int older_port, input int younger_port, input bit journal_full, input int round);
    string holder = "its response queue";
    string name;
    logic [31:0] lbas[$];
    int unsigned older[$];
    int unsigned held;
    int unsigned waiting;
    int unsigned others[HELD_YOUNGER];
    logic [31:0] lba;
    int stream = round % 8;
    int answered = 0;
    int low = 1000;
    int high = 0;
    string first_off = "";
    int waited = 0;
    int judged_after = 0;
    bit full;
    if (journal_full)
      holder = "a full journal";
    name = $sformatf("%s held by %s, %s of its LBA waits", port_name(older_port), holder, port_name(younger_port));

    // every LBA of the round in the cache
    for (int i = 0; i < HELD_OLDER + HELD_YOUNGER + 3; i++) begin
      lbas.push_back(held_lba(round, i));
      segment_fill(lbas[i]);
      void'(issue_lookup(lbas[i]));
    end
    wait_idle();
    wait_memory_quiet();

    // hold the older port
    if (!journal_full) begin
      hold_response_ready[older_port] = 1;
      for (int i = 0; i < HELD_OLDER; i++)
        case (older_port)
          PORT_LOOKUP: older.push_back(issue_lookup(lbas[i]));
          PORT_COMMIT: older.push_back(issue_commit(lbas[i], 8, i % 8));
          default: older.push_back(issue_relocation(lbas[i]));
        endcase
      wait_port_full(older_port, older, full);
    end
    else begin
      int unsigned commits[$];
      int beats = int'(worlds[0].journal_beats);
      firmware_on = 0;
      while (32'(journal_next) != worlds[0].settled_register(REG_JOURNAL_WRITE)) begin
        @(posedge core_clk);
        if (++waited > 2000) begin
          fail($sformatf("%s: journal beats still open after %0d cycles", name, waited));
          return;
        end
      end
      ring_write(REG_JOURNAL_READ, 32'((journal_next + 1) % beats));
      for (int i = 0; i < HELD_JOURNAL_COMMITS; i++)
        commits.push_back(issue_commit(lbas[i % HELD_OLDER], 8, i % 8));
      wait_port_full(PORT_COMMIT, commits, full);
      if (older_port == PORT_COMMIT)
        older = commits;
      else begin
        older.push_back(issue_relocation(lbas[HELD_OLDER + HELD_YOUNGER + 1]));
        wait_accepted(older[0], 200);
        wait_cycles(HELD_SETTLE);
      end
    end
    held = last_accepted(older);
    if (!full || held == 0 || response_of.exists(held)) begin
      fail($sformatf("%s: no %s held in its port register", name, port_name(older_port)));
      return;
    end
    lba = requests.by_serial[held].data[31:0];
    if (older_port == PORT_COMMIT)
      stream = int'(requests.by_serial[held].data[42:40]);

    // the request of the held LBA, then others on its port
    waiting = issue_held_younger(younger_port, lba, stream, 0);
    wait_accepted(waiting, 200);
    wait_cycles(10);
    for (int i = 0; i < HELD_YOUNGER; i++) begin
      longint not_before = younger_port == PORT_LOOKUP ? 0 : cycle + 2 + HELD_SPACING * i;
      others[i] = issue_held_younger(younger_port, lbas[HELD_OLDER + i], (stream + 1 + i % 7) % 8, not_before);
    end

    // Commits to one stream, and requests of one port to one LBA, keep
    // their order; the model sees a swap in the values.
    if (younger_port == PORT_COMMIT)
      void'(issue_commit(lbas[HELD_OLDER + HELD_YOUNGER], 8, stream));
    void'(issue_held_younger(younger_port, lba, (stream + 3) % 8, 0));

    // judge the others while the held request stays
    while (judged_after < HELD_WINDOW) begin
      bit all = 1;
      foreach (others[i])
        if (!response_of.exists(others[i]))
          all = 0;
      if (all)
        break;
      @(posedge core_clk);
      judged_after++;
    end
    foreach (others[i]) begin
      string why = "";
      if (!accept_cycle_of.exists(others[i]))
        why = $sformatf("not accepted within %0d cycles", HELD_WINDOW);
      else if (!response_of.exists(others[i]))
        why = $sformatf("accepted, not answered within %0d cycles", HELD_WINDOW);
      else begin
        int latency = response_latency(others[i]);
        answered++;
        if (latency < low)
          low = latency;
        if (latency > high)
          high = latency;
        if (latency != HIT_LATENCY)
          why = $sformatf("answered after %0d edges, expected %0d", latency, HIT_LATENCY);
      end
      if (why != "" && first_off == "")
        first_off = $sformatf("%s of LBA %08h behind the waiting %s of LBA %08h: %s", port_name(younger_port),
                              requests.by_serial[others[i]].data[31:0], port_name(younger_port), lba, why);
    end
    if (response_of.exists(held))
      fail($sformatf("%s: the held %s of LBA %08h was let go before the judgement", name, port_name(older_port), lba));
    held_cases++;
    if (first_off != "") begin
      held_slow++;
      if (first_held_slow == "")
        first_held_slow = $sformatf("%s: %s", name, first_off);
    end
    if (answered == 0)
      progress($sformatf("%s: none of %0d %s requests of other LBAs answered", name, HELD_YOUNGER, port_name(younger_port)));
    else
      progress($sformatf("%s: %0d of %0d %s requests of other LBAs answered after %0d to %0d edges", name, answered,
                         HELD_YOUNGER, port_name(younger_port), low, high));

    // let the older port go
    hold_response_ready[older_port] = 0;
    firmware_on = 1;
    wait_idle();
    void'(issue_lookup(lba));
    wait_idle();
  endtask

  task automatic test_hazards();
    int iteration = 0;
    int serials[$];
    string late_pairs = "";
    string late_banks = "";
    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(96 * n), 96);
    memory.set_latency(20, 20, 6, 12);
    firmware_on = 1;

    progress("fill interlock around the miss and around the fill");
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 3; b++)
        for (int relation = 0; relation < 3; relation++) begin
          int a_port = a == 0 ? PORT_LOOKUP : PORT_COMMIT;
          for (int offset = 0; offset <= 6; offset++)
            hazard_case(a_port, b, relation, 0, offset, iteration++);
          for (int offset = -6; offset <= 6; offset++)
            hazard_case(a_port, b, relation, 1, offset, iteration++);
        end
    progress($sformatf("%0d hazard cases", iteration));

    progress("repeated lookups of one LBA");
    begin
      logic [31:0] lba = make_lba(3000, 77, 1);
      segment_fill(lba);
      void'(issue_lookup(lba));
      wait_idle();
      measure_begin();
      for (int i = 0; i < 64; i++)
        void'(issue_lookup(lba));
      wait_idle();
      measuring = 0;
      if (cycles_per_op(PORT_LOOKUP) != 1.0 || worst_hit_latency != 5 || best_hit_latency != 5)
        fail($sformatf("repeated lookups: %.3f cycles each, latency %0d to %0d, expected 1 and 5", cycles_per_op(PORT_LOOKUP),
                       best_hit_latency, worst_hit_latency));
      for (int i = 0; i < 64; i++) begin
        void'(issue_lookup(lba));
        if (i % 16 == 5)
          void'(issue_commit(lba, int'(random_range(1, 256)), i % 8));
      end
      wait_idle();
    end

    progress("lone lookup miss");
    begin
      logic [31:0] lba = make_lba(3050, 201, 2);
      segment_fill(lba);
      wait_memory_quiet();
      wait_cycles(4);
      measure_begin();
      void'(issue_lookup(lba));
      wait_idle();
      measuring = 0;
      progress($sformatf("miss latency %0d cycles", worst_hit_latency));
      if (worst_hit_latency > 5 + memory.read_latency_max + 10)
        fail($sformatf("lone miss took %0d cycles with a DRAM read latency of %0d", worst_hit_latency,
                       memory.read_latency_max));
    end

    progress("commit in its port register against a lookup on the other port");
    for (int k = -1; k <= 4; k++) begin
      logic [31:0] first = make_lba(3100 + k, 90 + k, 0);
      logic [31:0] second = make_lba(3100 + k, 90 + k, 2);
      longint start;
      segment_fill(first);
      void'(issue_lookup(first));
      void'(issue_lookup(second));
      wait_idle();
      start = cycle + 3;
      void'(issue_commit(first, 16, 1, start));
      void'(issue_commit(second, 16, 2, start + 1));
      void'(issue_lookup(second, start + 1 + k));
      void'(issue_lookup(second, start + 2 + k));
      wait_idle();
    end

    progress("relocation and commit to one LBA in either order");
    for (int order = 0; order < 4; order++) begin
      logic [31:0] lba = make_lba(3200 + order, 120 + order, 3);
      longint start;
      int unsigned commit_serial;
      segment_fill(lba);
      void'(issue_lookup(lba));
      wait_idle();
      start = cycle + 3;
      case (order)
        0: begin
          commit_serial = issue_commit(lba, 40, 3, start);
          void'(issue_relocation(lba, start + 2));
        end
        1: begin
          void'(issue_relocation(lba, start));
          void'(issue_commit(lba, 40, 3, start + 2));
        end
        2: begin
          void'(issue_relocation(lba, start));
          void'(issue_commit(lba, 40, 3, start));
          void'(issue_lookup(lba, start + 1));
        end
        default: begin
          commit_serial = issue_commit(lba, 40, 3, start);
          wait_response(commit_serial);
          void'(issue_relocation(lba));
        end
      endcase
      wait_idle();
      void'(issue_lookup(lba));
      wait_idle();
    end

    // Relations: same segment, same bank in another set, then the three other
    // banks. Both LBAs are cached first, so both requests hit.
    progress("commit or relocation then lookup of another LBA, three cycles apart");
    begin
      int older_ports[2] = '{PORT_COMMIT, PORT_RELOCATION};
      string relation_names[5] = '{"same segment", "same bank", "bank + 1", "bank + 2", "bank + 3"};
      int cases = 0;
      int wrong = 0;
      string first_wrong = "";
      foreach (older_ports[o])
        for (int relation = 0; relation < 5; relation++) begin
          int low = 1000;
          int high = 0;
          int expected = 0;
          for (int bank = 0; bank < 4; bank++) begin
            int set = 232 + bank;
            logic [31:0] first = make_lba(3500 + cases, set, cases % 4);
            logic [31:0] second;
            int unsigned older;
            int unsigned younger;
            int latency;
            longint start;
            case (relation)
              0: second = make_lba(3500 + cases, set, (cases + 1) % 4);
              1: second = make_lba(3500 + cases, set + 4, cases % 4);
              default: second = make_lba(3500 + cases, 232 + (bank + relation - 1) % 4, (cases + 2) % 4);
            endcase
            expected = hit_latency_after(older_ports[o], first, second, BANK_WRITE_GAP);

            // cache both segments
            segment_fill(first);
            if (relation != 0)
              segment_fill(second);
            void'(issue_lookup(first));
            void'(issue_lookup(second));
            wait_idle();
            wait_memory_quiet();

            // issue the pair
            start = cycle + 3;
            older = issue_on(older_ports[o], first, start);
            younger = issue_lookup(second, start + BANK_WRITE_GAP);
            wait_response(older, 2000);
            wait_response(younger, 2000);
            latency = response_latency(younger);
            cases++;
            if (accept_cycle_of[younger] - accept_cycle_of[older] != BANK_WRITE_GAP)
              fail($sformatf("%s then lookup, %s: accepted %0d cycles apart, issued %0d apart", port_name(older_ports[o]),
                             relation_names[relation], accept_cycle_of[younger] - accept_cycle_of[older], BANK_WRITE_GAP));
            else if (response_latency(older) != HIT_LATENCY)
              fail($sformatf("%s then lookup, %s: older response after %0d edges, so it did not hit",
                             port_name(older_ports[o]), relation_names[relation], response_latency(older)));
            else if (latency != expected) begin
              wrong++;
              if (first_wrong == "")
                first_wrong = $sformatf("%s of LBA %0h then lookup of LBA %0h (%s): lookup response after %0d edges, expected %0d",
                                        port_name(older_ports[o]), first, second, relation_names[relation], latency,
                                        expected);
            end
            if (latency < low)
              low = latency;
            if (latency > high)
              high = latency;
            wait_cycles(2);
          end
          progress($sformatf("%s then lookup, %s: lookup after %0d to %0d edges, expected %0d", port_name(older_ports[o]),
                             relation_names[relation], low, high, expected));
        end
      if (wrong != 0)
        late_banks = $sformatf("lookup three cycles after a hitting write off its bank latency in %0d of %0d pairs, first: %s",
                               wrong, cases, first_wrong);
    end

    // Every window holds the fillers' fills in DRAM for 600 cycles while
    // twenty pairs run, so the pairs see no fill return. A late pair fails
    // the run only at its end, so that the later phases still run.
    progress("same-LBA pairs that hit, with 0 to 22 requests waiting for DRAM");
    begin
      logic [31:0] lba = make_lba(3300, 210, 1);
      int younger_low[PAIR_KINDS][PAIR_GAPS];
      int younger_high[PAIR_KINDS][PAIR_GAPS];
      int older_low[PAIR_KINDS][PAIR_GAPS];
      int older_high[PAIR_KINDS][PAIR_GAPS];
      logic [TABLE_ENTRIES-1:0] slow_windows[PAIR_KINDS][PAIR_GAPS];
      int lowest_entries = 0;
      int windows = 0;
      int pairs = 0;
      int slow = 0;
      string first_slow = "";
      for (int kind = 0; kind < PAIR_KINDS; kind++)
        for (int gap = 0; gap < PAIR_GAPS; gap++) begin
          younger_low[kind][gap] = 1000;
          younger_high[kind][gap] = 0;
          older_low[kind][gap] = 1000;
          older_high[kind][gap] = 0;
          slow_windows[kind][gap] = '0;
        end
      segment_fill(lba);
      void'(issue_lookup(lba));
      wait_idle();
      memory.set_latency(600, 600, 6, 12);
      for (int count = 0; count <= TABLE_ENTRIES - 2; count++) begin
        logic [TABLE_ENTRIES-1:0] ids;
        issue_fillers(count, windows, ids);
        windows++;
        if (ids == TABLE_ENTRIES'((longint'(1) << count) - 1))
          lowest_entries++;
        for (int kind = 0; kind < PAIR_KINDS; kind++)
          for (int gap = 1; gap <= PAIR_GAPS; gap++) begin
            int unsigned older;
            int unsigned younger;
            int older_latency;
            int younger_latency;
            int expected = hit_latency_after(pair_older[kind], lba, lba, gap);
            int spacing;
            if (memory.reads.size() != count) begin
              fail($sformatf("filler fills returned during the %s pairs with %0d fillers", pair_name(kind), count));
              break;
            end
            same_lba_pair(kind, lba, gap, older, younger);
            older_latency = response_latency(older);
            younger_latency = response_latency(younger);
            spacing = int'(accept_cycle_of[younger] - accept_cycle_of[older]);
            pairs++;
            if (spacing != gap)
              fail($sformatf("%s pair accepted %0d cycles apart, issued %0d apart", pair_name(kind), spacing, gap));
            else if (younger_latency != expected) begin
              slow++;
              slow_windows[kind][gap - 1][count] = 1;
              if (first_slow == "")
                first_slow = $sformatf("%s pair %0d cycles apart with %0d requests waiting for DRAM: younger response after %0d edges, expected %0d, older after %0d",
                                       pair_name(kind), gap, count, younger_latency, expected, older_latency);
            end
            if (younger_latency < younger_low[kind][gap - 1])
              younger_low[kind][gap - 1] = younger_latency;
            if (younger_latency > younger_high[kind][gap - 1])
              younger_high[kind][gap - 1] = younger_latency;
            if (older_latency < older_low[kind][gap - 1])
              older_low[kind][gap - 1] = older_latency;
            if (older_latency > older_high[kind][gap - 1])
              older_high[kind][gap - 1] = older_latency;
            wait_cycles(2);
          end
        wait_idle();
      end

      // print the figures of each kind and gap
      for (int kind = 0; kind < PAIR_KINDS; kind++)
        for (int gap = 0; gap < PAIR_GAPS; gap++) begin
          string line = $sformatf("%s %0d cycles apart: older %0d to %0d edges, younger %0d to %0d", pair_name(kind), gap + 1,
                                  older_low[kind][gap], older_high[kind][gap], younger_low[kind][gap],
                                  younger_high[kind][gap]);
          if (slow_windows[kind][gap] != '0)
            line = $sformatf("%s, younger off with fillers %06h", line, slow_windows[kind][gap]);
          progress(line);
        end
      progress($sformatf("fillers held the lowest entries in %0d of %0d windows", lowest_entries, windows));
      if (slow != 0)
        late_pairs = $sformatf("younger same-LBA response off its hit latency in %0d of %0d pairs, first: %s", slow, pairs,
                               first_slow);
    end

    progress("younger request behind an older one that misses");
    memory.set_latency(30, 60, 6, 12);
    begin
      int worst = 0;
      int best = 1000;
      int cases = 0;
      int late = 0;
      string first_late = "";
      for (int kind = 0; kind < PAIR_KINDS; kind++)
        for (int gap = 1; gap <= 6; gap++) begin
          logic [31:0] lba = make_lba(4900 + cases, 160 + cases % 16, cases % 4);
          int unsigned older;
          int unsigned younger;
          int distance;
          segment_fill(lba);
          same_lba_pair(kind, lba, gap, older, younger);
          distance = int'(response_edge_of[younger] - response_edge_of[older]);
          if (response_latency(older) <= HIT_LATENCY)
            fail($sformatf("%s pair %0d cycles apart: older did not miss", pair_name(kind), gap));
          if (distance > WAIT_LATENCY) begin
            late++;
            if (first_late == "")
              first_late = $sformatf("%s pair %0d cycles apart, younger %0d edges after the older", pair_name(kind), gap,
                                     distance);
          end
          if (distance > worst)
            worst = distance;
          if (distance < best)
            best = distance;
          cases++;
          wait_idle();
        end
      progress($sformatf("behind a miss, the younger response came %0d to %0d edges after the older's in %0d cases",
                         best, worst, cases));
      if (late != 0)
        fail($sformatf("younger response more than %0d edges after a missing older one's in %0d of %0d cases, first: %s",
                       WAIT_LATENCY, late, cases, first_late));
    end

    progress("response valid with its ready held low");
    memory.set_latency(20, 20, 6, 12);
    for (int port = 0; port < 3; port++)
      for (int round = 0; round < 4; round++) begin
        logic [31:0] lba = make_lba(3400 + round, 220 + port, round);
        int unsigned first;
        int waited = 0;
        segment_fill(lba);
        void'(issue_lookup(lba));
        wait_idle();
        hold_response_ready[port] = 1;
        wait_cycles(2);
        first = issue_on(port, lba, cycle + 2);
        if (round % 2 == 1)
          void'(issue_on(port, lba, cycle + 4));
        wait_accepted(first, 100);
        while (!response_waiting[port] && waited < 40) begin
          @(posedge core_clk);
          #(drive_delay);
          waited++;
        end
        if (!response_waiting[port])
          fail($sformatf("%s response valid not raised within 40 cycles of acceptance while its ready was low",
                         port_name(port)));
        else if (first_valid_edge[port] - accept_cycle_of[first] != HIT_LATENCY)
          fail($sformatf("%s response valid first high %0d edges after acceptance with its ready low, expected %0d",
                         port_name(port), first_valid_edge[port] - accept_cycle_of[first], HIT_LATENCY));
        wait_cycles(int'(random_range(0, 3)));
        hold_response_ready[port] = 0;
        wait_idle();
      end

    progress("requests of other LBAs beside one that waits for a held request of its LBA");
    begin
      int pairs[6][2] = '{'{PORT_COMMIT, PORT_LOOKUP}, '{PORT_COMMIT, PORT_RELOCATION}, '{PORT_LOOKUP, PORT_COMMIT},
                          '{PORT_LOOKUP, PORT_RELOCATION}, '{PORT_RELOCATION, PORT_LOOKUP}, '{PORT_RELOCATION, PORT_COMMIT}};
      int round = 0;
      foreach (pairs[i])
        held_request_case(pairs[i][0], pairs[i][1], 0, round++);
      held_request_case(PORT_COMMIT, PORT_LOOKUP, 1, round++);
      held_request_case(PORT_RELOCATION, PORT_LOOKUP, 1, round++);
    end

    firmware_on = 0;
    flush();
    if (late_pairs != "")
      fail(late_pairs);
    if (late_banks != "")
      fail(late_banks);
    if (held_slow != 0)
      fail($sformatf("requests of other LBAs held up beside a waiting request in %0d of %0d cases, first: %s", held_slow,
                     held_cases, first_held_slow));
  endtask

  // Map tables beside the first
  localparam logic [39:0] SECOND_MAP_BASE = 40'h20_0400_0000;
  localparam logic [39:0] THIRD_MAP_BASE = 40'h10_0400_0000;
  localparam int MOVED_LBAS = 30;

  function automatic void table_fill(logic [39:0] base, logic [31:0] lba, logic [46:0] entry);
    logic [39:0] address = base + {lba, 3'b000};
    memory.write64(address, {17'd0, entry});
    foreach (worlds[w])
      worlds[w].dram_write(address, {17'd0, entry});
  endfunction

  // An entry that differs from the LBA's entry in every other table
  function automatic void table_fill_other(logic [39:0] base, logic [31:0] lba);
    logic [46:0] entry;
    do
      entry = random_outside_entry();
    while (entry == memory.read64(MAP_BASE + {lba, 3'b000}) || entry == memory.read64(SECOND_MAP_BASE + {lba, 3'b000})
           || entry == memory.read64(THIRD_MAP_BASE + {lba, 3'b000}));
    table_fill(base, lba, entry);
  endfunction

  // Compare every entry of the LBAs' segments in each table with the model.
  // The current table holds the model's map, and the others what they held
  // when the base moved off them.
  function automatic void check_tables(logic [31:0] lbas[$]);
    logic [39:0] bases[3] = '{MAP_BASE, SECOND_MAP_BASE, THIRD_MAP_BASE};
    l2p_model model = worlds[0];
    foreach (bases[b])
      foreach (lbas[i])
        for (int k = 0; k < 4; k++) begin
          logic [31:0] lba = {lbas[i][31:2], 2'(k)};
          logic [39:0] address = bases[b] + {lba, 3'b000};
          logic [63:0] expected = bases[b] == model.map_base ? {17'd0, model.map_get(lba)} : model.dram_read(address);
          if (memory.read64(address) != expected) begin
            fail($sformatf("table at %010h: entry of LBA %08h is %016h, expected %016h", bases[b], lba,
                           memory.read64(address), expected));
            return;
          end
        end
  endfunction

  task automatic move_map_base(input logic [39:0] base, input bit low, input bit high);
    if (low)
      ring_write_check(REG_MAP_BASE_LO, base[31:0]);
    if (high)
      ring_write_check(REG_MAP_BASE_HI, {24'd0, base[39:32]});
    progress($sformatf("MAP_BASE at %010h", base));
  endtask

  // Requests of LBAs that were cached when the base moved. A third of them
  // are committed, a third relocated and a third looked up, and then all are
  // looked up with a neighbour in the segment.
  task automatic resident_requests(input logic [31:0] lbas[$]);
    foreach (lbas[i])
      case (i % 3)
        0: void'(issue_lookup(lbas[i]));
        1: void'(issue_commit(lbas[i], int'(random_range(1, 256)), i % 8));
        default: void'(issue_relocation(lbas[i]));
      endcase
    wait_idle();
    foreach (lbas[i]) begin
      void'(issue_lookup(lbas[i]));
      void'(issue_lookup(lbas[i] ^ 32'd1));
    end
    wait_idle();
  endtask

  task automatic test_map_base_move();
    logic [31:0] lbas[$];
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(800 + 10 * n), 8);
    for (int i = 0; i < MOVED_LBAS; i++) begin
      logic [31:0] lba = make_lba(990 + i, 8 * i + 5, i % 4);
      lbas.push_back(lba);
      segment_fill(lba);
      for (int k = 0; k < 4; k++) begin
        table_fill_other(SECOND_MAP_BASE, {lba[31:2], 2'(k)});
        table_fill_other(THIRD_MAP_BASE, {lba[31:2], 2'(k)});
      end
    end

    progress($sformatf("%0d LBAs of different segments looked up and committed", MOVED_LBAS));
    firmware_on = 1;
    foreach (lbas[i])
      void'(issue_lookup(lbas[i]));
    wait_idle();
    foreach (lbas[i])
      void'(issue_commit(lbas[i], int'(random_range(1, 256)), i % 8));
    wait_idle();
    firmware_on = 0;
    flush();

    progress("map base moved to a second table after the flush");
    move_map_base(SECOND_MAP_BASE, 1, 1);
    firmware_on = 1;
    resident_requests(lbas);
    firmware_on = 0;
    flush();
    check_tables(lbas);

    progress("map base moved by MAP_BASE_HI alone");
    move_map_base(THIRD_MAP_BASE, 0, 1);
    firmware_on = 1;
    resident_requests(lbas);
    firmware_on = 0;
    flush();
    check_tables(lbas);

    progress("map base back to the first table by MAP_BASE_LO alone");
    move_map_base(MAP_BASE, 1, 0);
    foreach (lbas[i])
      void'(issue_lookup(lbas[i]));
    wait_idle();
    flush();
    check_tables(lbas);
  endtask

  task automatic test_pages();
    logic [31:0] status;
    configure();
    memory.set_latency(8, 30, 4, 16);
    for (int lba = 0; lba < 256; lba++) begin
      map_fill(32'(lba), random_outside_entry());
      void'(issue_lookup(32'(lba)));
    end
    wait_idle();
    firmware_on = 1;

    progress("full pages of 256-unit commits on eight streams in turn");
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(8 * n), 4);
    measure_begin();
    for (int i = 0; i < 128; i++)
      void'(issue_commit(32'(i), 256, i % 8));
    wait_idle();
    measuring = 0;
    progress($sformatf("%0d commits at %.3f cycles each", measure_count[PORT_COMMIT], cycles_per_op(PORT_COMMIT)));
    if (cycles_per_op(PORT_COMMIT) > 2.0)
      fail($sformatf("256-unit commits took %.3f cycles each", cycles_per_op(PORT_COMMIT)));
    ring_check(REG_RUN_STATUS);

    progress("run ends without a next run");
    void'(issue_commit(200, 256, 0));
    void'(issue_commit(201, 10, 0));
    wait_idle();
    ring_check(REG_RUN_STATUS);

    progress("runs given while the stream waits");
    give_run(0, WINDOW + 28'd100, 2);
    ring_check(REG_RUN_STATUS);
    void'(issue_commit(202, 100, 0));
    wait_idle();
    ring_check(REG_RUN_STATUS);
    give_run(1, WINDOW + 28'd110, 1);
    give_run(1, WINDOW + 28'd120, 3);
    void'(issue_commit(203, 100, 1));
    wait_idle();
    ring_check(REG_RUN_STATUS);

    progress("spills within a run and at its last page");
    give_run(2, WINDOW + 28'd130, 2);
    for (int i = 0; i < 12; i++)
      void'(issue_commit(32'(204 + i), 200, 2));
    wait_idle();
    give_run(2, WINDOW + 28'd140, 2);
    for (int i = 0; i < 6; i++)
      void'(issue_commit(32'(216 + i), 200, 2));
    wait_idle();
    give_run(3, WINDOW + 28'd150, 1);
    for (int i = 0; i < 4; i++)
      void'(issue_commit(32'(222 + i), 230, 3));
    wait_idle();
    give_run(3, WINDOW + 28'd152, 1);
    ring_check(REG_RUN_STATUS);
    for (int i = 4; i < 7; i++)
      void'(issue_commit(32'(222 + i), 230, 3));
    wait_idle();
    ring_check(REG_RUN_STATUS);

    progress("page closed by its 32nd header record");
    give_run(4, WINDOW + 28'd160, 2);
    for (int i = 0; i < 40; i++)
      void'(issue_commit(32'(i), 1 + i % 3, 4));
    wait_idle();

    progress("page closed at exactly 1,024 units with a partial group");
    give_run(5, WINDOW + 28'd170, 2);
    void'(issue_commit(40, 256, 5));
    void'(issue_commit(41, 256, 5));
    void'(issue_commit(42, 256, 5));
    void'(issue_commit(43, 128, 5));
    void'(issue_commit(44, 128, 5));
    void'(issue_commit(45, 64, 5));
    wait_idle();

    progress("flush with open pages and partial groups");
    give_run(6, WINDOW + 28'd180, 3);
    give_run(7, WINDOW + 28'd190, 3);
    for (int i = 0; i < 7; i++)
      void'(issue_commit(32'(50 + i), int'(random_range(1, 256)), 6 + i % 2));
    wait_idle();
    firmware_on = 0;
    flush();
    ring_check(REG_RUN_STATUS);

    progress("commits after the flush open the next page");
    firmware_on = 1;
    for (int i = 0; i < 9; i++)
      void'(issue_commit(32'(60 + i), 50, 5 + i % 3));
    wait_idle();
    firmware_on = 0;
    flush();
    check_counters(16);

    // Every earlier commit found a mapped entry, so these are the only ones
    // whose credit is not paired with a debit.
    progress("commits to unmapped LBAs, then a relocation of one");
    firmware_on = 1;
    give_run(0, WINDOW + 28'd600, 3);
    wait_cycles(8);
    for (int i = 0; i < 6; i++)
      map_fill(make_lba(700, 40 + i, i % 4), 47'd0);
    for (int i = 0; i < 6; i++)
      void'(issue_commit(make_lba(700, 40 + i, i % 4), 100 + 30 * i, 0));
    wait_idle();
    check_counter_range(100, 4);
    check_counter_range(600, 3);
    void'(issue_relocation(make_lba(700, 42, 2)));
    wait_idle();
    check_counter_range(600, 3);
    check_counter_range(int'(worlds[0].map_get(make_lba(700, 42, 2)) & 47'hfff_ffff) - int'(WINDOW), 2);
    firmware_on = 0;
    flush();
    read_status(status);
    test_map_base_move();
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] pointer;
    int unsigned serial;
    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(40 * n), 40);
    memory.set_latency(6, 10, 6, 12);

    for (int i = 0; i < 8; i++) begin
      segment_fill(make_lba(520 + i, 30 + i, 0));
      segment_fill(make_lba(530 + i, 40 + i, 0));
      segment_fill(make_lba(550 + i, 70 + i, 0));
      segment_fill(make_lba(560 + i, 80 + i, 0));
      segment_fill(make_lba(570 + i, 90 + i, 0));
    end
    segment_fill(make_lba(546, 61, 0));
    segment_fill(make_lba(547, 62, 0));
    segment_fill(make_lba(555, 75, 0));
    segment_fill(make_lba(565, 85, 0));

    progress("failed fills");
    for (int i = 0; i < 4; i++) begin
      map_fill(make_lba(500, 10, i), random_outside_entry());
      map_fill(make_lba(501, 11, i), random_outside_entry());
      map_fill(make_lba(502, 12, i), random_outside_entry());
    end
    begin
      logic [31:0] lba = make_lba(500, 10, 1);
      memory.fail_reads(segment_address(lba), 1);
      void'(issue(PORT_LOOKUP, lookup_request(lba), 0, 1));
      void'(issue_lookup(lba));
      wait_idle();
      lba = make_lba(501, 11, 2);
      memory.fail_reads(segment_address(lba), 1);
      void'(issue_commit(lba, 77, 0, 0, 1));
      void'(issue_lookup(lba ^ 32'd1));
      wait_idle();
      void'(issue_lookup(lba));
      wait_idle();
      lba = make_lba(502, 12, 3);
      memory.fail_reads(segment_address(lba), 1);
      void'(issue(PORT_RELOCATION, relocation_request(lba, 0, 0, GC_PAGES, 0, 1), 0, 1));
      wait_idle();
      void'(issue_relocation(lba));
      wait_idle();
    end

    progress("writeback failing twice");
    begin
      logic [31:0] dirty = make_lba(510, 20, 0);
      segment_fill(dirty);
      segment_fill(make_lba(511, 20, 0));
      void'(issue_commit(dirty, 30, 1));
      wait_idle();
      memory.fail_writes(segment_address(dirty), 2);
      void'(issue_lookup(make_lba(511, 20, 0)));
      wait_idle();
      wait_memory_quiet();
      void'(issue_lookup(dirty));
      wait_idle();
    end

    progress("header beat failing three times");
    give_run(2, WINDOW + 28'd400, 2);
    memory.fail_writes(HEADER_BASE + {WINDOW + 28'd400, 8'd0}, 3);
    for (int i = 0; i < 4; i++)
      void'(issue_commit(make_lba(520 + i, 30 + i, 0), 256, 2));
    wait_idle();
    wait_memory_quiet();

    progress("journal beat failing twice");
    firmware_on = 1;
    wait_cycles(200);
    memory.fail_writes(JOURNAL_BASE + 40'(journal_next) * 32, 2);
    for (int i = 0; i < 8; i++)
      void'(issue_commit(make_lba(530 + i, 40 + i, 1), 20, 3));
    wait_idle();
    wait_memory_quiet();
    firmware_on = 0;
    flush();

    progress("writeback failing four times");
    begin
      logic [31:0] victim = make_lba(540, 50, 0);
      logic [31:0] other = make_lba(541, 51, 1);
      logic [31:0] evicting = make_lba(542, 50, 0);
      segment_fill(victim);
      segment_fill(other);
      segment_fill(evicting);
      segment_fill(make_lba(543, 51, 1));
      segment_fill(make_lba(544, 60, 2));
      segment_fill(make_lba(545, 50, 2));
      void'(issue_commit(victim, 30, 1));
      void'(issue_commit(other, 30, 1));
      wait_idle();
      memory.set_latency(4, 6, 20, 24);
      memory.fail_writes(segment_address(victim), 4);
      void'(issue_lookup(evicting));
      wait_idle();
      wait_status(STATUS_STICKY_ERROR, 1);
      foreach (worlds[w])
        worlds[w].sticky_error = 1;
      progress("sticky error set");
      void'(issue_commit(make_lba(546, 61, 0), 10, 1));
      void'(issue_relocation(other));
      void'(issue_commit(32'hffff_ffff, 10, 1));
      wait_idle();
      void'(issue_lookup(victim, 0, 1));
      wait_idle();
      void'(issue_lookup(evicting));
      void'(issue_lookup(other));
      wait_idle();
      void'(issue_lookup(make_lba(543, 51, 1), 0, 1));
      wait_idle();
      void'(issue_lookup(make_lba(544, 60, 2)));
      wait_idle();
      void'(issue_lookup(make_lba(545, 50, 2)));
      void'(issue_lookup(32'hffff_ffff));
      wait_idle();
      ring_check(REG_STATUS);
      memory.set_latency(6, 10, 6, 12);
    end

    progress("core reset clears the sticky error");
    core_reset();
    configure();
    ring_check(REG_STATUS);
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(500 + 20 * n), 20);
    void'(issue_lookup(make_lba(540, 50, 0)));
    void'(issue_commit(make_lba(547, 62, 0), 10, 1));
    wait_idle();

    progress("journal beat failing four times");
    memory.fail_writes(JOURNAL_BASE, 4);
    for (int i = 0; i < 4; i++)
      void'(issue_commit(make_lba(550 + i, 70 + i, 0), 20, 4));
    wait_idle();
    wait_status(STATUS_STICKY_ERROR, 1);
    foreach (worlds[w])
      worlds[w].sticky_error = 1;
    ring_read(REG_JOURNAL_WRITE, pointer);
    if (pointer[15:0] != 0)
      fail($sformatf("JOURNAL_WRITE moved to %0d past a beat that was not written", pointer[15:0]));
    void'(issue_commit(make_lba(555, 75, 0), 10, 4));
    wait_idle();
    core_reset();
    configure();

    progress("header beat failing four times");
    give_run(5, WINDOW + 28'd700, 2);
    memory.fail_writes(HEADER_BASE + {WINDOW + 28'd700, 8'd0}, 4);
    for (int i = 0; i < 4; i++)
      void'(issue_commit(make_lba(560 + i, 80 + i, 0), 256, 5));
    wait_idle();
    wait_status(STATUS_STICKY_ERROR, 1);
    foreach (worlds[w])
      worlds[w].sticky_error = 1;
    serial = issue_commit(make_lba(565, 85, 0), 10, 5);
    void'(issue_lookup(make_lba(560, 80, 0)));
    wait_idle();
    core_reset();
    configure();
    give_run(6, WINDOW + 28'd720, 4);
    for (int i = 0; i < 6; i++)
      void'(issue_commit(make_lba(570 + i, 90 + i, 0), 100, 6));
    wait_idle();
    flush();
    read_status(status);
    if (status[STATUS_STICKY_ERROR])
      fail("sticky error set after a clean run");
    if (writes_given_up != 3)
      fail($sformatf("%0d writes failed four times, expected 3", writes_given_up));

    // Every beat fails more often than the block retries, so each of the eight
    // buffer slots must give up on its own beat after the fourth failure.
    progress("header and journal beats failing five times, all slots busy");
    core_reset();
    configure();
    for (int n = 0; n < 4; n++)
      give_run(n, WINDOW + 28'(800 + 10 * n), 4);
    firmware_on = 1;
    memory.set_latency(6, 10, 30, 34);
    memory.fail_every_write(5);
    begin
      int given_up_before = writes_given_up;
      int beats;
      for (int i = 0; i < 24; i++)
        void'(issue_commit(make_lba(580 + i, 100 + i, 0), 20, i % 4));
      wait_idle();
      wait_status(STATUS_STICKY_ERROR, 1);
      foreach (worlds[w])
        worlds[w].sticky_error = 1;
      wait_memory_quiet();
      beats = writes_given_up - given_up_before;
      progress($sformatf("%0d beats given up", beats));
      if (beats < 4)
        fail($sformatf("only %0d beats failed four times", beats));
    end
    memory.fail_every_write(0);
    memory.set_latency(6, 10, 6, 12);
    firmware_on = 0;
    core_reset();
    configure();
    lookup_before_map_base();
  endtask

  // A lookup taken in the first ready cycle after a core reset reads its
  // segment from MAP_BASE 0. Once MAP_BASE is written, lookups of that
  // segment must read the table there.
  task automatic lookup_before_map_base();
    logic [31:0] lba = make_lba(1590, 140, 1);
    int unsigned serial;
    progress("lookup in the first ready cycle after a core reset, before MAP_BASE is written");
    segment_fill(lba);
    for (int k = 0; k < 4; k++)
      table_fill_other(40'h0, {lba[31:2], 2'(k)});
    core_reset_assert();
    wait_cycles(40);
    wait_memory_quiet();
    serial = issue_lookup(lba);
    core_reset_release();
    wait_ready();
    wait_response(serial, 2000);
    if (accept_cycle_of.exists(serial) && accept_cycle_of[serial] != first_ready_cycle[PORT_LOOKUP])
      fail($sformatf("lookup of LBA %08h accepted at cycle %0d, the first ready cycle was %0d", lba, accept_cycle_of[serial],
                     first_ready_cycle[PORT_LOOKUP]));
    configure();
    for (int k = 0; k < 4; k++)
      void'(issue_lookup({lba[31:2], 2'(k)}));
    wait_idle();
  endtask

  // random traffic that keeps DRAM busy for a reset
  task automatic busy_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] lba = pool[random_range(0, pool.size() - 1)];
      case (random_range(0, 2))
        0: void'(issue_lookup(lba));
        1: void'(issue_commit(lba, int'(random_range(1, 256)), int'(random_range(0, 7))));
        default: void'(issue_relocation(lba));
      endcase
    end
  endtask

  // Requests held at the ports across the reset are taken at the first edge
  // with ready; ports left idle get a request now, before ready rises, to
  // segments that nothing reads later.
  task automatic first_cycle_access();
    int unsigned serials[3];
    drop_queued();
    for (int p = 0; p < 3; p++)
      if (port_valid(p))
        serials[p] = current[p].serial;
      else
        case (p)
          PORT_COMMIT: serials[p] = issue_commit(32'hffff_ff00, 8, 0);
          PORT_LOOKUP: serials[p] = issue_lookup(32'hffff_ff10);
          default: serials[p] = issue_relocation(32'hffff_ff20);
        endcase
    wait_ready();
    wait_cycles(4);
    for (int p = 0; p < 3; p++)
      if (!accept_cycle_of.exists(serials[p]))
        fail($sformatf("%s not accepted when the ports became ready", describe_request(requests.by_serial[serials[p]])));
      else if (accept_cycle_of[serials[p]] != first_ready_cycle[p])
        fail($sformatf("%s accepted at cycle %0d, the first ready cycle was %0d", describe_request(requests.by_serial[serials[p]]),
                       accept_cycle_of[serials[p]], first_ready_cycle[p]));
    wait_idle();
  endtask

  // Every port's ready is low from the third edge after a reset falls for as
  // long as the reset is held. The runs that set ready_watch check it.
  bit ready_watch = 0;
  int reset_low_edges = 0;
  bit ready_reported = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && axi_rst_n) begin
      reset_low_edges = 0;
      ready_reported = 0;
    end
    else begin
      reset_low_edges++;
      if (ready_watch && judged && reset_low_edges >= 3 && !ready_reported)
        for (int p = 0; p < 3; p++)
          if (port_ready(p) && !ready_reported) begin
            ready_reported = 1;
            fail($sformatf("%s_ready high at cycle %0d, %0d edges after %s fell, while the core is in reset%s",
                           port_name(p), cycle, reset_low_edges, !core_rst_n ? "core_rst_n" : "axi_rst_n",
                           port_valid(p) ? ", and the request offered there is lost" : ""));
          end
    end
  end

  // A DRAM that never answers stands for an interconnect that hangs. Once the
  // quiesce has given up on it, drop what it holds and the checker's record of
  // the open IDs, as an interconnect reset would.
  localparam int SILENT_LATENCY = 1000000;
  localparam int QUIESCE_LIMIT = 4096;

  task automatic dram_forget();
    memory.reads.delete();
    memory.addresses.delete();
    memory.beats.delete();
    memory.writes.delete();
    memory.writes_open = 0;
    checks_on = 0;
    @(posedge core_clk);
    checks_on = 1;
  endtask

  // Fall at a random point of a cycle, and return the cycle after whose edge
  // the reset fell
  task automatic core_reset_fall(output longint fall);
    @(posedge core_clk);
    #(period_ns * real'(random_range(1, 9)) / 10.0);
    reset_window = 1;
    ports_ready_seen = 0;
    core_rst_n = 0;
    fall = cycle;
  endtask

  // The counters take about 130 cycles to clear after a core reset, so ports
  // ready sooner after the quiesce's last DRAM response were never reset.
  localparam int CLEARING_MIN = 100;

  // A core_rst_n pulse of the given edges with two DRAM reads outstanding,
  // answered 100 cycles after their address or never. The core must reset
  // after the quiesce whatever the length of the pulse.
  task automatic reset_pulse(input int edges, input bit silent);
    logic [31:0] data;
    longint fall;
    longint last_open;
    longint ready_at;
    longint limit = silent ? QUIESCE_LIMIT + 600 : 2000;
    bit forgotten = 0;
    int waited = 0;
    string dram = silent ? "the DRAM silent" : "reads answered after 100 cycles";
    string pulse = $sformatf("a core_rst_n pulse of %0d edges with %s", edges, dram);

    ring_write_check(REG_LBA_COUNT, 32'h0012_3457);
    memory.set_latency(silent ? SILENT_LATENCY : 100, silent ? SILENT_LATENCY : 100, silent ? SILENT_LATENCY : 4,
                       silent ? SILENT_LATENCY : 20);

    // three lookups that miss, two of them in one segment
    for (int i = 0; i < 3; i++)
      void'(issue_lookup(make_lba(1000, 40 + i / 2, i % 2)));
    while (memory.reads.size() < 2 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (memory.reads.size() < 2) begin
      fail($sformatf("%0d DRAM reads outstanding after three lookups that miss, expected 2", memory.reads.size()));
      return;
    end

    core_reset_fall(fall);
    wait_cycles(4);
    quiesce = 1;
    wait_cycles(edges - 4);
    core_reset_release();

    // wait for the ports, noting the last cycle with a DRAM transaction open
    last_open = fall;
    while (!ports_ready_seen && cycle - fall < limit) begin
      if (memory.outstanding() != 0)
        last_open = cycle;
      if (silent && !forgotten && cycle - fall >= QUIESCE_LIMIT + 60) begin
        dram_forget();
        forgotten = 1;
      end
      @(posedge core_clk);
    end
    ready_at = cycle;
    memory.set_latency(8, 36, 4, 20);
    if (silent && !forgotten)
      dram_forget();

    if (!ports_ready_seen) begin
      fail($sformatf("ports not ready %0d cycles after %s: the core reset must follow the quiesce", ready_at - fall,
                     pulse));
      return;
    end
    if (silent && ready_at - fall < QUIESCE_LIMIT) begin
      fail($sformatf("ports ready again %0d cycles after %s, before the quiesce's limit of %0d cycles", ready_at - fall,
                     pulse, QUIESCE_LIMIT));
      return;
    end
    if (!silent && last_open >= ready_at - 1) begin
      fail($sformatf("ports ready again %0d cycles after %s, with the reads still outstanding: the quiesce stopped %s",
                     ready_at - fall, pulse, "and the core was not reset"));
      return;
    end
    if (!silent && ready_at - last_open < CLEARING_MIN) begin
      fail($sformatf("ports ready %0d cycles after the last DRAM response of the quiesce that %s started, %s",
                     ready_at - last_open, pulse, "too soon for a core reset and the clearing"));
      return;
    end

    ring_read(REG_LBA_COUNT, data);
    if (data != 32'hffff_ffff) begin
      fail($sformatf("LBA_COUNT reads %08h after %s, expected its reset value ffffffff: the core was not reset", data,
                     pulse));
      return;
    end
    progress($sformatf("%s: ports ready %0d cycles after it fell, LBA_COUNT reset", pulse, ready_at - fall));
  endtask

  // A core reset held 4,200 cycles with a miss in flight on every port and a
  // request offered on every port from the third edge on. The quiesce ends by
  // the responses, or with the DRAM silent by its limit; ready_watch checks
  // that no port is ready meanwhile.
  localparam int LONG_HOLD = 4200;

  task automatic long_reset(input bit silent);
    longint fall;
    bit forgotten = 0;
    int waited = 0;
    string dram = silent ? "the DRAM silent" : "reads answered after 100 to 140 cycles";

    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(500 + 60 * n + 20 * int'(silent)), 20);
    memory.set_latency(silent ? SILENT_LATENCY : 100, silent ? SILENT_LATENCY : 140, silent ? SILENT_LATENCY : 20,
                       silent ? SILENT_LATENCY : 60);

    // one miss on each port
    for (int p = 0; p < 3; p++) begin
      logic [31:0] lba = make_lba(1010 + int'(silent), 60 + 4 * p, 0);
      segment_fill(lba);
      case (p)
        PORT_COMMIT: void'(issue_commit(lba, 32, 0));
        PORT_LOOKUP: void'(issue_lookup(lba));
        default: void'(issue_relocation(lba));
      endcase
    end
    while (memory.reads.size() < 3 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (memory.reads.size() < 3) begin
      fail($sformatf("%0d DRAM reads outstanding after a miss on each port, expected 3", memory.reads.size()));
      return;
    end

    progress($sformatf("core_rst_n held %0d cycles with a miss on every port and %s", LONG_HOLD, dram));
    core_reset_fall(fall);
    for (int p = 0; p < 3; p++) begin
      logic [31:0] lba = make_lba(1012 + int'(silent), 70 + 4 * p, 0);
      segment_fill(lba);
      case (p)
        PORT_COMMIT: void'(issue_commit(lba, 32, 1, fall + 3));
        PORT_LOOKUP: void'(issue_lookup(lba, fall + 3));
        default: void'(issue_relocation(lba, fall + 3));
      endcase
    end
    wait_cycles(4);
    quiesce = 1;
    while (cycle - fall < LONG_HOLD) begin
      if (silent && !forgotten && cycle - fall >= QUIESCE_LIMIT + 60) begin
        dram_forget();
        forgotten = 1;
      end
      @(posedge core_clk);
    end
    for (int p = 0; p < 3; p++)
      if (!port_valid(p))
        fail($sformatf("no %s request offered at the end of the core reset", port_name(p)));
    core_reset_release();
    memory.set_latency(8, 36, 4, 20);
    first_cycle_access();
    progress($sformatf("no port ready during the core reset with %s", dram));
  endtask

  task automatic test_core_reset();
    logic [1:0] answer;
    logic [31:0] data;
    ready_watch = 1;
    for (int round = 0; round < 2; round++) begin
      configure();
      for (int n = 0; n < 8; n++)
        give_run(n, WINDOW + 28'(100 * n + 50 * round), 50);
      make_pool(64, 6, 160, 32'hffff_ffff);
      if (round == 0) begin
        memory.set_latency(60, 140, 40, 100);
        memory.set_ready(40);
      end
      else begin
        memory.set_latency(4, 40, 4, 24);
        memory.set_ready(80);
      end
      for (int p = 0; p < 3; p++)
        resp_ready_percent[p] = 70;

      progress($sformatf("traffic before core reset %0d", round));
      busy_traffic(120);
      while (queued() > 60)
        @(posedge core_clk);
      if (round == 0) begin
        int waited = 0;
        while ((memory.reads.size() < 4 || memory.writes.size() + memory.addresses.size() < 1) && waited < 3000) begin
          @(posedge core_clk);
          waited++;
        end
        progress($sformatf("core reset with %0d reads and %0d writes outstanding", memory.reads.size(),
                           memory.writes.size() + memory.addresses.size()));
      end
      else
        progress("core reset in mid traffic");
      core_reset_assert();
      drop_queued();

      // The core stays out of reset while it quiesces, and the ring domain
      // learns of the reset a few ring cycles later.
      wait_memory_quiet();
      wait_cycles(20);
      wait_ring(8);
      ring.access(1, REG_LBA_COUNT, 32'h1234, answer, data);
      if (answer != 2'd1)
        fail($sformatf("ring write during the core reset got status %0d, expected retry", answer));
      ring.access(0, REG_MAP_BASE_LO, 32'h0, answer, data);
      if (answer != 2'd1)
        fail($sformatf("ring read during the core reset got status %0d, expected retry", answer));
      wait_cycles(100);
      wait_memory_quiet();
      core_reset_release();
      progress("access in the first ready cycle");
      first_cycle_access();
      for (int p = 0; p < 3; p++)
        resp_ready_percent[p] = 100;
      memory.set_ready(100);

      progress("registers after the core reset");
      for (int address = 0; address <= 16'h1f; address++)
        if (address != REG_STATUS && address != REG_JOURNAL_WRITE)
          ring_check(16'(address));
      wait_status(STATUS_CLEARING, 0);
      ring_check(REG_STATUS);
    end

    progress("traffic after the resets");
    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(100 * n + 20), 20);
    make_pool(64, 6, 160, 32'hffff_ffff);
    memory.set_latency(4, 40, 4, 24);
    busy_traffic(200);
    wait_idle();
    flush();

    progress("core_rst_n pulses of 4 to 12 edges with reads outstanding");
    for (int edges = 4; edges <= 12; edges++)
      reset_pulse(edges, 0);
    for (int edges = 4; edges <= 12; edges++)
      reset_pulse(edges, 1);
    long_reset(0);
    long_reset(1);
  endtask

  task automatic test_axi_reset();
    ready_watch = 1;
    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(100 * n), 50);
    make_pool(64, 6, 160, 32'hffff_ffff);
    memory.set_latency(20, 80, 10, 40);
    memory.set_ready(70);
    for (int p = 0; p < 3; p++)
      resp_ready_percent[p] = 80;

    progress("traffic before the interconnect reset");
    busy_traffic(150);
    wait_cycles(300);
    progress($sformatf("interconnect reset with %0d DRAM transactions open", memory.outstanding()));
    axi_reset_assert();
    drop_queued();
    wait_cycles(30);
    axi_reset_release();
    progress("access in the first ready cycle");
    first_cycle_access();
    for (int p = 0; p < 3; p++)
      resp_ready_percent[p] = 100;

    progress("interconnect reset in mid traffic with the core reset too");
    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(100 * n + 60), 30);
    make_pool(64, 6, 160, 32'hffff_ffff);
    busy_traffic(100);
    wait_cycles(150);
    axi_reset_assert();
    wait_cycles(3);
    core_rst_n = 0;
    drop_queued();
    wait_cycles(20);
    axi_reset_release();
    wait_cycles(5);
    core_reset_release();
    first_cycle_access();

    progress("traffic after the resets");
    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(100 * n + 95), 5);
    make_pool(64, 6, 160, 32'hffff_ffff);
    memory.set_ready(100);
    busy_traffic(150);
    wait_idle();
    flush();
  endtask

  // Ring copy bound: reads from this many ring cycles after an OK write
  localparam int COPY_BOUND = 42;
  localparam int COPY_POLLS = 24;
  int bound_reads = 0;
  int late_copy_reads = 0;
  string first_late_copy = "";

  // read-write words whose writes start no traffic
  function automatic logic [15:0] bound_register();
    case (random_range(0, 5))
      0: return REG_COUNTER_INDEX;
      1: return REG_COUNTER_DATA;
      2: return REG_LBA_COUNT;
      3: return REG_COUNTER_WINDOW;
      default: return REG_RUN_START + 16'(2 * random_range(0, 7));
    endcase
  endfunction

  function automatic logic [31:0] read_header(logic [15:0] address);
    return {1'b1, 1'b0, 6'd0, 6'd0, 2'd0, address};
  endfunction

  function automatic logic [31:0] write_header(logic [15:0] address);
    return {1'b1, 1'b1, 6'd0, 6'd0, 2'd0, address};
  endfunction

  // Check one read after the write: OK from the bound on, and never a value
  // that the model does not hold. Retries past the bound are counted and
  // failed after both series, so that the figures are printed first.
  function automatic void judge_copy_read(logic [15:0] written, logic [15:0] address, longint distance, logic [1:0] status,
                                          logic [31:0] data);
    logic [31:0] known;
    logic [31:0] expected = worlds[0].read_register(address, known);
    if (distance >= COPY_BOUND)
      bound_reads++;
    if (status > 2'd1)
      fail($sformatf("read of %02h after a write of %02h got status %0d", address, written, status));
    else if (status == 2'd1 && distance >= COPY_BOUND) begin
      late_copy_reads++;
      if (first_late_copy == "")
        first_late_copy = $sformatf("read of %02h sampled %0d ring cycles after an OK write of %02h got retry", address,
                                    distance, written);
    end
    else if (status == 2'd0 && (data & known) != (expected & known))
      fail($sformatf("read of %02h sampled %0d ring cycles after a write of %02h shows %08h, expected %08h", address,
                     distance, written, data, expected));
  endfunction

  // One write at a random offset to the sweep, then reads of the written
  // word, and sometimes of a word that the core sends again, from the bound
  // on.
  task automatic copy_bound_write();
    logic [15:0] address = bound_register();
    logic [15:0] other;
    logic [15:0] reads[$];
    logic [31:0] value = random32();
    logic [31:0] headers[$];
    logic [31:0] values[$];
    int idles[$];
    logic [1:0] statuses[$];
    logic [31:0] results[$];
    longint edges[$];

    // Most first reads sit right at the bound, where a late update shows.
    reads.push_back(address);
    if (random_chance(40)) begin
      case (random_range(0, 2))
        0: other = REG_STATUS;
        1: other = REG_RUN_STATUS;
        default: other = REG_COUNTER_DATA;
      endcase
      if (random_chance(50))
        reads.push_front(other);
      else
        reads.push_back(other);
    end
    headers = '{write_header(address)};
    values = '{value};
    idles = '{int'(random_range(0, 31))};
    foreach (reads[i]) begin
      headers.push_back(read_header(reads[i]));
      values.push_back(32'd0);
      if (i > 0)
        idles.push_back(int'(random_range(0, 4)));
      else if (random_chance(75))
        idles.push_back(COPY_BOUND - 2);
      else
        idles.push_back(COPY_BOUND - 2 + int'(random_range(1, 6)));
    end
    ring.spaced(headers, values, idles, statuses, results, edges);
    if (statuses.size() != headers.size())
      return;
    if (statuses[0] != 2'd0) begin
      fail($sformatf("write of %02h with no other write queued got status %0d", address, statuses[0]));
      return;
    end
    foreach (worlds[w])
      worlds[w].write_register(address, value);
    for (int i = 1; i < headers.size(); i++)
      judge_copy_read(address, headers[i][15:0], edges[i] - edges[0], statuses[i], results[i]);
  endtask

  // One write, then reads of the written word in every packet slot from the
  // first or the second cycle after it; returns the ring cycles from the
  // write's header to the first OK read's.
  task automatic copy_first_ok(output int first);
    logic [15:0] address = bound_register();
    logic [31:0] value = random32();
    logic [31:0] headers[$];
    logic [31:0] values[$];
    int idles[$];
    logic [1:0] statuses[$];
    logic [31:0] results[$];
    longint edges[$];
    first = -1;
    headers = '{write_header(address)};
    values = '{value};
    idles = '{int'(random_range(0, 31))};
    for (int i = 0; i < COPY_POLLS; i++) begin
      headers.push_back(read_header(address));
      values.push_back(32'd0);
      idles.push_back(i == 0 ? int'(random_range(0, 1)) : 0);
    end
    ring.spaced(headers, values, idles, statuses, results, edges);
    if (statuses.size() != headers.size())
      return;
    if (statuses[0] != 2'd0) begin
      fail($sformatf("write of %02h with no other write queued got status %0d", address, statuses[0]));
      return;
    end
    foreach (worlds[w])
      worlds[w].write_register(address, value);
    for (int i = 1; i < headers.size(); i++) begin
      judge_copy_read(address, address, edges[i] - edges[0], statuses[i], results[i]);
      if (first < 0 && statuses[i] == 2'd0)
        first = int'(edges[i] - edges[0]);
    end

    // past the polls, one read at a time until the word is valid
    while (first < 0) begin
      logic [1:0] poll_status[$];
      logic [31:0] poll_result[$];
      longint poll_edge[$];
      longint distance;
      ring.spaced('{read_header(address)}, '{32'd0}, '{0}, poll_status, poll_result, poll_edge);
      if (poll_status.size() != 1)
        return;
      distance = poll_edge[0] - edges[0];
      judge_copy_read(address, address, distance, poll_status[0], poll_result[0]);
      if (poll_status[0] == 2'd0)
        first = int'(distance);
      else if (distance > 400) begin
        fail($sformatf("write of %02h not in the ring's copy %0d ring cycles after it", address, distance));
        return;
      end
    end
  endtask

  // The copy takes the words in address order, one each ring cycle, so
  // RUN_STATUS is valid again one ring cycle after COUNTER_DATA, or 31 before
  // it when the refresh starts at RUN_STATUS. Each is read every fourth ring
  // cycle here, so their first OK reads are -3 to +5 ring cycles apart, or
  // -35 to -27.
  localparam int ORDER_POLLS = 16;
  localparam int ORDER_WRITES = 24;

  function automatic bit refresh_in_order(int spread);
    return (spread >= -3 && spread <= 5) || (spread >= -35 && spread <= -27);
  endfunction

  // One write, then reads of COUNTER_DATA and RUN_STATUS in turn in every
  // packet slot; returns the ring cycles from the first OK read of
  // COUNTER_DATA to that of RUN_STATUS.
  task automatic refresh_order(output int spread);
    logic [15:0] address = bound_register();
    logic [31:0] value = random32();
    logic [31:0] headers[$];
    logic [31:0] values[$];
    int idles[$];
    logic [1:0] statuses[$];
    logic [31:0] results[$];
    longint edges[$];
    int first[2] = '{-1, -1};
    spread = 0;
    headers = '{write_header(address)};
    values = '{value};
    idles = '{int'(random_range(0, 31))};
    for (int i = 0; i < 2 * ORDER_POLLS; i++) begin
      headers.push_back(read_header(i % 2 == 0 ? REG_COUNTER_DATA : REG_RUN_STATUS));
      values.push_back(32'd0);
      idles.push_back(i == 0 ? int'(random_range(0, 1)) : 0);
    end
    ring.spaced(headers, values, idles, statuses, results, edges);
    if (statuses.size() != headers.size())
      return;
    if (statuses[0] != 2'd0) begin
      fail($sformatf("write of %02h with no other write queued got status %0d", address, statuses[0]));
      return;
    end
    foreach (worlds[w])
      worlds[w].write_register(address, value);
    for (int i = 1; i < headers.size(); i++) begin
      int distance = int'(edges[i] - edges[0]);
      judge_copy_read(address, headers[i][15:0], distance, statuses[i], results[i]);
      if (first[(i - 1) % 2] < 0 && statuses[i] == 2'd0)
        first[(i - 1) % 2] = distance;
    end
    if (first[0] < 0 || first[1] < 0) begin
      fail($sformatf("COUNTER_DATA or RUN_STATUS not valid %0d ring cycles after a write of %02h", 4 * ORDER_POLLS, address));
      return;
    end
    spread = first[1] - first[0];
    if (!refresh_in_order(spread))
      fail($sformatf("after a write of %02h, RUN_STATUS first read OK %0d ring cycles after COUNTER_DATA (%0d and %0d)",
                     address, spread, first[0], first[1]));
  endtask

  // Journal beats answered OKAY, each with the ring edge count at its
  // response, while journal_watch is set
  bit journal_watch = 0;
  logic [39:0] write_id_address[8];
  longint journal_okay_edges[$];

  always @(posedge core_clk) begin
    if (journal_watch && m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1 && m_axi_bresp[1] === 1'b0
        && write_id_address[m_axi_bid[2:0]] - worlds[0].journal_base < 40'(worlds[0].journal_beats) * 32)
      journal_okay_edges.push_back(ring.ring_cycle);
    if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1)
      write_id_address[m_axi_awid[2:0]] = m_axi_awaddr;
  end

  // Commit hits on a pool of resident LBAs, one offered every cycle, while
  // commit_feed is set
  bit commit_feed = 0;
  logic [31:0] feed_lbas[$];
  int feed_count = 0;

  always @(posedge core_clk)
    if (commit_feed && requests.size(PORT_COMMIT) < 8) begin
      void'(issue_commit(feed_lbas[feed_count % feed_lbas.size()], 16, feed_count % 8));
      feed_count++;
    end

  // The copy of every word stays within 40 ring cycles of the core, with or
  // without ring writes
  localparam int JOURNAL_LAG_BOUND = 40;
  localparam int JOURNAL_READS = 48;

  // Judge one read of JOURNAL_WRITE whose header entered the node at the given
  // ring edge. The oldest beat that the value leaves out must have been
  // answered at most the bound before it.
  function automatic void judge_journal_write(string after, longint header_edge, logic [1:0] status,
                                              logic [31:0] value, inout int worst);
    int answered = 0;
    int lag = 0;
    foreach (journal_okay_edges[i])
      if (journal_okay_edges[i] <= header_edge)
        answered++;
    if (status == 2'd1) begin
      fail($sformatf("JOURNAL_WRITE answered retry at ring edge %0d after %s, which cannot change it", header_edge,
                     after));
      return;
    end
    if (status != 2'd0) begin
      fail($sformatf("JOURNAL_WRITE answered status %0d after %s", status, after));
      return;
    end
    if (value > 32'(answered)) begin
      fail($sformatf("JOURNAL_WRITE reads %0d at ring edge %0d after %s, ahead of the %0d beats answered OKAY",
                     value, header_edge, after, answered));
      return;
    end
    if (value < 32'(answered))
      lag = int'(header_edge - journal_okay_edges[value]);
    if (lag > worst)
      worst = lag;
    if (lag > JOURNAL_LAG_BOUND)
      fail($sformatf("JOURNAL_WRITE reads %0d at ring edge %0d after %s, %0d ring cycles after beat %0d was answered %s",
                     value, header_edge, after, lag, value, $sformatf("OKAY (%0d answered)", answered)));
  endfunction

  // A burst of COUNTER_INDEX writes, or none, then reads of JOURNAL_WRITE in
  // every packet slot
  task automatic journal_write_reads(input int writes, inout int worst);
    logic [31:0] headers[$];
    logic [31:0] values[$];
    int idles[$];
    logic [1:0] statuses[$];
    logic [31:0] results[$];
    longint edges[$];
    string after = writes == 0 ? "no write" : writes == 1 ? "one write" : $sformatf("a burst of %0d writes", writes);
    for (int i = 0; i < writes; i++) begin
      headers.push_back(write_header(REG_COUNTER_INDEX));
      values.push_back(32'(random_range(0, 1023)));
      idles.push_back(i == 0 ? int'(random_range(0, 31)) : 0);
    end
    for (int i = 0; i < JOURNAL_READS; i++) begin
      headers.push_back(read_header(REG_JOURNAL_WRITE));
      values.push_back(32'd0);
      idles.push_back(i == 0 && writes == 0 ? int'(random_range(0, 31)) : 0);
    end
    ring.spaced(headers, values, idles, statuses, results, edges);
    if (statuses.size() != headers.size())
      return;
    for (int i = 0; i < writes; i++)
      if (statuses[i] == 2'd0)
        foreach (worlds[w])
          worlds[w].write_register(REG_COUNTER_INDEX, values[i]);
      else if (statuses[i] != 2'd1)
        fail($sformatf("write of COUNTER_INDEX in a burst got status %0d", statuses[i]));
    for (int i = writes; i < headers.size(); i++)
      judge_journal_write(after, edges[i], statuses[i], results[i], worst);
  endtask

  // Commit hits at the full rate complete a journal beat about every ring
  // cycle while firmware reads JOURNAL_WRITE after no write, one write and
  // bursts of 4, 8 and 16 writes.
  task automatic journal_write_lag();
    int bursts[4] = '{1, 4, 8, 16};
    int worst[5] = '{0, 0, 0, 0, 0};
    logic [31:0] data;

    progress("JOURNAL_WRITE against the journal beats answered OKAY, with commit hits at the full rate");
    core_reset();
    configure();
    ring_write_check(REG_JOURNAL_BEATS, 32'hffff);
    ring_read(REG_JOURNAL_WRITE, data);
    if (data != 0)
      fail($sformatf("JOURNAL_WRITE reads %08h after a core reset", data));
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(64 * n), 64);
    memory.set_latency(8, 36, 4, 20);
    memory.set_ready(100);

    // make the pool resident
    feed_lbas.delete();
    for (int i = 0; i < 64; i++) begin
      logic [31:0] lba = make_lba(1300, 4 * i + 1, i % 4);
      segment_fill(lba);
      feed_lbas.push_back(lba);
      void'(issue_lookup(lba));
    end
    wait_idle();

    journal_okay_edges.delete();
    journal_watch = 1;
    commit_feed = 1;
    wait_ring(40);
    journal_write_reads(0, worst[0]);
    for (int round = 0; round < 3; round++)
      foreach (bursts[b])
        journal_write_reads(bursts[b], worst[b + 1]);
    journal_write_reads(0, worst[0]);
    commit_feed = 0;
    wait_idle();
    journal_watch = 0;
    progress($sformatf("%0d commits, %0d journal beats answered OKAY", feed_count, journal_okay_edges.size()));
    progress($sformatf("JOURNAL_WRITE behind the beats answered OKAY by at most %0d ring cycles with no write", worst[0]));
    progress($sformatf("and by %0d after one write, %0d, %0d and %0d after bursts of 4, 8 and 16 writes", worst[1], worst[2],
                       worst[3], worst[4]));
  endtask

  task automatic test_ring();
    logic [1:0] answer;
    logic [31:0] data;
    logic [31:0] headers[$];
    logic [31:0] values[$];
    logic [1:0] statuses[$];
    logic [31:0] results[$];

    progress("registers after reset");
    wait_status(STATUS_CLEARING, 0);
    for (int address = 0; address <= 16'h1f; address++)
      if (address != REG_JOURNAL_WRITE)
        ring_check(16'(address));
    ring_read(REG_JOURNAL_WRITE, data);
    if (data != 0)
      fail($sformatf("JOURNAL_WRITE reads %08h after reset", data));

    progress("addresses outside the map and read-only registers");
    begin
      logic [15:0] unmapped[4] = '{16'h20, 16'h3f, 16'h7fff, 16'hffff};
      foreach (unmapped[i]) begin
        ring.read_retry(unmapped[i], data, answer);
        if (answer != 2'd2)
          fail($sformatf("read of unmapped address %04h got status %0d", unmapped[i], answer));
        ring.write_retry(unmapped[i], 32'h5a5a, answer);
        if (answer != 2'd2)
          fail($sformatf("write of unmapped address %04h got status %0d", unmapped[i], answer));
      end
    end
    begin
      logic [15:0] read_only[3] = '{REG_STATUS, REG_JOURNAL_WRITE, REG_RUN_STATUS};
      foreach (read_only[i]) begin
        ring.write_retry(read_only[i], 32'hffff_ffff, answer);
        if (answer != 2'd2)
          fail($sformatf("write of read-only register %02h got status %0d", read_only[i], answer));
      end
    end
    ring_check(REG_STATUS);
    ring_check(REG_RUN_STATUS);

    progress("writes read back at once");
    for (int address = REG_MAP_BASE_LO; address <= REG_LAST; address++) begin
      logic [15:0] word = 16'(address);
      if (word == REG_JOURNAL_WRITE || word == REG_RUN_STATUS || word == REG_COUNTER_DATA)
        continue;
      if (word >= REG_RUN_START && word[0] == 1)
        continue;
      ring_write(word, random32());
      ring.access(0, word, '0, answer, data);
      if (answer == 2'd0) begin
        logic [31:0] known;
        logic [31:0] expected = worlds[0].read_register(word, known);
        if ((data & known) != (expected & known))
          fail($sformatf("read right after the write of %02h shows %08h, expected %08h", word, data, expected));
      end
      else if (answer != 2'd1)
        fail($sformatf("read right after the write of %02h got status %0d", word, answer));
      ring_check(word);
    end

    progress("packets for other nodes and responses pass");
    ring.exchange({1'b1, 1'b1, 6'd3, 6'h2a, 2'd0, 16'h0005}, 32'hdead_beef, answer, data);
    ring.exchange({1'b1, 1'b0, 6'd1, 6'h15, 2'd0, 16'h0002}, 32'h1234_5678, answer, data);
    ring.exchange({1'b0, 1'b0, 6'd0, 6'h00, 2'd1, 16'h0002}, 32'hcafe_f00d, answer, data);
    ring.exchange({1'b1, 1'b0, 6'd0, 6'h3f, 2'd0, 16'h0002}, 32'h0, answer, data);

    progress("writes back to back");
    for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
      bit done[8];
      headers.delete();
      values.delete();
      for (int n = 0; n < 8; n++) begin
        headers.push_back({1'b1, 1'b1, 6'd0, 6'd0, 2'd0, REG_RUN_START + 16'(2 * n)});
        values.push_back({4'd0, 28'(random32())});
      end
      ring.burst(headers, values, statuses, results);
      foreach (statuses[n]) begin
        done[n] = statuses[n] == 2'd0;
        if (statuses[n] > 2'd1)
          fail($sformatf("back-to-back write %0d got status %0d", n, statuses[n]));
        if (done[n])
          foreach (worlds[w])
            worlds[w].write_register(REG_RUN_START + 16'(2 * n), values[n]);
      end
      for (int n = 0; n < 8; n++)
        if (!done[n])
          ring_write(REG_RUN_START + 16'(2 * n), values[n]);
      for (int n = 0; n < 8; n++)
        ring_check(REG_RUN_START + 16'(2 * n));
    end

    progress("read right after a write in one burst");
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value = random32();
      headers = '{{1'b1, 1'b1, 6'd0, 6'd0, 2'd0, REG_LBA_COUNT}, {1'b1, 1'b0, 6'd0, 6'd0, 2'd0, REG_LBA_COUNT}};
      values = '{value, 32'd0};
      ring.burst(headers, values, statuses, results);
      if (statuses[0] == 2'd0) begin
        foreach (worlds[w])
          worlds[w].write_register(REG_LBA_COUNT, value);
        if (statuses[1] == 2'd0 && results[1] != value)
          fail($sformatf("read after a write of LBA_COUNT shows %08h, expected %08h", results[1], value));
        if (statuses[1] > 2'd1)
          fail($sformatf("read after a write got status %0d", statuses[1]));
      end
      ring_check(REG_LBA_COUNT);
    end

    // The journal firmware stays off, so each write is the only one queued.
    progress($sformatf("reads from %0d ring cycles after single writes", COPY_BOUND));
    for (int i = 0; i < 300; i++)
      copy_bound_write();
    progress($sformatf("%0d reads from the bound on, %0d of them answered retry", bound_reads, late_copy_reads));

    progress("first OK read after single writes");
    begin
      int counts[int];
      int worst = 0;
      string line = "";
      for (int i = 0; i < 64; i++) begin
        int first;
        copy_first_ok(first);
        if (first >= 0) begin
          counts[first] = counts.exists(first) ? counts[first] + 1 : 1;
          if (first > worst)
            worst = first;
        end
      end
      foreach (counts[distance])
        line = $sformatf("%s %0d (%0d)", line, distance, counts[distance]);
      progress($sformatf("first OK read of the written word at most %0d ring cycles after the write", worst));
      progress($sformatf("first OK read, ring cycles (writes):%s", line));
    end

    progress("refresh order of COUNTER_DATA and RUN_STATUS after single writes");
    begin
      int counts[int];
      string line = "";
      for (int i = 0; i < ORDER_WRITES; i++) begin
        int spread;
        refresh_order(spread);
        counts[spread] = counts.exists(spread) ? counts[spread] + 1 : 1;
      end
      foreach (counts[spread])
        line = $sformatf("%s %0d (%0d)", line, spread, counts[spread]);
      progress($sformatf("RUN_STATUS after COUNTER_DATA, ring cycles (writes):%s", line));
    end
    if (late_copy_reads != 0)
      fail($sformatf("%0d reads got retry %0d or more ring cycles after an OK write, first: %s", late_copy_reads,
                     COPY_BOUND, first_late_copy));

    progress("counter writes, reads and saturation");
    configure();
    ring_write_check(REG_CONTROL, 32'h2);
    for (int i = 0; i < 6; i++) begin
      ring_write(REG_COUNTER_INDEX, 32'(random_range(0, 1023)));
      ring_write_check(REG_COUNTER_DATA, 32'(random_range(0, 65535)));
    end
    begin
      logic [27:0] page = WINDOW + 28'd300;
      logic [31:0] lba = make_lba(700, 33, 0);
      logic [31:0] zero_lba = make_lba(701, 34, 1);
      ring_write(REG_COUNTER_INDEX, 32'd300);
      ring_write_check(REG_COUNTER_DATA, 32'd65530);
      give_run(0, page, 2);
      segment_fill(lba);
      void'(issue_commit(lba, 256, 0));
      wait_idle();
      ring_check(REG_COUNTER_DATA);
      ring_check(REG_STATUS);
      ring_write(REG_CONTROL, 32'h2);
      ring_check(REG_STATUS);
      map_fill(zero_lba, make_entry(WINDOW + 28'd310, 10'd900, 200));
      void'(issue_commit(zero_lba, 16, 0));
      wait_idle();
      ring_check(REG_STATUS);
      ring_write(REG_COUNTER_INDEX, 32'd310);
      ring_check(REG_COUNTER_DATA);
      ring_write(REG_COUNTER_INDEX, 32'd311);
      ring_check(REG_COUNTER_DATA);
      ring_write(REG_CONTROL, 32'h2);
      ring_check(REG_STATUS);
    end

    progress("ring reset during a flush");
    for (int n = 1; n < 8; n++)
      give_run(n, WINDOW + 28'(400 + 20 * n), 20);
    for (int i = 0; i < 160; i++) begin
      logic [31:0] lba = make_lba(800 + i / 64, i % 256, 0);
      segment_fill(lba);
      void'(issue_commit(lba, int'(random_range(1, 256)), 1 + i % 7));
    end
    wait_idle();
    memory.set_latency(8, 30, 40, 60);
    flush_start();
    wait_status(STATUS_FLUSH_BUSY, 1, 4);
    for (int i = 0; i < 200; i++)
      void'(issue_lookup(make_lba(800 + i % 3, i % 256, 0), cycle + 2 * i));
    ring_reset(6);
    progress("reads after the ring reset");
    ring.access(0, REG_STATUS, '0, answer, data);
    if (answer != 2'd1 && answer != 2'd0)
      fail($sformatf("read after the ring reset got status %0d", answer));
    flush_wait(0);
    wait_idle();
    ring_check(REG_COUNTER_WINDOW);
    ring_check(REG_MAP_BASE_LO);

    journal_write_lag();
  endtask

  task automatic test_flush();
    int unsigned held;
    l2p_model snapshot;
    progress("journal full with four beats");
    configure();
    ring_write_check(REG_JOURNAL_BEATS, 32'd4);
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(500 + 40 * n), 40);
    for (int i = 0; i < 200; i++) begin
      logic [31:0] lba = make_lba(970, i % 256, i % 4);
      void'(issue_commit(lba, int'(random_range(1, 64)), i % 8));
    end
    begin
      int last = -1;
      longint still = 0;
      int count;
      logic [31:0] status;
      while (still < 400) begin
        @(posedge core_clk);
        count = accept_cycle_of.num();
        if (count != last) begin
          last = count;
          still = 0;
        end
        else
          still++;
      end
      progress($sformatf("commits held with %0d commits left to accept", requests.size(PORT_COMMIT) + commit_valid));
      if (requests.size(PORT_COMMIT) == 0)
        fail("a journal of four beats never held commits");
      read_status(status);
      if (!status[STATUS_JOURNAL_FULL] || !status[STATUS_COMMITS_HELD])
        fail($sformatf("STATUS %08h while the journal is full", status));
    end
    firmware_threshold = 1;
    firmware_on = 1;
    wait_idle(40000);
    flush();
    firmware_on = 0;
    firmware_threshold = 8;
    core_reset();

    configure();
    for (int n = 0; n < 8; n++)
      give_run(n, WINDOW + 28'(40 * n), 40);
    test_journal_resize();

    progress("partial groups, journal padding and dirty segments");
    firmware_on = 1;
    for (int i = 0; i < 150; i++) begin
      logic [31:0] lba = make_lba(950 + i % 5, i % 200, i % 4);
      segment_fill(lba);
      void'(issue_commit(lba, int'(random_range(1, 256)), int'(random_range(0, 7))));
      if (i % 3 == 0)
        void'(issue_lookup(make_lba(950, i % 200, 0)));
    end
    void'(issue_commit(make_lba(960, 1, 1), 5, 0));
    wait_idle();
    firmware_on = 0;
    flush();

    progress("flush while commits wait for fills");
    memory.set_latency(150, 200, 10, 20);
    for (int i = 0; i < 24; i++) begin
      logic [31:0] lba = make_lba(900 + i, 10 * i, i % 4);
      segment_fill(lba);
      void'(issue_commit(lba, int'(random_range(1, 256)), i % 8));
    end
    wait_updates_presented();
    flush_start();
    snapshot = worlds[0].clone();
    wait_status(STATUS_FLUSH_BUSY, 1, 1);
    held = issue_commit(make_lba(900, 0, 0), 33, 2);
    wait_accepted(held);
    check_dram(snapshot, 0);
    if (worlds[0].journal_outstanding > 1 || journal_padding_seen != snapshot.padding_expected)
      fail($sformatf("commit accepted during the flush, with %0d journal records still to write",
                     worlds[0].journal_outstanding));
    wait_idle();
    flush();

    // Writes take 300 cycles here, so the header groups, journal beats and
    // the writeback sent just before the flush are still open when it starts.
    progress("flush with nothing of its own to write, behind slow writes");
    memory.set_latency(4, 12, 300, 300);
    for (int i = 0; i < 4; i++) begin
      segment_fill(make_lba(980, 241, i));
      void'(issue_lookup(make_lba(980, 241, i)));
    end
    segment_fill(make_lba(981, 241, 0));
    wait_idle();

    // Close one page on every stream, all in one segment, then evict it. Wait
    // for the last commit first, since a held commit would refill the set and
    // leave a writeback to the flush.
    for (int i = 0; i < 32; i++)
      held = issue_commit(make_lba(980, 241, i % 4), 256, i % 8);
    wait_response(held);
    void'(issue_lookup(make_lba(981, 241, 0)));
    flush_start();
    progress($sformatf("flush queued with %0d writes open", memory.writes_open));
    flush_wait();

    progress("flush right after a page close, behind slow writes");
    for (int i = 0; i < 8; i++)
      segment_fill(make_lba(982, 242 + i / 4, i % 4));
    for (int i = 0; i < 5; i++)
      void'(issue_commit(make_lba(982, 242, i % 4), 100, 6 + i % 2));
    for (int i = 0; i < 24; i++)
      held = issue_commit(make_lba(982, 242 + i % 2, i % 4), 256, i % 6);
    wait_accepted(held);
    flush_start();
    progress($sformatf("flush queued with %0d writes open", memory.writes_open));
    flush_wait();

    // Writes take 400 cycles, so the eight write slots stay busy and the
    // full header groups of every stream wait in their queue when the flush
    // closes the pages and adds a partial group for each.
    progress("flush with full header groups queued, behind slow writes");
    for (int n = 0; n < 8; n++)
      if (worlds[0].streams[n].pages_after < 2)
        give_run(n, WINDOW + 28'(700 + 10 * n), 4);
    for (int i = 0; i < 4; i++) begin
      segment_fill(make_lba(984, 246, i));
      void'(issue_lookup(make_lba(984, 246, i)));
    end
    wait_idle();
    memory.set_latency(4, 12, 400, 400);
    for (int i = 0; i < 112; i++)
      void'(issue_commit(make_lba(984, 246, i % 4), 16, i % 8));
    flush_start();
    progress($sformatf("flush queued with %0d writes open", memory.writes_open));
    flush_wait();
    memory.set_latency(8, 36, 4, 20);
  endtask

  // Journal buffer resized or moved after a flush
  localparam int JOURNAL_WIDE = 64;
  localparam int JOURNAL_NARROW = 8;
  localparam int JOURNAL_USUAL = 256;
  localparam logic [39:0] JOURNAL_MOVED = JOURNAL_BASE + 40'h1000;

  // Read JOURNAL_WRITE and JOURNAL_READ once each after a write that moves
  // or resizes the buffer; returns what was wrong, judged by the caller.
  task automatic journal_pointers_after(input string written, output string wrong);
    logic [31:0] write_pointer;
    logic [31:0] read_pointer;
    ring_read(REG_JOURNAL_WRITE, write_pointer);
    ring_read(REG_JOURNAL_READ, read_pointer);
    progress($sformatf("after the write of %s, JOURNAL_WRITE reads %0d and JOURNAL_READ %0d", written, write_pointer,
                       read_pointer));
    wrong = "";
    if (write_pointer != 0 || read_pointer != 0)
      wrong = $sformatf("JOURNAL_WRITE read %0d and JOURNAL_READ %0d after the write of %s, expected 0 and 0",
                        write_pointer, read_pointer, written);
  endtask

  // commits on every stream, each in a segment read beforehand
  task automatic journal_commits(input int count, input int tag);
    for (int i = 0; i < count; i++) begin
      logic [31:0] lba = make_lba(tag + i / 64, i % 64 * 4, i % 4);
      segment_fill(lba);
      void'(issue_commit(lba, int'(random_range(1, 64)), i % 8));
    end
    wait_idle();
  endtask

  // The pointers are judged after the commits, so that a beat written
  // outside the buffer shows first.
  task automatic test_journal_resize();
    string wrong;
    progress($sformatf("journal of %0d beats shrunk to %0d after a flush", JOURNAL_WIDE, JOURNAL_NARROW));
    ring_write_check(REG_JOURNAL_BEATS, 32'(JOURNAL_WIDE));
    journal_pointers_after("JOURNAL_BEATS", wrong);
    if (wrong != "")
      fail(wrong);
    journal_commits(100, 1930);
    flush();
    ring_write(REG_JOURNAL_READ, 32'(journal_next));
    progress($sformatf("JOURNAL_WRITE and JOURNAL_READ at %0d of %0d beats", journal_next, JOURNAL_WIDE));
    ring_write_check(REG_JOURNAL_BEATS, 32'(JOURNAL_NARROW));
    journal_pointers_after("JOURNAL_BEATS", wrong);
    firmware_threshold = 2;
    firmware_on = 1;
    journal_commits(60, 1940);
    firmware_on = 0;
    flush();
    if (wrong != "")
      fail(wrong);

    progress("journal moved by JOURNAL_BASE_LO after a flush");
    ring_write_check(REG_JOURNAL_BASE_LO, JOURNAL_MOVED[31:0]);
    journal_pointers_after("JOURNAL_BASE_LO", wrong);
    firmware_on = 1;
    journal_commits(20, 1950);
    firmware_on = 0;
    flush();
    if (wrong != "")
      fail(wrong);

    progress("JOURNAL_BASE_HI written with its value after a flush");
    ring_write_check(REG_JOURNAL_BASE_HI, {24'd0, JOURNAL_MOVED[39:32]});
    journal_pointers_after("JOURNAL_BASE_HI", wrong);
    firmware_on = 1;
    journal_commits(12, 1960);
    firmware_on = 0;
    flush();
    if (wrong != "")
      fail(wrong);

    // back to the usual buffer
    ring_write_check(REG_JOURNAL_BASE_LO, JOURNAL_BASE[31:0]);
    ring_write_check(REG_JOURNAL_BEATS, 32'(JOURNAL_USUAL));
    journal_pointers_after("JOURNAL_BEATS", wrong);
    if (wrong != "")
      fail(wrong);
    firmware_threshold = 8;
  endtask

  task automatic test_random();
    logic [31:0] lba_count = 32'h0040_0000;
    configure(lba_count);
    for (int n = 0; n < 7; n++)
      give_run(n, WINDOW + 28'(120 * n), 100);
    // every third seed crowds the pool into four sets, for evictions
    if (seed % 3 == 0)
      make_pool(4, 12, 80, lba_count);
    else
      make_pool(16, 8, 120, lba_count);
    memory.set_latency(2, 80, 2, 40);
    memory.set_ready(70);
    lba_interlock = 1;
    firmware_on = 1;
    for (int p = 0; p < 3; p++)
      resp_ready_percent[p] = int'(random_range(50, 100));

    progress("random traffic, stream 7 without a run");
    random_traffic(800, 8, lba_count);
    wait_idle();
    give_run(7, WINDOW + 28'd900, 50);

    progress("random traffic");
    for (int p = 0; p < 3; p++)
      resp_ready_percent[p] = int'(random_range(40, 100));
    random_traffic(800, 8, lba_count);
    wait_idle();
    firmware_on = 0;
    flush();

    progress("random traffic after the flush");
    firmware_on = 1;
    memory.set_latency(2, 120, 2, 60);
    random_traffic(500, 8, lba_count);

    // Stop ring writes before the last traffic, for the register copy check,
    // and show the counter of the page that stream 0 is filling.
    firmware_on = 0;
    ring_write(REG_COUNTER_INDEX, 32'(worlds[0].streams[0].page - WINDOW));
    random_traffic(100, 8, lba_count);
    check_register_copy();
    flush();
    check_register_copy();
    check_counters(20);
  endtask

  //--------------------------------------------------------------------------
  // Counter saturation and STATUS [6]

  // Shown counts of the refresh read sweep, one in each register file
  localparam int SHOWN_INDEX = 300;
  localparam int REFRESH_PHASES = 16;

  // A change reaches the ring's copy within 40 ring cycles, so STATUS is read
  // this long after the last debit.
  localparam int CLEAR_SETTLE = 45;

  logic [31:0] debit_pool[$];

  function automatic logic [27:0] counter_page(int index);
    return WINDOW + 28'(index);
  endfunction

  task automatic set_counter(input int index, input int value);
    void'(post(OP_WRITE, REG_COUNTER_INDEX, 32'(index)));
    finish_operations(post(OP_WRITE, REG_COUNTER_DATA, 32'(value)));
  endtask

  task automatic check_counter(input int index);
    void'(post(OP_WRITE, REG_COUNTER_INDEX, 32'(index)));
    finish_operations(post(OP_CHECK, REG_COUNTER_DATA, '0));
  endtask

  // STATUS against the model, then a clear and STATUS again
  task automatic check_status_and_clear();
    void'(post(OP_CHECK, REG_STATUS, '0));
    void'(post(OP_WRITE, REG_CONTROL, 32'h2));
    finish_operations(post(OP_CHECK, REG_STATUS, '0));
  endtask

  // Map the four LBAs of a segment at the given entries and read the segment
  // into the cache, so that later requests to them hit.
  task automatic map_segment(input logic [31:0] lba, input logic [46:0] entries[4]);
    for (int i = 0; i < 4; i++) begin
      map_fill({lba[31:2], 2'(i)}, entries[i]);
      void'(issue_lookup({lba[31:2], 2'(i)}));
    end
  endtask

  // A relocation from the LBA's entry as the model holds it
  function automatic int unsigned issue_move(logic [31:0] lba, logic [27:0] new_page, logic [9:0] new_offset,
                                             longint not_before = 0);
    logic [46:0] entry = worlds[0].map_get(lba);
    return issue(PORT_RELOCATION, relocation_request(lba, entry[27:0], entry[37:28], new_page, new_offset,
                                                     int'(entry[45:38]) + 1), not_before);
  endfunction

  function automatic logic [46:0] outside_entry(int units);
    return make_entry(OUTSIDE + 28'(random_range(0, 60000)), 10'(random_range(0, 1024 - units)), units);
  endfunction

  // Move one location from outside the window onto a counted page
  task automatic credit_counter(input int index, input int units, input int tag);
    logic [31:0] lba = make_lba(tag, 20, 0);
    logic [46:0] entries[4];
    foreach (entries[i])
      entries[i] = outside_entry(units);
    map_segment(lba, entries);
    wait_idle();
    void'(issue_move(lba, counter_page(index), 10'(random_range(0, 1024 - units))));
    wait_idle();
  endtask

  // Move one location from a counted page out of the window
  task automatic debit_counter(input int index, input int units, input int tag);
    logic [31:0] lba = make_lba(tag, 21, 0);
    logic [46:0] entries[4];
    foreach (entries[i])
      entries[i] = outside_entry(units);
    entries[0] = make_entry(counter_page(index), 10'(random_range(0, 1024 - units)), units);
    map_segment(lba, entries);
    wait_idle();
    void'(issue_move(lba, OUTSIDE + 28'(random_range(0, 60000)), 10'(random_range(0, 1024 - units))));
    wait_idle();
  endtask

  // Relocations whose old pages hold a count of 0, so that each debit
  // saturates; they are read into the cache first and hit.
  task automatic fill_debit_pool(input int count);
    debit_pool.delete();
    for (int i = 0; i < count; i += 4) begin
      logic [31:0] lba = make_lba(1300, 64 + i / 4, 0);
      logic [46:0] entries[4];
      foreach (entries[k])
        entries[k] = make_entry(counter_page(400 + (i + k) % 64), 10'(16 * ((i + k) / 64)), int'(random_range(1, 16)));
      map_segment(lba, entries);
      for (int k = 0; k < 4; k++)
        debit_pool.push_back({lba[31:2], 2'(k)});
    end
    wait_idle();
  endtask

  // A CONTROL [1] write and a run of underflowing debits whose last one is
  // accepted the given number of cycles after the write's header leaves the
  // ring master. The set and the clear can meet in any order, so the model
  // cannot tell the outcome; STATUS [6] must equal [3] whatever it is.
  task automatic clear_during_debits(input int offset, input int debits, output bit left_set);
    logic [31:0] status;
    longint sent;
    longint at;
    int id;
    int unsigned last = 0;
    while (ring.busy())
      @(posedge ring_clk);
    id = post(OP_WRITE, REG_CONTROL, 32'h2);
    while (!(ring_in_valid === 1'b1 && ring_in_data == write_header(REG_CONTROL)))
      @(posedge core_clk);
    sent = cycle;

    // issue the run backwards from its last debit
    at = sent + offset;
    for (int i = 0; i < debits; i++) begin
      if (debit_pool.size() == 0) begin
        fail("debit pool empty");
        return;
      end
      last = issue_move(debit_pool.pop_front(), OUTSIDE + 28'(random_range(0, 60000)), 10'(random_range(0, 700)),
                        at - 2 * (debits - 1 - i));
    end
    wait_response(last);
    finish_operations(id);

    // a read from the bound on shows the core after the last debit
    wait_ring(CLEAR_SETTLE);
    ring_read(REG_STATUS, status);
    if (status[STATUS_UNDERFLOW] != status[STATUS_SATURATED])
      fail($sformatf("STATUS %08h after a clear met %0d underflowing debits, the last %0d cycles after the write", status,
                     debits, offset));
    left_set = status[STATUS_SATURATED];
    ring_write(REG_CONTROL, 32'h2);
  endtask

  task automatic test_counters();
    configure();
    ring_write_check(REG_CONTROL, 32'h2);

    progress("small counts debited past 0");
    for (int i = 0; i < 4; i++) begin
      int index = 40 + 3 * i;
      int count = int'(random_range(0, 15));
      set_counter(index, count);
      debit_counter(index, count + int'(random_range(1, 48)), 1100 + i);
      check_counter(index);
      check_status_and_clear();
    end

    // a debit of exactly the count saturates nothing
    set_counter(52, 32);
    debit_counter(52, 32, 1104);
    check_counter(52);
    ring_check(REG_STATUS);

    progress("counts near 65,535 credited past it");
    for (int i = 0; i < 4; i++) begin
      int index = 60 + 3 * i;
      int count = 65535 - int'(random_range(0, 40));
      set_counter(index, count);
      credit_counter(index, 65535 - count + int'(random_range(1, 64)), 1110 + i);
      check_counter(index);
      check_status_and_clear();
    end
    set_counter(72, 65535 - 40);
    credit_counter(72, 40, 1114);
    check_counter(72);
    ring_check(REG_STATUS);

    progress("underflow and overflow in one commit");
    begin
      logic [31:0] lba = make_lba(1120, 22, 1);
      logic [46:0] entries[4];
      foreach (entries[i])
        entries[i] = outside_entry(64);
      entries[1] = make_entry(counter_page(81), 10'd100, 64);
      map_segment(lba, entries);
      set_counter(80, 65535 - 10);
      set_counter(81, 5);
      give_run(0, counter_page(80), 1);
      wait_idle();
      void'(issue_commit(lba, 64, 0));
      wait_idle();
      check_counter(80);
      check_counter(81);
      check_status_and_clear();
    end

    // Old location on pages 90 and 91, new on 92 and 93: 24 and 76 units,
    // then 74 and 26.
    progress("spills: underflow and overflow, overflow alone, underflow alone");
    begin
      logic [31:0] lba = make_lba(1121, 23, 2);
      logic [46:0] entries[4];
      foreach (entries[i])
        entries[i] = outside_entry(100);
      entries[2] = make_entry(counter_page(90), 10'd1000, 100);
      map_segment(lba, entries);
      set_counter(90, 10);
      set_counter(91, 500);
      set_counter(92, 1000);
      set_counter(93, 65535 - 5);
      wait_idle();
      void'(issue_move(lba, counter_page(92), 10'd950));
      wait_idle();
      for (int index = 90; index < 94; index++)
        check_counter(index);
      check_status_and_clear();

      // both halves of a credit overflow
      set_counter(94, 65535 - 30);
      set_counter(95, 65535 - 30);
      void'(issue_move(lba, counter_page(94), 10'd980));
      wait_idle();
      check_counter(92);
      check_counter(94);
      check_counter(95);
      check_status_and_clear();

      // both halves of a debit underflow
      set_counter(94, 20);
      set_counter(95, 20);
      void'(issue_move(lba, OUTSIDE + 28'd77, 10'd0));
      wait_idle();
      check_counter(94);
      check_counter(95);
      check_status_and_clear();
    end

    // A relocation debits a page in one file and credits a full count in the
    // other. The refresh read of the shown count takes a modify slot in its
    // file, so at one of its 16 phases the debit waits a cycle and meets the
    // credit. No clear is written in between, so a wrong set of [6] stays.
    progress("overflow in one file beside a debit in the other, over the refresh phases");
    begin
      int debit_index[2] = '{200, 203};
      int credit_index[2] = '{201, 202};
      logic [31:0] lbas[int][$];
      for (int side = 0; side < 2; side++) begin
        set_counter(debit_index[side], 60000);
        set_counter(credit_index[side], 65535 - 8);
        for (int i = 0; i < 2 * REFRESH_PHASES; i += 4) begin
          logic [31:0] lba = make_lba(1130 + side, 24 + i / 4, 0);
          logic [46:0] entries[4];
          foreach (entries[k])
            entries[k] = make_entry(counter_page(debit_index[side]), 10'(16 * (i + k)), 16);
          map_segment(lba, entries);
          for (int k = 0; k < 4; k++)
            lbas[side].push_back({lba[31:2], 2'(k)});
        end
      end
      wait_idle();
      for (int file = 0; file < 2; file++) begin
        ring_write(REG_COUNTER_INDEX, 32'(SHOWN_INDEX + file));
        wait_ring(12);
        for (int side = 0; side < 2; side++)
          for (int phase = 0; phase < REFRESH_PHASES; phase++) begin
            logic [31:0] lba;
            logic [46:0] entry;
            longint start;
            lba = lbas[side].pop_front();
            entry = worlds[0].map_get(lba);
            start = ((cycle + 40) / REFRESH_PHASES) * REFRESH_PHASES + phase;
            wait_response(issue_move(lba, counter_page(credit_index[side]), entry[37:28], start));
          end
      end
      wait_idle();
      ring_check(REG_STATUS);
      for (int side = 0; side < 2; side++) begin
        check_counter(debit_index[side]);
        check_counter(credit_index[side]);
      end
      check_status_and_clear();
    end

    // Find the offset at which the clear just misses the last set, from [3]
    // alone, then sweep the offsets around it with runs of one to four debits.
    progress("CONTROL [1] at random points of underflowing debits");
    begin
      int low = 8;
      int high = 120;
      int offsets[$];
      int left_set = 0;
      bit outcome;
      fill_debit_pool(128);
      while (low < high) begin
        int middle = (low + high) / 2;
        clear_during_debits(middle, 1, outcome);
        if (outcome)
          high = middle;
        else
          low = middle + 1;
      end
      progress($sformatf("a clear misses a debit accepted %0d cycles or less after its header", low - 1));
      for (int pass = 0; pass < 3; pass++)
        for (int offset = low - 4; offset < low + 4; offset++)
          offsets.push_back(offset);
      offsets.shuffle();
      foreach (offsets[i]) begin
        clear_during_debits(offsets[i], int'(random_range(1, 4)), outcome);
        left_set += outcome;
      end
      progress($sformatf("%0d runs, STATUS [3] and [6] left set after %0d", offsets.size(), left_set));
      ring_check(REG_STATUS);
    end

    progress("core reset with STATUS [3] and [6] set");
    set_counter(500, 3);
    debit_counter(500, 16, 1140);
    ring_check(REG_STATUS);
    core_reset();
    configure();
    wait_status(STATUS_CLEARING, 0);
    ring_check(REG_STATUS);
    check_counter(500);

    // Every lane of the first two and the last two words of both files is set
    // and read back, then read as 0 after a core reset, so the clearing must
    // reach each end of the files.
    progress("counters of the first and last two words of both files through a core reset");
    for (int index = 0; index < 16; index++) begin
      set_counter(index, 1000 + index);
      set_counter(1008 + index, 2000 + index);
    end
    check_counter_range(0, 16);
    check_counter_range(1008, 16);
    core_reset();
    configure();
    wait_status(STATUS_CLEARING, 0);
    check_counter_range(0, 16);
    check_counter_range(1008, 16);
  endtask

  //--------------------------------------------------------------------------
  // Main

  initial begin
    #1;
    fork
      journal_firmware();
    join_none
    start_run();
    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "pages": test_pages();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "ring": test_ring();
      "flush": test_flush();
      "random": test_random();
      "counters": test_counters();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  always @(posedge core_clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, cycle);
      $finish;
    end

endmodule
