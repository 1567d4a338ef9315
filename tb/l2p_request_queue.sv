// Requests waiting for their port

package l2p_request_queue_pkg;
  import l2p_ref_model::*;

  class l2p_request_queue;

    // keyed by port; a fixed array of queues loses entries in the simulator
    request_t pending[int][$];
    request_t by_serial[int unsigned];
    int unsigned next_serial = 1;

    function int unsigned issue(int port, logic [127:0] data, longint not_before = 0, bit fill_error = 0,
                                bit axi_error = 0);
      request_t request;
      request.serial = next_serial++;
      request.port = port;
      request.data = data;
      request.fill_error = fill_error;
      request.axi_error = axi_error;
      request.not_before = not_before;
      request.accept_cycle = -1;
      pending[port].push_back(request);
      by_serial[request.serial] = request;
      return request.serial;
    endfunction

    function int unsigned lookup(logic [31:0] lba, longint not_before = 0, bit axi_error = 0);
      return issue(PORT_LOOKUP, lookup_request(lba), not_before, 0, axi_error);
    endfunction

    function int unsigned commit(logic [31:0] lba, int units, int stream, longint not_before = 0, bit fill_error = 0);
      return issue(PORT_COMMIT, commit_request(lba, units, stream), not_before, fill_error, 0);
    endfunction

    // Expect the entry as the model holds it when the request is made, or a
    // location that it never held.
    function int unsigned relocation(l2p_model model, logic [31:0] lba, logic [27:0] target, logic [27:0] elsewhere,
                                     longint not_before = 0, bit stale = 0);
      logic [46:0] entry = model.map_get(lba);
      int units = entry[46] ? int'(entry[45:38]) + 1 : int'(random_range(1, 256));
      logic [27:0] old_page = entry[27:0];
      logic [9:0] old_offset = entry[37:28];
      if (stale || !entry[46]) begin
        old_page = elsewhere + 28'(random_range(0, 4000));
        old_offset = 10'(random32());
      end
      return issue(PORT_RELOCATION, relocation_request(lba, old_page, old_offset, target + 28'(random_range(0, 40)),
                                                       10'(random32()), units), not_before);
    endfunction

    function int count();
      return size(0) + size(1) + size(2);
    endfunction

    function int size(int port);
      if (pending.exists(port))
        return pending[port].size();
      return 0;
    endfunction

    function longint first_not_before(int port);
      return pending[port][0].not_before;
    endfunction

    function logic [31:0] first_lba(int port);
      return pending[port][0].data[31:0];
    endfunction

    function request_t pop(int port);
      return pending[port].pop_front();
    endfunction

    function void clear();
      pending.delete();
    endfunction

  endclass

endpackage
