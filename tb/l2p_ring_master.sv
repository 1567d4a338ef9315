// Register ring master and flit checks

module l2p_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int RETRY_LIMIT = 4000;

  typedef struct {
    bit valid;
    logic [31:0] data;
    bit header;
    int packet;
    int age;
  } flit_t;

  typedef struct {
    logic [1:0] status;
    logic [31:0] data;
  } answer_t;

  int steady = 0;
  int next_packet = 1;
  flit_t send[$];
  flit_t sampled[$];
  flit_t answer_header[int];
  answer_t answers[int];
  int errors = 0;
  real drive_delay = 1.0;
  flit_t current_flit = '{valid: 0, data: '0, header: 0, packet: 0, age: 0};
  bit node_answered[int];

  // ring edges, and the edge at which each header entered the node
  longint ring_cycle = 0;
  longint header_edge[int];

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  function automatic void fail(string text);
    errors++;
    $error("ring: %s", text);
  endfunction

  // The node drives a flit sampled at edge k after edge k + 2, so it is
  // sampled here at edge k + 3.
  function automatic void take_flits();
    flit_t entered;
    ring_cycle++;
    if (current_flit.valid && current_flit.header)
      header_edge[current_flit.packet] = ring_cycle;
    if (!ring_rst_n) begin
      steady = 0;
      sampled.delete();
      if (send.size() > 0)
        fail("packet queued across a ring reset");
    end
    else begin
      if (steady < 1000)
        steady++;
      entered.valid = ring_in_valid;
      entered.data = ring_in_data;
      entered.header = 0;
      entered.packet = 0;
      entered.age = steady;
      if (current_flit.valid) begin
        entered.header = current_flit.header;
        entered.packet = current_flit.packet;
      end
      sampled.push_back(entered);
      if (sampled.size() > 3) begin
        flit_t earlier = sampled.pop_front();
        if (earlier.age > 3)
          check_flit(earlier, ring_out_valid, ring_out_data);
      end
    end
  endfunction

  always @(posedge ring_clk)
    take_flits();

  function automatic void check_flit(flit_t earlier, logic out_valid, logic [31:0] out_data);
    if (out_valid !== earlier.valid) begin
      fail($sformatf("flit valid %b came out as %b", earlier.valid, out_valid));
      return;
    end
    if (!earlier.valid) begin
      if (out_data !== earlier.data)
        fail($sformatf("idle flit %08h came out as %08h", earlier.data, out_data));
      return;
    end
    if (earlier.header) begin
      logic [31:0] request = earlier.data;
      if (!request[31]) begin
        if (out_data !== request)
          fail($sformatf("response header %08h came out as %08h", request, out_data));
      end
      else if (request[29:24] != 0) begin
        logic [31:0] passed = request;
        passed[29:24] = request[29:24] - 6'd1;
        if (out_data !== passed)
          fail($sformatf("request %08h for a later node came out as %08h", request, out_data));
      end
      else begin
        logic [31:0] answered = request;
        answered[31] = 0;
        answered[17:16] = out_data[17:16];
        if (out_data !== answered || out_data[17:16] == 2'd3)
          fail($sformatf("request %08h answered with header %08h", request, out_data));
        node_answered[earlier.packet] = 1;
      end
      answer_header[earlier.packet] = '{valid: 1, data: out_data, header: 1, packet: earlier.packet, age: 0};
    end
    else begin
      flit_t header;
      if (!answer_header.exists(earlier.packet)) begin
        fail("data flit without its header");
        return;
      end
      header = answer_header[earlier.packet];
      answer_header.delete(earlier.packet);
      if (!node_answered.exists(earlier.packet) || header.data[30]) begin
        if (out_data !== earlier.data)
          fail($sformatf("data flit %08h came out as %08h", earlier.data, out_data));
      end
      node_answered.delete(earlier.packet);
      answers[earlier.packet] = '{status: header.data[17:16], data: out_data};
    end
  endfunction

  // Drive after the edge. The node leaves reset three edges after the
  // release, so the first flit is sampled at the fourth.
  always @(posedge ring_clk) begin
    flit_t next;
    #(drive_delay);
    next = '{valid: 0, data: '0, header: 0, packet: 0, age: 0};
    if (ring_rst_n && steady >= 3 && send.size() > 0)
      next = send.pop_front();
    current_flit = next;
    ring_in_valid = next.valid;
    ring_in_data = next.valid ? next.data : random_idle();
  end

  function automatic logic [31:0] random_idle();
    return l2p_ref_model::random32();
  endfunction

  function automatic bit ring_ready();
    return ring_rst_n;
  endfunction

  // One process sends every access, so that callers stay small: the
  // simulator copies a task into each place that calls it.
  typedef struct {
    int id;
    logic [31:0] header;
    logic [31:0] data;
    bit retry;
  } command_t;

  command_t commands[$];
  answer_t finished[int];
  int next_command = 1;

  always begin
    command_t command;
    logic [1:0] status;
    logic [31:0] result;
    int attempt;
    while (commands.size() == 0)
      @(posedge ring_clk);
    command = commands.pop_front();
    attempt = 0;
    do begin
      int packet;
      int waited;
      while (!ring_ready())
        @(posedge ring_clk);
      packet = next_packet++;
      waited = 0;
      send.push_back('{valid: 1, data: command.header, header: 1, packet: packet, age: 0});
      send.push_back('{valid: 1, data: command.data, header: 0, packet: packet, age: 0});
      while (!answers.exists(packet) && waited <= 200) begin
        @(posedge ring_clk);
        waited++;
      end
      if (!answers.exists(packet)) begin
        fail($sformatf("no answer to packet %08h", command.header));
        status = 2'd3;
        result = '0;
      end
      else begin
        status = answers[packet].status;
        result = answers[packet].data;
        answers.delete(packet);
      end
      attempt++;
    end while (command.retry && status == 2'd1 && attempt < RETRY_LIMIT);
    if (command.retry && status == 2'd1)
      fail($sformatf("packet %08h still retried after %0d attempts", command.header, RETRY_LIMIT));
    finished[command.id] = '{status: status, data: result};
  end

  task automatic exchange(input logic [31:0] header, input logic [31:0] data, output logic [1:0] status,
                          output logic [31:0] result, input bit retry = 0);
    int id = next_command++;
    commands.push_back('{id: id, header: header, data: data, retry: retry});
    while (!finished.exists(id))
      @(posedge ring_clk);
    status = finished[id].status;
    result = finished[id].data;
    finished.delete(id);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [1:0] status,
                        output logic [31:0] result);
    exchange({1'b1, write, 6'd0, 6'd0, 2'd0, address}, data, status, result);
  endtask

  // repeat while the node asks for a retry
  task automatic write_retry(input logic [15:0] address, input logic [31:0] data, output logic [1:0] status);
    logic [31:0] result;
    exchange({1'b1, 1'b1, 6'd0, 6'd0, 2'd0, address}, data, status, result, 1);
  endtask

  task automatic read_retry(input logic [15:0] address, output logic [31:0] data, output logic [1:0] status);
    exchange({1'b1, 1'b0, 6'd0, 6'd0, 2'd0, address}, '0, status, data, 1);
  endtask

  function automatic bit busy();
    return commands.size() > 0 || send.size() > 0 || answers.num() > 0;
  endfunction

  // send packets back to back and collect their answers in order
  task automatic burst(input logic [31:0] headers[$], input logic [31:0] data[$], output logic [1:0] status[$],
                       output logic [31:0] result[$]);
    int packets[$];
    while (!ring_ready())
      @(posedge ring_clk);
    foreach (headers[i]) begin
      int packet = next_packet++;
      packets.push_back(packet);
      send.push_back('{valid: 1, data: headers[i], header: 1, packet: packet, age: 0});
      send.push_back('{valid: 1, data: data[i], header: 0, packet: packet, age: 0});
    end
    status.delete();
    result.delete();
    foreach (packets[i]) begin
      int waited = 0;
      while (!answers.exists(packets[i])) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 400 + 2 * send.size()) begin
          fail($sformatf("no answer to packet %08h in a burst", headers[i]));
          return;
        end
      end
      status.push_back(answers[packets[i]].status);
      result.push_back(answers[packets[i]].data);
      answers.delete(packets[i]);
    end
  endtask

  // Send packets with the given idle cycles ahead of each, and return the
  // ring edge at which each header entered the node.
  task automatic spaced(input logic [31:0] headers[$], input logic [31:0] data[$], input int idles[$],
                        output logic [1:0] status[$], output logic [31:0] result[$], output longint edges[$]);
    int packets[$];
    while (!ring_ready())
      @(posedge ring_clk);
    foreach (headers[i]) begin
      int packet = next_packet++;
      packets.push_back(packet);
      repeat (idles[i])
        send.push_back('{valid: 0, data: '0, header: 0, packet: 0, age: 0});
      send.push_back('{valid: 1, data: headers[i], header: 1, packet: packet, age: 0});
      send.push_back('{valid: 1, data: data[i], header: 0, packet: packet, age: 0});
    end
    status.delete();
    result.delete();
    edges.delete();
    foreach (packets[i]) begin
      int waited = 0;
      while (!answers.exists(packets[i])) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 400 + 2 * send.size()) begin
          fail($sformatf("no answer to packet %08h in a spaced burst", headers[i]));
          return;
        end
      end
      status.push_back(answers[packets[i]].status);
      result.push_back(answers[packets[i]].data);
      edges.push_back(header_edge[packets[i]]);
      answers.delete(packets[i]);
      header_edge.delete(packets[i]);
    end
  endtask

endmodule
