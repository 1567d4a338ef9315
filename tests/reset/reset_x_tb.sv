// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 2000;
  localparam int REPORT_EVERY = 500;
  localparam int REPORTED_UNKNOWNS = 10;

  // clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n;
  logic axi_rst_n;
  logic ring_rst_n;

  // request ports
  logic commit_valid = 0;
  logic commit_ready;
  logic [63:0] commit_data = '0;
  logic commit_resp_valid;
  logic commit_resp_ready = 1;
  logic [48:0] commit_resp_data;
  logic lookup_valid = 0;
  logic lookup_ready;
  logic [39:0] lookup_data = '0;
  logic lookup_resp_valid;
  logic lookup_resp_ready = 1;
  logic [57:0] lookup_resp_data;
  logic relocation_valid = 0;
  logic relocation_ready;
  logic [127:0] relocation_data = '0;
  logic relocation_resp_valid;
  logic relocation_resp_ready = 1;
  logic [10:0] relocation_resp_data;

  // AXI4, an idle interconnect that is always ready
  logic m_axi_awvalid;
  logic m_axi_awready = 1;
  logic [5:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready = 1;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid = 0;
  logic m_axi_bready;
  logic [5:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_arvalid;
  logic m_axi_arready = 1;
  logic [5:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic m_axi_rvalid = 0;
  logic m_axi_rready;
  logic [5:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;

  // ring and scan
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int unknowns = 0;
  bit checking = 0;

  // Core clock at 800 MHz, ring clock at 100 MHz with an offset
  always #0.625 core_clk = !core_clk;
  initial begin
    #0.3;
    forever #5 ring_clk = !ring_clk;
  end

  l2p_engine dut (.*);

  task automatic report_unknown(string name, string value, string clock, int cycle);
    if (unknowns < REPORTED_UNKNOWNS) begin
      $display("reset_x_tb: %s is %s in %s cycle %0d after release", name, value, clock, cycle);
    end
    unknowns++;
  endtask

  `define CHECK_KNOWN(signal, clock, cycle) \
    if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal), clock, cycle);

  // Check the core outputs on every falling edge
  int core_cycle = 0;
  always @(negedge core_clk) begin
    if (checking) begin
      `CHECK_KNOWN(commit_ready, "core", core_cycle)
      `CHECK_KNOWN(commit_resp_valid, "core", core_cycle)
      `CHECK_KNOWN(lookup_ready, "core", core_cycle)
      `CHECK_KNOWN(lookup_resp_valid, "core", core_cycle)
      `CHECK_KNOWN(relocation_ready, "core", core_cycle)
      `CHECK_KNOWN(relocation_resp_valid, "core", core_cycle)
      `CHECK_KNOWN(m_axi_awvalid, "core", core_cycle)
      `CHECK_KNOWN(m_axi_wvalid, "core", core_cycle)
      `CHECK_KNOWN(m_axi_bready, "core", core_cycle)
      `CHECK_KNOWN(m_axi_arvalid, "core", core_cycle)
      `CHECK_KNOWN(m_axi_rready, "core", core_cycle)
      `CHECK_KNOWN(scan_out, "core", core_cycle)
      core_cycle++;
    end
  end

  // Check the ring output on the ring clock
  int ring_cycle = 0;
  always @(negedge ring_clk) begin
    if (checking) begin
      `CHECK_KNOWN(ring_out_valid, "ring", ring_cycle)
      ring_cycle++;
    end
  end

  initial begin
    bit skip_reset;

    // Assert every reset from the start, long enough for several ring edges
    // A run with +skip_reset leaves the registers unknown, to show that the check fails.
    $timeformat(-9, 1, " ns", 0);
    skip_reset = $test$plusargs("skip_reset");
    core_rst_n = skip_reset;
    axi_rst_n = skip_reset;
    ring_rst_n = skip_reset;
    if (skip_reset) $display("reset_x_tb: resets held inactive (+skip_reset)");
    else $display("reset_x_tb: resets asserted");
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.3;
    core_rst_n = 1;
    axi_rst_n = 1;
    ring_rst_n = 1;
    $display("reset_x_tb: reset phase over at %0t", $time);

    // Watch the control outputs
    @(posedge core_clk);
    checking = 1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % REPORT_EVERY == 0) begin
        $display("reset_x_tb: %0d core cycles and %0d ring cycles checked, %0d unknown values", core_cycle,
                 ring_cycle, unknowns);
      end
    end
    @(negedge core_clk);
    checking = 0;

    if (unknowns == 0) begin
      $display("reset_x_tb: PASS, no control output unknown in %0d core cycles after reset", CHECK_CYCLES);
    end else begin
      $error("reset_x_tb: FAIL, %0d unknown values on control outputs after reset", unknowns);
    end
    $finish;
  end

endmodule
