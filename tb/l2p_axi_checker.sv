// AXI4 manager protocol checks

module l2p_axi_checker (
  input logic         core_clk,
  input logic         axi_rst_n,
  input logic         enable,
  input logic         quiesce,

  input logic         awvalid,
  input logic         awready,
  input logic [5:0]   awid,
  input logic [39:0]  awaddr,
  input logic         wvalid,
  input logic         wready,
  input logic [255:0] wdata,
  input logic [31:0]  wstrb,
  input logic         wlast,
  input logic         bvalid,
  input logic         bready,
  input logic [5:0]   bid,
  input logic [1:0]   bresp,
  input logic         arvalid,
  input logic         arready,
  input logic [5:0]   arid,
  input logic [39:0]  araddr,
  input logic         rvalid,
  input logic         rready,
  input logic [5:0]   rid
);

  logic [7:0] write_busy = '0;
  logic [39:0] write_address[8];
  logic [63:0] read_busy = '0;
  int address_lead = 0;
  int failures[logic [34:0]];
  logic ar_conflict;
  logic aw_handshake;
  logic w_handshake;

  initial
    for (int i = 0; i < 8; i++)
      write_address[i] = '0;

  assign aw_handshake = awvalid && awready;
  assign w_handshake = wvalid && wready;

  // a read of a segment that a write still holds
  always_comb begin
    ar_conflict = awvalid && awaddr[39:5] == araddr[39:5];
    for (int i = 0; i < 8; i++)
      if (write_busy[i] && write_address[i][39:5] == araddr[39:5])
        ar_conflict = 1;
  end

  // track IDs, write order and retries
  always @(posedge core_clk) begin
    logic [7:0] busy;
    logic [63:0] reading;
    logic [34:0] key;
    if (!axi_rst_n || !enable) begin
      write_busy <= '0;
      read_busy <= '0;
      address_lead <= 0;
      failures.delete();
    end
    else begin
      busy = write_busy;
      reading = read_busy;
      if (bvalid && bready) begin
        key = write_address[bid[2:0]][39:5];
        busy[bid[2:0]] = 0;
        if (bresp[1]) begin
          if (failures.exists(key))
            failures[key] = failures[key] + 1;
          else
            failures[key] = 1;
          if (failures[key] >= 4)
            failures.delete(key);
        end
        else if (failures.exists(key))
          failures.delete(key);
      end
      if (aw_handshake) begin
        busy[awid[2:0]] = 1;
        write_address[awid[2:0]] <= awaddr;
      end
      if (rvalid && rready)
        reading[rid] = 0;
      if (arvalid && arready)
        reading[arid] = 1;
      write_busy <= busy;
      read_busy <= reading;
      address_lead <= address_lead + (aw_handshake ? 1 : 0) - (w_handshake ? 1 : 0);

      // a write that failed is still outstanding until it is sent again
      if (arvalid && failures.exists(araddr[39:5]))
        $error("AXI: read of %010h while its failed write waits to be sent again", araddr);
    end
  end

  // valid holds with a stable payload until ready
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable)
                   awvalid && !awready |=> awvalid && $stable(awid) && $stable(awaddr))
    else $error("AXI: write address dropped or changed before awready");
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable)
                   wvalid && !wready |=> wvalid && $stable(wdata) && $stable(wstrb) && $stable(wlast))
    else $error("AXI: write data dropped or changed before wready");
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable)
                   arvalid && !arready |=> arvalid && $stable(arid) && $stable(araddr))
    else $error("AXI: read address dropped or changed before arready");

  // IDs, alignment and single beats
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) awvalid |-> awid < 6'd8 && awaddr[4:0] == 5'd0)
    else $error("AXI: write ID %0d or address %010h out of rule", awid, awaddr);
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) arvalid |-> arid < 6'd32 && araddr[4:0] == 5'd0)
    else $error("AXI: read ID %0d or address %010h out of rule", arid, araddr);
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) wvalid |-> wlast)
    else $error("AXI: wlast low on a write beat");

  // one transaction outstanding for each ID
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable)
                   aw_handshake |-> !write_busy[awid[2:0]] || (bvalid && bready && bid == awid))
    else $error("AXI: second write outstanding with ID %0d", awid);
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable)
                   arvalid && arready |-> !read_busy[arid] || (rvalid && rready && rid == arid))
    else $error("AXI: second read outstanding with ID %0d", arid);

  // no data before its address
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) wvalid |-> address_lead > 0 || awvalid)
    else $error("AXI: write data presented before its address");

  // no read of a segment with a write outstanding
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) arvalid |-> !ar_conflict)
    else $error("AXI: read of %010h while a write of that segment is outstanding", araddr);

  // valids low in interconnect reset
  assert property (@(posedge core_clk) disable iff (!enable) !axi_rst_n |-> !awvalid && !wvalid && !arvalid)
    else $error("AXI: valid high while axi_rst_n is low");

  // no new address while a core reset quiesces the manager
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) quiesce && !$past(arvalid) |-> !arvalid)
    else $error("AXI: new read address during the core reset");
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) quiesce && !$past(awvalid) |-> !awvalid)
    else $error("AXI: new write address during the core reset");
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) quiesce && wvalid && !$past(wvalid) |-> wstrb == '0)
    else $error("AXI: write beat with strobes during the core reset");

  // responses of every ID taken before the core leaves reset
  assert property (@(posedge core_clk) disable iff (!axi_rst_n || !enable) $fell(quiesce) |-> write_busy == '0 && read_busy == '0)
    else $error("AXI: core reset ended with responses outstanding (writes %02h, reads %016h)", write_busy, read_busy);

  // asynchronous drop of the valids
  always @(negedge axi_rst_n) begin
    #0.01;
    if (enable && (awvalid || wvalid || arvalid))
      $error("AXI: valid still high after axi_rst_n fell");
  end

endmodule
