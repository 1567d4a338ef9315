// DRAM model behind the AXI4 manager

module l2p_axi_memory
  import l2p_ref_model::*;
(
  input  logic         core_clk,
  input  logic         axi_rst_n,
  input  longint       cycle,

  input  logic         awvalid,
  output logic         awready,
  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp
);

  typedef struct {
    logic [5:0] id;
    logic [39:0] address;
    longint due;
  } read_t;

  typedef struct {
    logic [5:0] id;
    logic [39:0] address;
    longint cycle;
  } address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    longint cycle;
  } beat_t;

  typedef struct {
    logic [5:0] id;
    logic [39:0] address;
    logic [255:0] data;
    logic [31:0] strobe;
    longint due;
  } write_t;

  typedef struct {
    logic [39:0] address;
    logic [255:0] data;
    logic [31:0] strobe;
    bit ok;
    longint cycle;
  } write_event_t;

  typedef struct {
    logic [39:0] address;
    logic [5:0] id;
    longint cycle;
  } read_event_t;

  // contents, one 32-byte beat per key
  logic [255:0] contents[logic [34:0]];

  // settings, changed by the tests
  int read_latency_min = 8;
  int read_latency_max = 36;
  int write_latency_min = 4;
  int write_latency_max = 20;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int read_failures[logic [39:0]];
  int write_failures[logic [39:0]];
  int every_write_failures = 0;

  // writes whose address was taken and whose response was not
  int writes_open = 0;

  // what happened, for the bench to drain
  write_event_t write_events[$];
  read_event_t read_events[$];

  read_t reads[$];
  address_t addresses[$];
  beat_t beats[$];
  write_t writes[$];

  logic next_awready = 0;
  logic next_wready = 0;
  logic next_arready = 0;
  logic next_rvalid = 0;
  logic [5:0] next_rid = '0;
  logic [255:0] next_rdata = '0;
  logic [1:0] next_rresp = '0;
  logic next_bvalid = 0;
  logic [5:0] next_bid = '0;
  logic [1:0] next_bresp = '0;
  bit error_flip = 0;
  real drive_delay = 0.125;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      drive_delay = period / 10.0;
    awready = 0;
    wready = 0;
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
  end

  // Backdoor. Every read of the contents checks for the key first: reading a
  // missing key creates it, with random bits in a random start state.
  function automatic void write64(logic [39:0] address, logic [63:0] data);
    logic [255:0] beat = '0;
    if (contents.exists(address[39:5]))
      beat = contents[address[39:5]];
    beat[64 * address[4:3] +: 64] = data;
    contents[address[39:5]] = beat;
  endfunction

  function automatic logic [63:0] read64(logic [39:0] address);
    if (!contents.exists(address[39:5]))
      return '0;
    return contents[address[39:5]][64 * address[4:3] +: 64];
  endfunction

  function automatic logic [255:0] read_beat(logic [39:0] address);
    if (contents.exists(address[39:5]))
      return contents[address[39:5]];
    return '0;
  endfunction

  function automatic void fail_reads(logic [39:0] address, int count);
    read_failures[{address[39:5], 5'd0}] = count;
  endfunction

  function automatic void fail_writes(logic [39:0] address, int count);
    write_failures[{address[39:5], 5'd0}] = count;
  endfunction

  // Fail each beat address the given number of times from its first write on;
  // zero ends this and drops the counts left.
  function automatic void fail_every_write(int count);
    every_write_failures = count;
    if (count == 0)
      write_failures.delete();
  endfunction

  function automatic bit pop_write(output logic [39:0] address, output logic [255:0] data, output logic [31:0] strobe,
                                   output bit ok, output longint at);
    write_event_t item;
    if (write_events.size() == 0)
      return 0;
    item = write_events.pop_front();
    address = item.address;
    data = item.data;
    strobe = item.strobe;
    ok = item.ok;
    at = item.cycle;
    return 1;
  endfunction

  function automatic bit pop_read(output logic [39:0] address, output longint at);
    read_event_t item;
    if (read_events.size() == 0)
      return 0;
    item = read_events.pop_front();
    address = item.address;
    at = item.cycle;
    return 1;
  endfunction

  // transactions not yet answered, or answered and not yet taken
  function automatic int outstanding();
    return reads.size() + addresses.size() + writes.size() + (rvalid ? 1 : 0) + (bvalid ? 1 : 0);
  endfunction

  function automatic void set_latency(int read_min, int read_max, int write_min, int write_max);
    read_latency_min = read_min;
    read_latency_max = read_max;
    write_latency_min = write_min;
    write_latency_max = write_max;
  endfunction

  function automatic void set_ready(int percent);
    ar_ready_percent = percent;
    aw_ready_percent = percent;
    w_ready_percent = percent;
  endfunction

  function automatic logic [1:0] error_response();
    error_flip = !error_flip;
    return error_flip ? 2'b10 : 2'b11;
  endfunction

  function automatic void step();
    bit failing;
    if (!axi_rst_n) begin
      // the interconnect forgets every transaction
      reads.delete();
      addresses.delete();
      beats.delete();
      writes.delete();
      writes_open = 0;
      next_awready = 0;
      next_wready = 0;
      next_arready = 0;
      next_rvalid = 0;
      next_bvalid = 0;
    end
    else begin
      // take requests
      if (arvalid && arready) begin
        reads.push_back('{id: arid, address: araddr, due: cycle + random_range(read_latency_min, read_latency_max)});
        read_events.push_back('{address: araddr, id: arid, cycle: cycle});
      end
      if (awvalid && awready) begin
        addresses.push_back('{id: awid, address: awaddr, cycle: cycle});
        writes_open++;
      end
      if (wvalid && wready)
        beats.push_back('{data: wdata, strobe: wstrb, cycle: cycle});
      if (rvalid && rready)
        next_rvalid = 0;
      if (bvalid && bready) begin
        next_bvalid = 0;
        writes_open--;
      end

      // pair addresses with data in order
      while (addresses.size() > 0 && beats.size() > 0) begin
        address_t head = addresses.pop_front();
        beat_t beat = beats.pop_front();
        longint due = head.cycle + random_range(write_latency_min, write_latency_max);
        if (due <= beat.cycle)
          due = beat.cycle + 1;
        writes.push_back('{id: head.id, address: head.address, data: beat.data, strobe: beat.strobe, due: due});
      end

      // read data, in any order among the reads that are due
      if (!next_rvalid) begin
        int ready_reads[$];
        foreach (reads[i])
          if (reads[i].due <= cycle + 1)
            ready_reads.push_back(i);
        if (ready_reads.size() > 0) begin
          int pick = ready_reads[random_range(0, ready_reads.size() - 1)];
          read_t item = reads[pick];
          logic [39:0] key = {item.address[39:5], 5'd0};
          reads.delete(pick);
          next_rvalid = 1;
          next_rid = item.id;
          failing = 0;
          if (read_failures.exists(key))
            failing = read_failures[key] > 0;
          if (failing) begin
            read_failures[key]--;
            next_rresp = error_response();
            next_rdata = {8{random32()}};
          end
          else begin
            next_rresp = random_chance(50) ? 2'b00 : 2'b01;
            next_rdata = read_beat(item.address);
          end
        end
      end

      // write responses, in any order among the writes that are due
      if (!next_bvalid) begin
        int ready_writes[$];
        foreach (writes[i])
          if (writes[i].due <= cycle + 1)
            ready_writes.push_back(i);
        if (ready_writes.size() > 0) begin
          int pick = ready_writes[random_range(0, ready_writes.size() - 1)];
          write_t item = writes[pick];
          logic [39:0] key = {item.address[39:5], 5'd0};
          bit ok = 1;
          writes.delete(pick);
          next_bvalid = 1;
          next_bid = item.id;
          failing = 0;
          if (every_write_failures > 0 && !write_failures.exists(key))
            write_failures[key] = every_write_failures;
          if (write_failures.exists(key))
            failing = write_failures[key] > 0;
          if (failing) begin
            write_failures[key]--;
            next_bresp = error_response();
            ok = 0;
          end
          else begin
            logic [255:0] beat = read_beat(item.address);
            for (int b = 0; b < 32; b++)
              if (item.strobe[b])
                beat[8 * b +: 8] = item.data[8 * b +: 8];
            contents[item.address[39:5]] = beat;
            next_bresp = random_chance(50) ? 2'b00 : 2'b01;
          end
          write_events.push_back('{address: item.address, data: item.data, strobe: item.strobe, ok: ok, cycle: cycle});
        end
      end

      next_arready = random_chance(ar_ready_percent);
      next_awready = random_chance(aw_ready_percent);
      next_wready = random_chance(w_ready_percent);
    end
  endfunction

  always @(posedge core_clk)
    step();

  // drive after the edge
  always @(posedge core_clk) begin
    #(drive_delay);
    awready = next_awready;
    wready = next_wready;
    arready = next_arready;
    rvalid = next_rvalid;
    rid = next_rid;
    rdata = next_rdata;
    rresp = next_rresp;
    bvalid = next_bvalid;
    bid = next_bid;
    bresp = next_bresp;
  end

  // drop the channels at once when the interconnect is reset
  always @(negedge axi_rst_n) begin
    rvalid = 0;
    bvalid = 0;
    awready = 0;
    wready = 0;
    arready = 0;
  end

endmodule
